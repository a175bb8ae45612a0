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

# The bench runs on the patched copy of the RTL and bench, which make builds
bench: eco-source
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff-bench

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
runs/layout.png: $(FINAL_DEF) scripts/layout_picture.tcl scripts/read_layout.tcl
	DEF=$(abspath $(FINAL_DEF)) PNG=$(abspath $@) WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,celestine_tre.gds celestine_tre.lef celestine_tre.v \
  celestine_tre.spef celestine_tre_SS.lib celestine_tre_TT.lib celestine_tre_FF.lib func.sdc shift.sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/celestine_tre.gds: $(HANDOFF_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Hold reports per corner and mode. The timer extracts the routed layout's
# parasitics once, then each corner and mode is timed in a session of its own
# with only that corner's views loaded.
HOLD_DIR      = $(HANDOFF_DIR)/hold
HOLD_SESSIONS = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)_$(mode)))
HOLD_REPORT   = HOLD_DIR=$(abspath $(HOLD_DIR)) LAYOUT_DEF=$(abspath $(HANDOFF_LAYOUT))/final.def \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -exit -threads 1 scripts/hold_report.tcl

handoff: $(HOLD_DIR)/summary.txt

$(HOLD_DIR)/parasitics.spef: $(HANDOFF_LAYOUT)/final.def scripts/hold_report.tcl
	mkdir -p $(@D)
	HOLD_STEP=extract $(HOLD_REPORT) > $(HOLD_DIR)/extract.log 2>&1 || { tail -20 $(HOLD_DIR)/extract.log; exit 1; }

$(HOLD_DIR)/%.dump: $(HOLD_DIR)/parasitics.spef scripts/hold_report.tcl constraints/func.sdc constraints/shift.sdc
	HOLD_CORNER=$(word 1,$(subst _, ,$*)) HOLD_MODE=$(word 2,$(subst _, ,$*)) $(HOLD_REPORT) \
	  > $(HOLD_DIR)/$*.log 2>&1 || { tail -20 $(HOLD_DIR)/$*.log; exit 1; }

$(HOLD_DIR)/summary.txt: $(HOLD_SESSIONS:%=$(HOLD_DIR)/%.dump) scripts/hold_classes.py
	python3 scripts/hold_classes.py summary $(HOLD_DIR)

# Each bad dump or cell list must fail the classes script with its message
.PHONY: hold-report-case
hold-report-case:
	mkdir -p build/hold_report_case
	sh tests/cases/hold_report_bad/run.sh $(abspath build/hold_report_case)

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
SIGNOFF_SCRIPTS    = equivalence power-up bench-four-state bench-start-order scan-shift check-targets
SIGNOFF_ECO_CONFIG = signoff/celestine_tre_eco.toml

# For example SIGNOFF_FLAGS='--record -j 12' to write runs/signoff.csv
SIGNOFF_FLAGS ?=

# The released design is the compact layout of the patched copy. F6 and the
# ECO on it are earlier releases, built only at the commit that the README
# names.
.PHONY: signoff signoff-eco
signoff: signoff-compact

# The ECO's frozen checks compare it with F6's finished layout
signoff-eco: final eco-layout
	status=0; \
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The frozen RTL and bench are copied and the patches of eco/ applied to the
# copy, which is synthesized apart. The released layout is built from this
# netlist. Release 1.1 built the changed cones of the frame buffer into F6's
# routed database instead, by the ECO stage below.
ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_DESIGN   = $(ECO_DIR)/design.json
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_SOURCES  = $(sort $(shell find rtl tb -type f)) design.json

.PHONY: eco-source eco-synth eco-cones
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)/celestine_tre.v
eco-cones: $(ECO_DIR)/cones.tcl

# Each ECO step is redone when the content of its inputs changes, not their
# dates: a key file is rewritten only when the checksums of its inputs move.
ECO_KEYS = $(ECO_DIR)/keys
KEY_INPUTS_eco_source = $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py
KEY_INPUTS_eco_cones  = $(SYNTH_DIR)/celestine_tre.v $(ECO_SYNTH)/celestine_tre.v scripts/eco_cones.py
KEY_INPUTS_eco_stage  = $(ECO_DIR)/cones.tcl flow/eco_patch.tcl flow/shift_constraints.tcl flow/config.mk tools/hooks/eco_stage.tcl \
  tools/eco.mk $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc

$(ECO_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEY_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $* changed"; fi

$(ECO_DESIGN): $(ECO_KEYS)/eco_source.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# A make that runs with the ECO's netlist as SYNTH_DIR has no rule for the
# cones, which compare F6's netlist with the ECO's
ifneq ($(SYNTH_DIR),$(ECO_SYNTH))
$(ECO_SYNTH)/celestine_tre.v: $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory $@ SYNTH_DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH)

