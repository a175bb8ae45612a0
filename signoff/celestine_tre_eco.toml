# ============================================================================
# celestine_tre_eco.toml    Sign-off configuration of the release 1.1 ECO
# ============================================================================

include = ["signoff/celestine_tre.limits.toml", "signoff/celestine_tre.common.toml"]
name    = "celestine_tre-eco"

# The RTL and bench are the frozen ones with the patches of eco/ applied, in
# a copy that make builds
design   = "build/eco/design.json"

# The constraint audit of clocks, sdc, constrained and exceptions searched
# the whole functional mode and 1,507 of the shift mode's 2,884 searches in
# its 60 minutes in S9 (about 2.4 s a search, against 4.7 s in S8, whose
# audit shared the machine with other runs). Three times the time-outs let
# the shift audit end.
patience = 3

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
