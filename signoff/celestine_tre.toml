# ============================================================================
# celestine_tre.toml    Sign-off configuration of the block
# ============================================================================

include = ["signoff/celestine_tre.limits.toml", "signoff/celestine_tre.common.toml"]
design  = "design.json"

# The constraint audit cannot end within a run on this block (run record
# constraint_audit), so the time-outs stay at their default, which is still
# twice the longest run time of any other check in S4
patience = 1

# The layout folder can point at a saved copy of a routed database
[vars]
layout = "build/layout"

[files]
synth = "build/synth/celestine_tre.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