$(ECO_KEYS)/eco_cones.key: $(SYNTH_DIR)/celestine_tre.v $(ECO_SYNTH)/celestine_tre.v

$(ECO_DIR)/cones.tcl: $(ECO_KEYS)/eco_cones.key
	python3 scripts/eco_cones.py --old $(SYNTH_DIR)/celestine_tre.v --new $(ECO_SYNTH)/celestine_tre.v \
	  --top celestine_tre --module tre_frame_buffer --instance u_frame_buffer \
	  --tcl $@ --summary $(ECO_DIR)/cones.txt \
	  --liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*'
endif

include tools/eco.mk

# ----------------------------------------------------------------------------
# Own checks and hand-off views of the ECO
# ----------------------------------------------------------------------------

# The checks and views of F6 run again on the ECO's netlists, patched RTL
# and routed layout. The ECO keeps F6's floorplan and scan chains, which its
# stage does not copy, so those two are read from F6's layout.
ECO_CHECK_SETTINGS = SYNTH_DIR=$(ECO_SYNTH) SYNTH_DESIGN=$(ECO_DESIGN) EQUIV_PREFIX=eco- \
  CHECKS_DIR=$(ECO_DIR)/checks CHECK_LAYOUT=$(ECO_LAYOUT) \
  CHECK_FLOORPLAN=$(LAYOUT_RESULTS)/2_floorplan.odb CHECK_CHAINS=$(LAYOUT_RESULTS)/scan_chains.tsv
ECO_HANDOFF_SETTINGS = SYNTH_DIR=$(ECO_SYNTH) SYNTH_DESIGN=$(ECO_DESIGN) EQUIV_PREFIX=eco- \
  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_LAYOUT=$(ECO_LAYOUT) \
  HANDOFF_RELEASE='release 1.1 (ECO on layout F6)' HANDOFF_TARGET=eco-handoff

# Each own check of F6 has its ECO twin, such as eco-check-slvt
ECO_CHECKS = $(addprefix eco-,$(SIGNOFF_SCRIPTS) equivalence-synth equivalence-layout $(TARGET_CHECKS))

.PHONY: eco-checks $(ECO_CHECKS) eco-handoff eco-handoff-check

$(ECO_CHECKS): eco-layout
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_CHECK_SETTINGS)

# Every check runs, and the target fails if any of them failed
eco-checks: eco-layout
	@failed=""; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory eco-$$target || failed="$$failed eco-$$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAILED:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"

# The ECO's layout with its new cells marked, drawn from the GDS
ECO_PYTHON = $(or $(PYTHON_EXE),python3)
.PHONY: eco-picture
eco-picture: runs/eco_layout.png
runs/eco_layout.png: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds scripts/eco_picture.py
	$(ECO_PYTHON) scripts/eco_picture.py $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.def $@ \
	  --cells 'u_frame_buffer/eco_.*' --width 960

eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_SETTINGS)

eco-handoff-check: eco-handoff
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_SETTINGS)

# What changes for the chip: the abstract must equal F6's, and the timing
# models' arcs that moved by 1 ps or more are listed per corner
ECO_VIEW_FILES = celestine_tre.lef $(foreach corner,SS TT FF,celestine_tre_$(corner).lib)
.PHONY: eco-view-diff
eco-view-diff: eco-layout $(addprefix $(HANDOFF_DIR)/,$(ECO_VIEW_FILES))
	$(MAKE) --no-print-directory $(addprefix $(ECO_DIR)/handoff/,$(ECO_VIEW_FILES)) $(ECO_HANDOFF_SETTINGS)
	cmp $(HANDOFF_DIR)/celestine_tre.lef $(ECO_DIR)/handoff/celestine_tre.lef \
	  && echo "eco-view-diff: the ECO's abstract equals F6's" > $(ECO_DIR)/view_diff.txt
	for corner in SS TT FF; do \
	  echo "$$corner:" >> $(ECO_DIR)/view_diff.txt; \
	  python3 scripts/compare_liberty.py $(HANDOFF_DIR)/celestine_tre_$$corner.lib \
	    $(ECO_DIR)/handoff/celestine_tre_$$corner.lib >> $(ECO_DIR)/view_diff.txt || exit 1; \
	done
	cat $(ECO_DIR)/view_diff.txt

# ----------------------------------------------------------------------------
# Released layout in the compact outline
# ----------------------------------------------------------------------------

