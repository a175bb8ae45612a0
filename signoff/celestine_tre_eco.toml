# ============================================================================
# celestine_tre_eco.toml    Sign-off configuration of the release 1.1 ECO
# ============================================================================

include = ["signoff/celestine_tre.limits.toml", "signoff/celestine_tre.common.toml"]
name    = "celestine_tre-eco"

# The RTL and bench are the frozen ones with the patches of eco/ applied, in
# a copy that make builds
design   = "build/eco/design.json"
patience = 1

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
reason = "functional ECO of the write queue on F6's routed database"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_stall_recovery_cycles"     # Specification 4.5: 1,356 cycles after a 200-cycle stall
max    = 1356
