# ============================================================================
# config.mk    Layout flow settings of celestine_tre
# ============================================================================

export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = celestine_tre
export DESIGN_NICKNAME = celestine_tre
export PLATFORM        = asap7

export VERILOG_FILES ?= $(PROJECT_DIR)/build/synth/celestine_tre.v
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first threshold named gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
MACRO_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform bars every xp cell and the scan flops. Scan flops are freed so
# that repair can size them, and the Q-output flops are barred because they
# have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is frozen at RTL freeze. It was computed from the scan
# netlist at 66% starting utilization (standard cells and macros over the
# core), with a 2:1 die and a margin of 2.16 um on every side.
export DIE_AREA         = 0 0 311.04 155.52
export CORE_AREA        = 2.16 2.16 308.88 153.36
export DIE_ASPECT_RATIO = 0.5
export CORE_MARGIN      = 2.16

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export PIN_LAYERS_H = M4 M6
export PIN_LAYERS_V = M5 M7

# ----------------------------------------------------------------------------
# Macros, taps and power grid
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL     = $(FLOW_DIR)/power_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/post_detail_place.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.70
export DONT_BUFFER_PORTS      = 1
export SCAN_ENABLE_BUFFER     = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The muxes are moved to their ports and the SRAM clock pins taken off
# before the trees are built. After them, the tester clock gets a tree that
# balances the three, the SRAM clock pins are hung on the register trees
# ahead of the registers, and timing is repaired in both modes once the
# constraints have been read again with the trees.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE         = $(PROJECT_DIR)/constraints/shift.sdc
export TEST_CLOCK_PORT        = scan_clk
export TEST_MODE_PORT         = scan_mode
export TEST_ENABLE_PORT       = scan_en

# The SRAM clock pins are hung on the register trees this far ahead of the
# mean register arrival at SS (ps), which gives their inputs hold margin and
# their read paths time.
export SRAM_CLOCK_ADVANCE = 25.0

# Strong SLVT buffers keep the core tree within its insertion limit. The
# router's own options of the tree builder come from CTS_TOOL_ARGS.
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CTS_BUFFERS)} -sink_clustering_enable \
  -repair_clock_nets $(CTS_TOOL_ARGS)

# The delay cells repair hold in both modes. HB4xp67 gives about 1.6 times
# the delay per area of HB1xp67 at FF, where hold binds. The sign-off timer
# reads the scan chain links about 2 ps worse than the flow does, so the
# margin is 6 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 6
export HOLD_CELLS         = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
  HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Setup and hold are repaired once more on the global routes, in both modes
# and with the margins of the clock tree stage, by the hook in place of the
# stock repair. The hook also buffers the inputs that still meet logic.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route_layers.tcl
export PORT_BUFFER             = BUFx4_ASAP7_75t_R
export CLOCK_PORT_BUFFER       = BUFx12f_ASAP7_75t_SL
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_repair.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Timing is repaired once more on extracted parasitics in both modes. The
# stage clears the margins of the earlier stages, so it has its own, and
# setup keeps 15 ps for the fill cells and the final extraction, which took
# 16 ps from a margin of 5 ps. The closure session after it repairs only
# where a fresh extraction finds setup under 5 ps or hold under 0.
export DETAILED_ROUTE_END_ITERATION = 64
export ROUTED_SETUP_MARGIN          = 15
export ROUTED_HOLD_MARGIN           = 6
export CLOSURE_SETUP_MARGIN         = 5

# The closure session gives port registers that arrive more than 25 ps
# ahead of their clock's mean at SS, derate included, a clock buffer of
# about 15 ps, which keeps them inside the clock tree check's 30 ps.
export PORT_CLOCK_LIMIT  = 25
export PORT_CLOCK_BUFFER = BUFx2_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The fake SRAMs and register files have no layout, so their cells are
# allowed to stay empty in the merged GDS.
export GDS_ALLOW_EMPTY      = fake.*
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finish_report.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_layers.tcl
