# ============================================================================
# handoff.mk    Hand-off views of the routed layout through laypnr
# ============================================================================

# Kept apart from layout.mk, whose content keys the clock tree and later
# stages, so that a change here redoes no layout stage.

HANDOFF_DIR  ?= build/handoff
HANDOFF_TCL   = $(CURDIR)/flow/handoff_views.tcl
HANDOFF_ENV   = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_DIR=$(abspath $(HANDOFF_DIR)) \
  LAYOUT_ODB=$(abspath $(LAYOUT_RESULTS))/6_final.odb LAYOUT_SPEF=$(abspath $(LAYOUT_RESULTS))/6_final.spef \
  FUNC_SDC=$(CURDIR)/constraints/func.sdc

# The abstract and the netlist come from one session
$(HANDOFF_DIR)/celestine_tre.v: $(HANDOFF_DIR)/celestine_tre.lef
$(HANDOFF_DIR)/celestine_tre.lef: $(LAYOUT_RESULTS)/6_final.odb $(HANDOFF_TCL)
	mkdir -p $(@D)
	$(HANDOFF_ENV) VIEW=physical $(PNR) -exit -threads $(LAYOUT_THREADS) $(HANDOFF_TCL)

# One session for each corner's timing model
$(HANDOFF_DIR)/celestine_tre_%.lib: $(LAYOUT_RESULTS)/6_final.odb $(HANDOFF_TCL) constraints/func.sdc
	mkdir -p $(@D)
	$(HANDOFF_ENV) VIEW=$* $(PNR) -exit -threads $(LAYOUT_THREADS) $(HANDOFF_TCL)

$(HANDOFF_DIR)/celestine_tre.spef: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/6_final.spef $@