# The patched copy's netlist is laid out in the outline of
# flow/compact/config.mk, in a build folder of its own. The settings of the
# base flow hold unless that file changes them.
COMPACT_DIR      = build/compact
COMPACT_LAYOUT   = $(COMPACT_DIR)/layout
COMPACT_RESULTS  = $(COMPACT_LAYOUT)/results/asap7/celestine_tre/base
COMPACT_CONFIG   = signoff/celestine_tre_compact.toml
COMPACT_SETTINGS = LAYOUT_WORK=$(COMPACT_LAYOUT) LAYOUT_NETLIST=$(ECO_SYNTH)/celestine_tre.v \
  LAYOUT_CONFIG=$(CURDIR)/flow/compact/config.mk LAYOUT_KEY_FILES=flow/config.mk
COMPACT_STAGES   = floorplan place cts grt route final

COMPACT_CHECK_SETTINGS = SYNTH_DIR=$(ECO_SYNTH) SYNTH_DESIGN=$(ECO_DESIGN) EQUIV_PREFIX=compact- \
  CHECKS_DIR=$(COMPACT_DIR)/checks CHECK_LAYOUT=$(COMPACT_LAYOUT) OUTLINE_UTILIZATION=72.6 \
  POWER_UP_SOURCE=$(ECO_SRC)
COMPACT_HANDOFF_SETTINGS = SYNTH_DIR=$(ECO_SYNTH) SYNTH_DESIGN=$(ECO_DESIGN) EQUIV_PREFIX=compact- \
  HANDOFF_DIR=$(COMPACT_DIR)/handoff HANDOFF_LAYOUT=$(COMPACT_LAYOUT) \
  HANDOFF_RELEASE='release 1.6 (layout K6)' HANDOFF_TARGET=compact-handoff \
  HANDOFF_DIE='298.08 x 149.04 um' HANDOFF_FLOW_CONFIG=flow/compact/config.mk

COMPACT_CHECKS = $(addprefix compact-,$(SIGNOFF_SCRIPTS) equivalence-synth equivalence-layout \
  $(TARGET_CHECKS) power-up-case)

.PHONY: compact $(addprefix compact-,$(COMPACT_STAGES)) compact-checks $(COMPACT_CHECKS) \
  compact-check-floorplan compact-early compact-handoff compact-handoff-check compact-picture compact-congestion \
  signoff-compact

compact: compact-final

$(addprefix compact-,$(COMPACT_STAGES)): eco-synth
	$(MAKE) --no-print-directory layout-$(patsubst compact-%,%,$@) $(COMPACT_SETTINGS)

$(COMPACT_CHECKS): compact-final
	$(MAKE) --no-print-directory $(patsubst compact-%,%,$@) $(COMPACT_CHECK_SETTINGS)

# Every check runs, and the target fails if any of them failed
compact-checks: compact-final
	@failed=""; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory compact-$$target || failed="$$failed compact-$$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-checks: FAILED:$$failed"; exit 1; fi; \
	echo "compact-checks: every check passed"

compact-check-floorplan: compact-place
	python3 scripts/check_floorplan.py --def $(COMPACT_LAYOUT)/3_place.def \
	  --chains $(COMPACT_RESULTS)/scan_chains.tsv --config flow/compact/config.mk

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT)/3_place.def --out build/signoff-compact-early

compact-handoff: compact-final
	$(MAKE) --no-print-directory handoff $(COMPACT_HANDOFF_SETTINGS)

compact-handoff-check: compact-handoff
	$(MAKE) --no-print-directory handoff-check $(COMPACT_HANDOFF_SETTINGS)

compact-picture: compact-final
	DEF=$(abspath $(COMPACT_LAYOUT))/final.def PNG=$(abspath runs/release_layout.png) WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# Global route congestion of the placed and clock-tree layout, drawn over
# the floorplan
compact-congestion: compact-cts
	rm -f runs/compact_congestion.png
	DEF=$(abspath $(COMPACT_LAYOUT))/4_cts.def PNG=$(abspath runs/compact_congestion.png) \
	  CSV=$(abspath $(COMPACT_DIR))/congestion.csv WIDTH=640 \
	  MAX_ROUTING_LAYER=M7 QT_QPA_PLATFORM=offscreen timeout 900 openroad -gui -no_init -threads 4 \
	  scripts/congestion_map.tcl
	test -s runs/compact_congestion.png

# The whole sign-off run of the released layout, then its own checks
signoff-compact: compact-final
	status=0; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Build machine
# ----------------------------------------------------------------------------

# Load latency in small and large pages, read before a long sign-off run
# (run record constraint_audit, section 9)
.PHONY: machine-probe
machine-probe:
	mkdir -p build/probe
	gcc -O2 -Wall -Wextra -o build/probe/memory_probe scripts/memory_probe.c
	build/probe/memory_probe

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh
