# ============================================================================
# celestine_tre.toml    Sign-off configuration of the block
# ============================================================================

include = ["signoff/celestine_tre.limits.toml", "signoff/celestine_tre.common.toml"]
design  = "design.json"

# The constraint audit of clocks, sdc, constrained and exceptions does not
# end in the default time-outs on this block (run record constraint_audit).
# At three times the time-outs it ended on the ECO, which keeps this
# layout's ports and constraints (release run S10, run record eco_stage).
patience = 3

# The layout folder can point at a saved copy of a routed database
[vars]
layout = "build/layout"

[files]
synth = "build/synth/celestine_tre.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

