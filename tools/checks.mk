# ============================================================================
# checks.mk    Simulations and target checks with Poppy and laypnr
# ============================================================================

CHECKS_DIR     ?= build/checks
CHECKS_THREADS ?= 4

# Layout folder, floorplan and chains under check, F6's unless set
CHECK_LAYOUT    ?= $(LAYOUT_WORK)
CHECK_RESULTS    = $(CHECK_LAYOUT)/results/asap7/celestine_tre/base
CHECK_FLOORPLAN ?= $(CHECK_RESULTS)/2_floorplan.odb
CHECK_CHAINS    ?= $(CHECK_RESULTS)/scan_chains.tsv

CHECK_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN))
SIM_MODELS = tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv \
  tb/cells/ICGx1_ASAP7_75t_L.sv
SIMULATE = poppy sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
PNR_RUN  = laypnr -exit -threads $(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# The latest saved stage is read as it stands, so no check redoes the flow.
# Its views are written again only when its database changes.
LAYOUT_STAGES = 6_final 5_route 4_cts 3_place
VIEWS_DIR     = $(CHECKS_DIR)/layout

$(VIEWS_DIR)/stage.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@.new
	@for stage in $(LAYOUT_STAGES); do \
	  if [ -f $(CHECK_RESULTS)/$$stage.odb ]; then \
	    { echo $$stage; sha256sum $(CHECK_RESULTS)/$$stage.odb $(CHECK_FLOORPLAN) $(CHECK_CHAINS); } > $@.new || exit 1; \
	    break; \
	  fi; \
	done; \
	test -f $@.new || { echo "checks: no placed layout in $(CHECK_RESULTS)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/celestine_tre.def: $(VIEWS_DIR)/stage.txt
	LAYOUT_ODB=$(abspath $(CHECK_RESULTS))/$$(head -1 $<).odb LAYOUT_DEF=$(abspath $@) \
	  LAYOUT_NETLIST=$(abspath $(VIEWS_DIR))/celestine_tre.v \
	  $(PNR_RUN) tools/layout_views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }
	LAYOUT_ODB=$(abspath $(CHECK_FLOORPLAN)) LAYOUT_DEF=$(abspath $(VIEWS_DIR))/2_floorplan.def \
	  $(PNR_RUN) tools/layout_views.tcl > $(VIEWS_DIR)/floorplan_views.log 2>&1 || { tail -20 $(VIEWS_DIR)/floorplan_views.log; exit 1; }
	cp $(CHECK_CHAINS) $(VIEWS_DIR)/scan_chains.tsv

$(VIEWS_DIR)/celestine_tre.v $(VIEWS_DIR)/2_floorplan.def $(VIEWS_DIR)/scan_chains.tsv: $(VIEWS_DIR)/celestine_tre.def

# ----------------------------------------------------------------------------
# Four-state power-up simulation
# ----------------------------------------------------------------------------

POWER_UP_BENCH = tests/power_up/power_up_pkg.sv tests/power_up/clock_gate_check.sv tests/power_up/power_up_tb.sv
POWER_UP_CASES = tests/cases/power_up_bad

.PHONY: power-up power-up-case
power-up:
	@mkdir -p $(CHECKS_DIR)/power_up
	@$(SIMULATE) $(POWER_UP_BENCH) $(SIM_MODELS) $(CHECK_RTL) --top power_up_tb \
	  > $(CHECKS_DIR)/power_up/sim.log 2>&1; status=$$?; \
	grep -h '^power-up:\|^ERROR' $(CHECKS_DIR)/power_up/sim.log | head -40; \
	test $$status -eq 0 && grep -q '^POWER-UP PASS' $(CHECKS_DIR)/power_up/sim.log \
	  || { echo "power-up: FAIL, see $(CHECKS_DIR)/power_up/sim.log"; exit 1; }
	@echo "power-up: pass"

# Each patch changes one reset in a copy of the RTL, and the bench must
# fail on it with the message listed in expected.txt. POWER_UP_SOURCE is the
# folder that holds the checked RTL's rtl/ folder.
POWER_UP_SOURCE ?= .

power-up-case:
	@for patch in $(POWER_UP_CASES)/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  dir=$(CHECKS_DIR)/power_up_bad/$$name; \
	  expected=$$(awk -F'\t' -v name=$$name '$$1 == name {print $$2}' $(POWER_UP_CASES)/expected.txt); \
	  test -n "$$expected" || { echo "power-up-case: no expected failure for $$name"; exit 1; }; \
	  rm -rf $$dir && mkdir -p $$dir/$(POWER_UP_SOURCE) && cp -r $(POWER_UP_SOURCE)/rtl $$dir/$(POWER_UP_SOURCE)/ \
	    && patch -s -p1 -d $$dir/$(POWER_UP_SOURCE) < $$patch || exit 1; \
	  if $(SIMULATE) $(POWER_UP_BENCH) $(SIM_MODELS) $(addprefix $$dir/,$(CHECK_RTL)) --top power_up_tb \
	      > $$dir/sim.log 2>&1; then \
	    echo "power-up-case: $$name passed the bench"; exit 1; \
	  fi; \
	  grep -q -F "$$expected" $$dir/sim.log || { echo "power-up-case: $$name failed otherwise than expected"; \
	    grep -h '^ERROR' $$dir/sim.log | head -5; exit 1; }; \
	  echo "power-up-case: $$name failed as expected: $$expected"; \
	done

# ----------------------------------------------------------------------------
# Four-state bench
# ----------------------------------------------------------------------------

# Every run of the sign-off bench on the patched copy, in four states. A run
# passes by its exit status, so an unknown value in an assertion fails it.
BENCH_DESIGN      ?= build/eco/design.json
BENCH_STATE_DIR   ?= $(CHECKS_DIR)/bench_four_state
BENCH_STATE_CASES  = tests/cases/bench_four_state_bad

define bench_state_runs
python3 scripts/bench_runs.py $(BENCH_DESIGN) --files $(1)/files.f $(2) > $(1)/runs.tsv || exit 1; \
test -s $(1)/runs.tsv || { echo "bench-four-state: no bench runs in $(BENCH_DESIGN)"; exit 1; }; \
failed=0; \
while IFS=$$'\t' read -r name plusargs; do \
  if $(SIMULATE) -f $(1)/files.f --top celestine_tre_tb $$plusargs > $(1)/$$name.log 2>&1; then \
    echo "bench-four-state: $$name passed"; \
  else \
    echo "bench-four-state: $$name FAILED, exit status $$?, see $(1)/$$name.log"; \
    grep -h -m 3 '^ERROR\|^%Error\|BENCH FAIL' $(1)/$$name.log; \
    failed=$$((failed + 1)); \
  fi; \
done < $(1)/runs.tsv
endef

.PHONY: bench-four-state bench-four-state-case
bench-four-state: $(BENCH_DESIGN)
	@mkdir -p $(BENCH_STATE_DIR)
	@$(call bench_state_runs,$(BENCH_STATE_DIR),); \
	test $$failed -eq 0 || { echo "bench-four-state: FAIL, $$failed of $$(wc -l < $(BENCH_STATE_DIR)/runs.tsv) runs"; exit 1; }; \
	echo "bench-four-state: pass, $$(wc -l < $(BENCH_STATE_DIR)/runs.tsv) runs"

# Each patch spoils a copy of the patched source, and every run must fail
# with the message listed in expected.txt
bench-four-state-case: $(BENCH_DESIGN)
	@for patch in $(BENCH_STATE_CASES)/*.patch; do \
	  case_name=$$(basename $$patch .patch); \
	  dir=$(CHECKS_DIR)/bench_four_state_bad/$$case_name; \
	  expected=$$(awk -F'\t' -v name=$$case_name '$$1 == name {print $$2}' $(BENCH_STATE_CASES)/expected.txt); \
	  test -n "$$expected" || { echo "bench-four-state-case: no expected failure for $$case_name"; exit 1; }; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(dir $(BENCH_DESIGN))src $$dir/src \
	    && patch -s -p1 -d $$dir/src < $$patch || exit 1; \
	  $(call bench_state_runs,$$dir,--source $$dir/src); \
	  runs=$$(wc -l < $$dir/runs.tsv); \
	  test $$failed -eq $$runs || { echo "bench-four-state-case: $$case_name passed $$((runs - failed)) of $$runs runs"; exit 1; }; \
	  for log in $$dir/*.log; do \
	    grep -q -F "$$expected" $$log || { echo "bench-four-state-case: $$log failed otherwise than expected"; exit 1; }; \
	  done; \
	  echo "bench-four-state-case: $$case_name failed every run as expected: $$expected"; \
	done

# ----------------------------------------------------------------------------
# Start order
# ----------------------------------------------------------------------------

# The bench's start_order test, which the sign-off bench's full run list
# leaves out, on the patched copy. It passes by its exit status.
BENCH_ORDER_DIR ?= $(CHECKS_DIR)/bench_start_order

.PHONY: bench-start-order
bench-start-order: $(BENCH_DESIGN)
	@mkdir -p $(BENCH_ORDER_DIR)
	@python3 scripts/bench_runs.py $(BENCH_DESIGN) --files $(BENCH_ORDER_DIR)/files.f > /dev/null
	@if $(SIMULATE) -f $(BENCH_ORDER_DIR)/files.f --top celestine_tre_tb +test=start_order \
	    > $(BENCH_ORDER_DIR)/start_order.log 2>&1; then \
	  grep -h '^start_order:' $(BENCH_ORDER_DIR)/start_order.log; \
	  echo "bench-start-order: pass"; \
	else \
	  status=$$?; \
	  grep -h '^start_order:\|BENCH FAIL\|^  also:' $(BENCH_ORDER_DIR)/start_order.log; \
	  echo "bench-start-order: FAIL, exit status $$status, see $(BENCH_ORDER_DIR)/start_order.log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_DIR   = $(CHECKS_DIR)/scan_shift
SCAN_BENCH = tests/scan_shift/scan_shift_tb.sv
SCAN_CASE  = tests/cases/scan_chain_cut
SCAN_CUT_CHAIN = 5

# Cell models without delays, from the SS views of every threshold
$(CHECKS_DIR)/cells.v:
	@mkdir -p $(@D)
	gatesyn models $(foreach vt,LVT RVT SLVT,--lib $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
	  $(foreach group,INVBUF SIMPLE AO OA,--lib $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
	  -o $@ > $(CHECKS_DIR)/cells.log 2>&1 || { cat $(CHECKS_DIR)/cells.log; exit 1; }

define scan_shift_run
$(SIMULATE) -nospecify $(SCAN_BENCH) $(1) $(CHECKS_DIR)/cells.v $(SIM_MODELS) --top scan_shift_tb \
  +chains=$(VIEWS_DIR)/scan_chains.tsv > $(2) 2>&1
endef

.PHONY: scan-shift scan-shift-case
scan-shift: $(VIEWS_DIR)/celestine_tre.v $(VIEWS_DIR)/scan_chains.tsv $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)
	@echo "scan-shift: stage $$(head -1 $(VIEWS_DIR)/stage.txt)"
	@$(call scan_shift_run,$<,$(SCAN_DIR)/sim.log); status=$$?; \
	grep -h '^scan shift:\|^ERROR' $(SCAN_DIR)/sim.log | head -60; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log \
	  || { echo "scan-shift: FAIL, see $(SCAN_DIR)/sim.log"; exit 1; }

# One chain is cut in a copy of the netlist, and exactly that chain must fail
scan-shift-case: $(VIEWS_DIR)/celestine_tre.v $(VIEWS_DIR)/scan_chains.tsv $(CHECKS_DIR)/cells.v
	@mkdir -p $(CHECKS_DIR)/scan_chain_cut
	python3 $(SCAN_CASE)/cut_chain.py --chains $(VIEWS_DIR)/scan_chains.tsv --chain $(SCAN_CUT_CHAIN) \
	  $< $(CHECKS_DIR)/scan_chain_cut/celestine_tre.v
	@if $(call scan_shift_run,$(CHECKS_DIR)/scan_chain_cut/celestine_tre.v,$(CHECKS_DIR)/scan_chain_cut/sim.log); then \
	  echo "scan-shift-case: the cut chain passed"; exit 1; fi
	@grep -h 'FAIL\|chains failed' $(CHECKS_DIR)/scan_chain_cut/sim.log
	@grep -q "chain *$(SCAN_CUT_CHAIN) .*FAIL" $(CHECKS_DIR)/scan_chain_cut/sim.log \
	  && grep -q ' 1 of 32 chains failed' $(CHECKS_DIR)/scan_chain_cut/sim.log \
	  || { echo "scan-shift-case: not exactly chain $(SCAN_CUT_CHAIN) failed"; exit 1; }
	@echo "scan-shift-case: failed as expected"

# ----------------------------------------------------------------------------
# Target checks
# ----------------------------------------------------------------------------

TARGET_CHECKS  = check-slvt check-hold-cells check-outline check-clock-tree
TARGETS_CASE   = tests/cases/targets_bad
CLOCK_CASE     = tests/cases/clock_tree_bad
CLOCK_CORNERS  = SS TT FF
CLOCK_DIR     ?= $(CHECKS_DIR)/clock_tree

# The bad trees are timed on the placement estimate, and the slew bar holds
# at TT only
CLOCK_CASE_CORNERS = SS TT

.PHONY: check-targets check-targets-case $(TARGET_CHECKS)

# Every check runs, and the target fails if any of them failed
check-targets:
	@failed=""; \
	for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets: FAILED:$$failed"; exit 1; fi; \
	echo "check-targets: all targets met"

check-slvt: $(VIEWS_DIR)/celestine_tre.def
	@echo "check-slvt: stage $$(head -1 $(VIEWS_DIR)/stage.txt)"
	python3 scripts/check_targets.py slvt --def $<

check-hold-cells: $(VIEWS_DIR)/celestine_tre.def
	@echo "check-hold-cells: stage $$(head -1 $(VIEWS_DIR)/stage.txt)"
	python3 scripts/check_targets.py hold --def $<

# The starting utilization that the layout's outline was computed from
OUTLINE_UTILIZATION ?= 66.0

check-outline: $(VIEWS_DIR)/2_floorplan.def
	python3 scripts/check_targets.py outline --def $< --utilization $(OUTLINE_UTILIZATION)

# Layout, corner, report and parasitics
define clock_tree_run
DEF=$(abspath $(1)) CORNER=$(2) $(4) $(PNR_RUN) scripts/clock_tree_check.tcl > $(3) 2>&1
endef

# The latest saved stage is checked unless CLOCK_TREE_DEF names another
# routed layout, such as build/eco/layout/final.def. The routed stage brings
# its extracted parasitics, and another layout's wires are extracted unless
# CLOCK_TREE_SPEF names its parasitics. CLOCK_DIR moves the reports.
CLOCK_TREE_DEF  ?=
CLOCK_TREE_SPEF ?=
ifeq ($(CLOCK_TREE_DEF),)
CLOCK_TREE_LAYOUT     = $(VIEWS_DIR)/celestine_tre.def
CLOCK_TREE_PARASITICS = SPEF=$$(test "$$(head -1 $(VIEWS_DIR)/stage.txt)" = 6_final && echo $(abspath $(CHECK_RESULTS))/6_final.spef)
else ifneq ($(CLOCK_TREE_SPEF),)
CLOCK_TREE_LAYOUT     = $(CLOCK_TREE_DEF)
CLOCK_TREE_PARASITICS = SPEF=$(abspath $(CLOCK_TREE_SPEF))
else
CLOCK_TREE_LAYOUT     = $(CLOCK_TREE_DEF)
CLOCK_TREE_PARASITICS = EXTRACTED_SPEF=$(abspath $(CLOCK_DIR))/extracted.spef
endif

# Runs only on a layout with a clock tree, and fails before one exists
check-clock-tree: $(CLOCK_TREE_LAYOUT)
	@mkdir -p $(CLOCK_DIR)
	@if [ -n "$(CLOCK_TREE_DEF)" ]; then echo "check-clock-tree: layout $(CLOCK_TREE_DEF)"; else \
	  stage=$$(head -1 $(VIEWS_DIR)/stage.txt); echo "check-clock-tree: stage $$stage"; \
	  if [ "$$stage" = 3_place ]; then echo "check-clock-tree: FAIL, not run, the layout has no clock tree yet"; exit 1; fi; \
	fi
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(call clock_tree_run,$<,$$corner,$(CLOCK_DIR)/$$corner.rpt,$(CLOCK_TREE_PARASITICS)) || failed=1; \
	  grep -h '^corner\|^[A-Z][A-Z] \|^FAIL\|^clock_tree_check' $(CLOCK_DIR)/$$corner.rpt; \
	done; \
	exit $$failed

# The bad layout must miss exactly the listed targets
check-targets-case:
	@mkdir -p $(CHECKS_DIR)/targets_bad
	@for check in slvt hold outline; do \
	  python3 scripts/check_targets.py $$check --def $(TARGETS_CASE)/placed.def && \
	    { echo "check-targets-case: $$check passed the bad layout"; exit 1; }; \
	done | grep '^FAIL\|passed the bad' > $(CHECKS_DIR)/targets_bad/failures.txt; \
	cat $(CHECKS_DIR)/targets_bad/failures.txt; \
	grep -v '^#' $(TARGETS_CASE)/expected.txt | diff - $(CHECKS_DIR)/targets_bad/failures.txt \
	  || { echo "check-targets-case: misses differ from $(TARGETS_CASE)/expected.txt"; exit 1; }
	python3 $(CLOCK_CASE)/make_def.py $(CHECKS_DIR)/targets_bad/clock_tree_bad.def
	@for corner in $(CLOCK_CASE_CORNERS); do \
	  if $(call clock_tree_run,$(CHECKS_DIR)/targets_bad/clock_tree_bad.def,$$corner,$(CHECKS_DIR)/targets_bad/clock_tree_$$corner.rpt,); then \
	    echo "check-targets-case: the bad clock trees passed at $$corner"; exit 1; fi; \
	done
	@for corner in $(CLOCK_CASE_CORNERS); do \
	  grep -h '^[A-Z][A-Z] \|^FAIL' $(CHECKS_DIR)/targets_bad/clock_tree_$$corner.rpt; \
	done | sed -E 's/[-+]?[0-9]+\.[0-9]+/#/g; s/ +/ /g' | tee $(CHECKS_DIR)/targets_bad/clock_tree_results.txt | \
	  diff <(grep -v '^#' $(CLOCK_CASE)/expected.txt) - \
	  || { echo "check-targets-case: clock results differ from $(CLOCK_CASE)/expected.txt"; exit 1; }
	@echo "check-targets-case: every check failed as expected"
