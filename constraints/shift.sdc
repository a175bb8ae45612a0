# ============================================================================
# shift.sdc    Scan shift mode constraints, ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

set scan_period 10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0                         [get_clocks scan_clk]

# Test controls
# The three clock muxes pass scan_clk to the core, tx and cfg trees.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that the capture pulse is timed as well as the
# shift. Every functional path between the core, tx and cfg trees, the
# crossings included, is then an ordinary scan_clk path with setup and hold.
# The functional clocks are stopped low while the tester shifts. Timed as
# tester data instead, they reached the deselected inputs of the clock muxes
# and gave clock gating checks that no edge of theirs can break.
set_case_analysis 0 [get_ports {core_clk tx_clk cfg_clk}]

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
# Tester interface
# ----------------------------------------------------------------------------

# The tester drives and strobes every data port against scan_clk, the scan
# ports and the functional ports alike.
set outside [at_mean_arrival scan_clk]

set data_inputs [get_ports {scan_en scan_in* desc_valid desc_data* fetch_ready frm_valid frm_data* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max [expr {0.3 * $scan_period}] $data_inputs
set_input_delay {*}$outside -min 0.0                         $data_inputs

set data_outputs [all_outputs]
set_output_delay {*}$outside -max [expr {0.3 * $scan_period}] $data_outputs
set_output_delay {*}$outside -min 0.0                         $data_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins stay asynchronous in shift and reach only the cleared pair
# of each reset synchronizer. One scan_clk period bounds them, and removal is
# left out because release is retimed by the pair.

# core_rst_n into the core and tx synchronizers
set_max_delay $scan_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_rst_sync/async_q* u_core_rst_tx_sync/async_q*}]
# Asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {u_core_rst_sync/async_q* u_core_rst_tx_sync/async_q*}]

# tx_rst_n into the tx and core synchronizers
set_max_delay $scan_period -ignore_clock_latency -from [get_ports tx_rst_n] -to [get_cells {u_tx_rst_sync/async_q* u_tx_rst_core_sync/async_q*}]
# Asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports tx_rst_n] -to [get_cells {u_tx_rst_sync/async_q* u_tx_rst_core_sync/async_q*}]

# cfg_rst_n into the cfg synchronizer
set_max_delay $scan_period -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells u_cfg_rst_sync/async_q*]
# Asynchronous reset pin, no hold relation
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells u_cfg_rst_sync/async_q*]
