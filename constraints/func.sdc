# ============================================================================
# func.sdc    Functional mode constraints, ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period 740.74
set tx_period   1280.0
set cfg_period  5000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk   -period $tx_period   [get_ports tx_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $tx_period}]   [get_clocks tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}]  [get_clocks cfg_clk]
set_clock_uncertainty -hold  10.0 [get_clocks {core_clk tx_clk cfg_clk}]

# Test controls
# The clock muxes select the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is static low, so the flip-flops take their functional
# inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester clock is idle in functional operation. Held low, it also stays
# out of the crossing search through the deselected mux inputs.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so they get
# twice the on-chip variation of the standard cells.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces (descriptor, fetch request, frame input)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {desc_valid desc_data* fetch_ready frm_valid frm_data*}]
set_input_delay {*}$outside -max 300.0 $core_inputs
set_input_delay {*}$outside -min 0.0   $core_inputs

set core_outputs [get_ports {desc_ready fetch_valid fetch_data* frm_ready}]
set_output_delay {*}$outside -max 330.0 $core_outputs
set_output_delay {*}$outside -min 0.0   $core_outputs

# Scan chains 0 to 28 hold core_clk registers. Their ports are dead while
# scan_en is low but still reach the scan inputs of the flip-flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 29} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay  {*}$outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay  {*}$outside -min 0.0                         $core_scan_in
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$outside -min 0.0                         $core_scan_out

# ----------------------------------------------------------------------------
# tx_clk interfaces (line output)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival tx_clk]

set line_outputs [get_ports {line_data* line_ctrl*}]
set_output_delay {*}$outside -max 640.0 $line_outputs
set_output_delay {*}$outside -min 0.0   $line_outputs

# Scan chains 29 and 30 hold tx_clk registers
set tx_scan_in  [get_ports {scan_in[29] scan_in[30]}]
set tx_scan_out [get_ports {scan_out[29] scan_out[30]}]
set_input_delay  {*}$outside -max [expr {0.4 * $tx_period}] $tx_scan_in
set_input_delay  {*}$outside -min 0.0                       $tx_scan_in
set_output_delay {*}$outside -max [expr {0.4 * $tx_period}] $tx_scan_out
set_output_delay {*}$outside -min 0.0                       $tx_scan_out

# ----------------------------------------------------------------------------
# cfg_clk interfaces (register port)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival cfg_clk]

set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 2500.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0    $cfg_inputs

set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max 2500.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0    $cfg_outputs

# Scan chain 31 holds the cfg_clk registers
set_input_delay  {*}$outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[31]}]
set_input_delay  {*}$outside -min 0.0                        [get_ports {scan_in[31]}]
set_output_delay {*}$outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[31]}]
set_output_delay {*}$outside -min 0.0                        [get_ports {scan_out[31]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing is bounded by one period of the faster clock of its pair, so
# that the bits of a Gray pointer, or a level and the data it qualifies,
# arrive within one capture cycle of each other. Hold has no meaning between
# asynchronous clocks.

# Line FIFO write pointer, Gray coded, core_clk to tx_clk
set write_pointer_sync [get_pins u_line_fifo/u_write_pointer_sync/meta_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_sync
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $write_pointer_sync

# Line FIFO read pointer, Gray coded, tx_clk to core_clk
set read_pointer_sync [get_pins u_line_fifo/u_read_pointer_sync/meta_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tx_clk] -to $read_pointer_sync
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks tx_clk] -to $read_pointer_sync

# Register request level, cfg_clk to core_clk
set request_sync [get_pins u_regs/u_request_sync/meta_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# Register acknowledge level, core_clk to cfg_clk
set acknowledge_sync [get_pins u_cfg_port/u_acknowledge_sync/meta_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# Held request fields, cfg_clk to core_clk. They are loaded before the
# request level rises and stay until the acknowledge returns.
set request_fields [get_cells {u_cfg_port/write_q* u_cfg_port/address_q* u_cfg_port/write_data_q*}]
set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# Held read data, core_clk to cfg_clk. It is loaded before the acknowledge
# level rises and stays until the next request.
set read_data_held [get_cells u_regs/read_data_q*]
set_max_delay $core_period -ignore_clock_latency -from $read_data_held -to [get_clocks cfg_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from $read_data_held -to [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins assert asynchronously and reach only the cleared pair of
# each reset synchronizer. The bound is one period of the synchronizer's
# clock, and removal is left out because release is retimed by the pair.

# core_rst_n into core_clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_rst_sync/async_q*]
# Asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_rst_sync/async_q*]

# core_rst_n into tx_clk
set_max_delay $tx_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_rst_tx_sync/async_q*]
# Asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_rst_tx_sync/async_q*]

# tx_rst_n into tx_clk
set_max_delay $tx_period -ignore_clock_latency -from [get_ports tx_rst_n] -to [get_cells u_tx_rst_sync/async_q*]
# Asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports tx_rst_n] -to [get_cells u_tx_rst_sync/async_q*]

# tx_rst_n into core_clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports tx_rst_n] -to [get_cells u_tx_rst_core_sync/async_q*]
# Asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports tx_rst_n] -to [get_cells u_tx_rst_core_sync/async_q*]

# cfg_rst_n into cfg_clk
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells u_cfg_rst_sync/async_q*]
# Asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells u_cfg_rst_sync/async_q*]
