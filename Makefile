# ============================================================================
# Makefile    Build, layout and sign-off targets of celestine_tre
# ============================================================================

.DEFAULT_GOAL := place

include tools/synthesis.mk
include tools/layout.mk
include tools/checks.mk tools/equivalence.mk tools/handoff.mk

SHELL := /bin/bash

SIGNOFF_CONFIG = signoff/celestine_tre.toml
PLACED_DEF     = $(LAYOUT_WORK)/3_place.def
SCAN_CHAINS    = $(LAYOUT_RESULTS)/scan_chains.tsv

# ----------------------------------------------------------------------------
# Model and bench
# ----------------------------------------------------------------------------

.PHONY: model bench
model:
	python3 -m unittest model.selftest

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: floorplan place cts grt route final picture
floorplan: layout-floorplan
place: layout-place
cts: layout-cts
grt: layout-grt
route: layout-route
final: layout-final

# The picture is drawn offscreen from the finished DEF
FINAL_DEF = $(LAYOUT_WORK)/final.def
picture: runs/layout.png
runs/layout.png: $(FINAL_DEF) scripts/layout_picture.tcl
	DEF=$(abspath $(FINAL_DEF)) PNG=$(abspath $@) WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,celestine_tre.gds celestine_tre.lef celestine_tre.v \
  celestine_tre.spef celestine_tre_SS.lib celestine_tre_TT.lib celestine_tre_FF.lib func.sdc shift.sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/celestine_tre.gds: $(LAYOUT_WORK)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-case early
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS)

# The bad case must fail with exactly the misses listed beside it
FLOORPLAN_CASE = tests/cases/floorplan_bad
check-floorplan-case:
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/placed.def \
	    --chains $(FLOORPLAN_CASE)/scan_chains.tsv --config $(FLOORPLAN_CASE)/config.mk \
	    > build/check_floorplan_case.log; then \
	  echo "check-floorplan-case: the bad floorplan passed"; exit 1; fi
	@grep '^FAIL' build/check_floorplan_case.log | diff <(grep -v '^#' $(FLOORPLAN_CASE)/expected.txt) - \
	  && echo "check-floorplan-case: failed as expected"

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early-placed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own scripts run after the command, and every one runs even
# when an earlier one fails
SIGNOFF_SCRIPTS = equivalence power-up scan-shift check-targets

.PHONY: signoff
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh
