# ============================================================================
# celestine_tre_eco.toml    Sign-off configuration of the release 1.1 ECO
# ============================================================================

include = ["signoff/celestine_tre.limits.toml", "signoff/celestine_tre.common.toml"]
name    = "celestine_tre-eco"

# The RTL and bench are the frozen ones with the patches of eco/ applied, in
# a copy that make builds
design   = "build/eco/design.json"

# The constraint audit of clocks, sdc, constrained and exceptions does not
# end in the default time-outs on this block (run record constraint_audit).
# In the ECO's release run S10, alone on the machine, the shift audit took
# 108 of its 180 minutes, and S8 searched about twice as slowly beside
# another sign-off run as S9 did alone. Four times the time-outs give each
# audit 240 minutes.
patience = 4

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/celestine_tre.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen against F6
# ----------------------------------------------------------------------------

# The ECO changes the logic of the frame buffer's write queue only. Every
# start cell but the removed gates of the old cones keeps its place, and the
# clock trees, ports and pins are those of F6.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_frame_buffer.*", "hold26282"]
reason = "the gates of the write queue's old cones are removed once nothing reads them; they are the frame buffer's cells and one hold cell on one of their nets, and the goal on cells_moved keeps every other start cell in place"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# The patch needs 64 cells for the 18 changed cones, 3 inverters where F6
# keeps a cone input's complement only, and a few repair cells. It removes
# the 47 gates of the old cones, and its nets are those of the new cells and
# the pins that moved.

[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 60

[[goal]]
figure = "cells_resized"
max    = 5

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

[[goal]]
figure = "bench_stall_recovery_cycles"     # Specification 4.5: 1,356 cycles after a 200-cycle stall
max    = 1356
