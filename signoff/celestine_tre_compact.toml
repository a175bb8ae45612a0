# ============================================================================
# celestine_tre_compact.toml    Sign-off configuration of the released layout
# ============================================================================

include = ["signoff/celestine_tre.limits.toml", "signoff/celestine_tre.common.toml"]
name    = "celestine_tre-compact"

# The frozen RTL and bench with the patches of eco/ applied, in a copy that
# make builds
design = "build/eco/design.json"

# The constraint audit of clocks, sdc, constrained and exceptions does not
# end in the default time-outs on this block (run record constraint_audit),
# so it gets four times them, as the released configurations do.
patience = 4

[vars]
layout = "build/compact/layout"

[files]
synth = "build/eco/synth/celestine_tre.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Goals of the compact layout
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                    # 8% under the released 48,373 um2
max    = 44500.0

[[goal]]
figure = "bench_stall_recovery_cycles"     # Specification 4.5: 1,356 cycles after a 200-cycle stall
max    = 1356
