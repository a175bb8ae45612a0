# ============================================================================
# celestine_tre.toml    Sign-off configuration of the block
# ============================================================================

include = ["signoff/celestine_tre.limits.toml", "signoff/celestine_tre.common.toml"]
design  = "design.json"

# The constraint audit of clocks, sdc, constrained and exceptions does not
# end in the default time-outs on this block (run record constraint_audit).
# In the ECO's release run S10, alone on the machine, the shift audit took
# 108 of its 180 minutes, and S8 searched about twice as slowly beside
# another sign-off run as S9 did alone. Four times the time-outs give each
# audit 240 minutes.
patience = 4

# The layout folder can point at a saved copy of a routed database
[vars]
layout = "build/layout"

[files]
synth = "build/synth/celestine_tre.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

