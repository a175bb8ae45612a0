# ============================================================================
# layout.mk    Layout flow through the stock flow and laypnr
# ============================================================================

LAYOUT_WORK    ?= build/layout
LAYOUT_NETLIST ?= build/synth/celestine_tre.v
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_THREADS ?= 8

LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/celestine_tre/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/celestine_tre/base
LAYOUT_KEYS    = $(LAYOUT_WORK)/keys
LAYOUT_CONFIG ?= $(CURDIR)/flow/config.mk
PNR            = $(shell command -v laypnr)

# Options of laypnr's tree builder that OpenROAD lacks: a bound on skew, the
# slew aimed at register clock pins (SS, ps) and a tree of buffers only.
CTS_TOOL_ARGS = -max_skew 30 -max_slew 65 -no_inverters

# laypnr's hold repair pads ends that meet the margin narrowly unless told
# not to. In shift mode that put 6,500 delay cells on chain links that met
# hold already.
HOLD_TOOL_ARGS = -hold_missed_only

# laypnr repairs the routed design on extracted parasitics in both modes,
# and a session of its own then closes what is left on a fresh extraction
ROUTE_REPAIR_HOOK = tools/hooks/route_repair.tcl
CLOSURE_STAGE     = tools/hooks/closure_stage.tcl

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(LAYOUT_THREADS) \
  VERILOG_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' HOLD_TOOL_ARGS='$(HOLD_TOOL_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(abspath $(ROUTE_REPAIR_HOOK))

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A key file is rewritten only when the content of its stage's inputs
# changes, so dates alone never redo a stage. A configuration that includes
# another names the included file in LAYOUT_KEY_FILES, which every stage's
# key then holds whole.
LAYOUT_KEY_FILES ?=
COMMON_SECTIONS = Design|Libraries|Routing|Reports

KEY_INPUTS_synth     = '$(COMMON_SECTIONS)' $(LAYOUT_NETLIST) $(LAYOUT_SDC)
KEY_INPUTS_floorplan = '$(COMMON_SECTIONS)|Floorplan' flow/layout_plan.tcl flow/outline.tcl \
  flow/pins.tcl flow/scan_cells.tcl flow/scan_swap.tcl
KEY_INPUTS_macros    = '$(COMMON_SECTIONS)|Macros' flow/layout_plan.tcl flow/scan_cells.tcl \
  flow/macros.tcl
KEY_INPUTS_taps      = '$(COMMON_SECTIONS)|Macros' flow/taps.tcl
KEY_INPUTS_pdn       = '$(COMMON_SECTIONS)|Macros' flow/power_grid.tcl
KEY_INPUTS_place     = '$(COMMON_SECTIONS)|Placement' flow/layout_plan.tcl flow/scan_cells.tcl \
  flow/post_global_place.tcl flow/scan_stitch.tcl flow/region_density.tcl \
  flow/post_detail_place.tcl $(wildcard tools/hooks/place*.tcl)
KEY_INPUTS_cts       = '$(COMMON_SECTIONS)|Clock tree' $(wildcard flow/*cts*.tcl) \
  flow/repair_modes.tcl flow/shift_constraints.tcl constraints/shift.sdc tools/layout.mk
KEY_INPUTS_grt       = '$(COMMON_SECTIONS)|Clock tree|Global route' $(wildcard flow/global_route*.tcl) \
  flow/repair_modes.tcl flow/shift_constraints.tcl flow/cts_report.tcl tools/layout.mk
KEY_INPUTS_route     = '$(COMMON_SECTIONS)|Detailed route' $(wildcard flow/detail_route*.tcl) \
  $(ROUTE_REPAIR_HOOK) $(CLOSURE_STAGE) flow/shift_constraints.tcl flow/cts_report.tcl flow/port_clock.tcl
KEY_INPUTS_finish    = '$(COMMON_SECTIONS)|Finishing|Reports' $(wildcard flow/finish*.tcl) \
  flow/supply_layers.tcl flow/shift_constraints.tcl flow/cts_report.tcl

.PHONY: layout-key-check
layout-key-check:

$(LAYOUT_KEYS)/synth.key: $(LAYOUT_NETLIST) $(LAYOUT_SDC)

$(LAYOUT_KEYS)/%.key: layout-key-check
	@mkdir -p $(@D)
	@scripts/stage_key.sh $(LAYOUT_CONFIG) $(KEY_INPUTS_$*) $(LAYOUT_KEY_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $* changed"; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_KEYS)/synth.key
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

$(LAYOUT_RESULTS)/2_1_floorplan.odb: $(LAYOUT_KEYS)/floorplan.key $(LAYOUT_RESULTS)/1_synth.odb
	$(LAYOUT_FLOW) do-2_1_floorplan

$(LAYOUT_RESULTS)/2_2_floorplan_macro.odb: $(LAYOUT_KEYS)/macros.key $(LAYOUT_RESULTS)/2_1_floorplan.odb
	$(LAYOUT_FLOW) do-2_2_floorplan_macro

$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb: $(LAYOUT_KEYS)/taps.key $(LAYOUT_RESULTS)/2_2_floorplan_macro.odb
	$(LAYOUT_FLOW) do-2_3_floorplan_tapcell

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_KEYS)/pdn.key $(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb
	$(LAYOUT_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_KEYS)/place.key $(LAYOUT_RESULTS)/2_floorplan.odb
	$(LAYOUT_FLOW) do-place

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_KEYS)/cts.key $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) do-cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_KEYS)/grt.key $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_FLOW) do-5_1_grt

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_KEYS)/route.key $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_FLOW) do-5_2_route
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(CLOSURE_STAGE)) RUN_LOG_NAME_STEM=5_2_closure
	$(LAYOUT_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes 6_final.def, and KLayout merges the cell GDS into
# the final GDS.
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_KEYS)/finish.key $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_FLOW) do-finish do-gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The router's database is read back only by itself, so each stage is also
# written as DEF for sign-off, the picture and the floorplan check.
$(LAYOUT_WORK)/%.def: $(LAYOUT_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $(abspath $<) $(abspath $@) > $(LAYOUT_WORK)/write_def.tcl
	$(PNR) -exit -threads $(LAYOUT_THREADS) $(LAYOUT_WORK)/write_def.tcl

# The sign-off views of the finished layout
$(LAYOUT_WORK)/final.def: $(LAYOUT_RESULTS)/6_final.odb
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(LAYOUT_WORK)/final.gds: $(LAYOUT_RESULTS)/6_final.odb
	cp $(LAYOUT_RESULTS)/6_final.gds $@

.PHONY: layout-floorplan layout-place layout-cts layout-grt layout-route layout-final
layout-floorplan: $(LAYOUT_WORK)/2_floorplan.def
layout-place: $(LAYOUT_WORK)/3_place.def
layout-cts: $(LAYOUT_WORK)/4_cts.def
layout-grt: $(LAYOUT_WORK)/5_1_grt.def
layout-route: $(LAYOUT_WORK)/5_route.def
layout-final: $(LAYOUT_WORK)/final.def $(LAYOUT_WORK)/final.gds
