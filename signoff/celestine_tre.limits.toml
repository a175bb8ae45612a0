# ============================================================================
# celestine_tre.limits.toml    Sign-off limits of the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeram_256x64    = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"    # 1.35 GHz
modes          = ["func"]
period_ns      = 0.74074
uncertainty_ns = [0.010, 0.0222]

[[timing.clock]]
name           = "tx_clk"      # 781.25 MHz
modes          = ["func"]
period_ns      = 1.28
uncertainty_ns = [0.010, 0.0384]

[[timing.clock]]
name           = "cfg_clk"     # 200 MHz
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name           = "scan_clk"    # 100 MHz tester clock
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["desc_*", "fetch_*", "frm_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["line_*"]
modes     = ["func"]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_release_interval_cycles"   # core cycles between releases
max    = 2.0

[[goal]]
figure = "bench_line_gbps"                 # 64-byte frames, sustained
min    = 400.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                    # frozen at RTL freeze: 311.04 x 155.52 um, 66% starting utilization
max    = 48373.0
