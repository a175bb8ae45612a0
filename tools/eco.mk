# ============================================================================
# eco.mk    ECO stage on F6's routed database with laypnr
# ============================================================================

ECO_LAYOUT  = $(ECO_DIR)/layout
ECO_RESULTS = $(ECO_LAYOUT)/results/asap7/celestine_tre/base
ECO_REPORTS = $(ECO_LAYOUT)/reports/asap7/celestine_tre/base
ECO_FLOW    = $(subst $(abspath $(LAYOUT_WORK)),$(abspath $(ECO_LAYOUT)),$(LAYOUT_FLOW))

# The stage starts from a copy of F6's routed database and its constraints,
# and writes the ECO's routed database in its place in the stock flow's
# folders, so that finishing and the GDS merge run as for F6.
$(ECO_KEYS)/eco_stage.key: $(ECO_DIR)/cones.tcl $(LAYOUT_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_KEYS)/eco_stage.key
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_0_eco_start.sdc
	ECO_START=5_0_eco_start ECO_CONES=$(abspath $(ECO_DIR)/cones.tcl) \
	  ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_patch.rpt) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath tools/hooks/eco_stage.tcl) RUN_LOG_NAME_STEM=5_eco \
	  > $(ECO_DIR)/eco_stage.log 2>&1 || { tail -30 $(ECO_DIR)/eco_stage.log; exit 1; }
	cp $(ECO_RESULTS)/5_0_eco_start.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish do-gds > $(ECO_DIR)/eco_finish.log 2>&1 || { tail -30 $(ECO_DIR)/eco_finish.log; exit 1; }

$(ECO_LAYOUT)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_LAYOUT)/final.gds: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.gds $@

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
