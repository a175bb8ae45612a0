# ============================================================================
# handoff.mk    Hand-off views of the routed layout through laypnr
# ============================================================================

# Kept apart from layout.mk, whose content keys the clock tree and later
# stages, so that a change here redoes no layout stage.

HANDOFF_DIR     ?= build/handoff
HANDOFF_LAYOUT  ?= $(LAYOUT_WORK)
HANDOFF_RESULTS  = $(HANDOFF_LAYOUT)/results/asap7/celestine_tre/base
HANDOFF_RELEASE ?= release 1.0 (layout F6)
HANDOFF_TARGET  ?= handoff
HANDOFF_DIE     ?= 311.04 x 155.52 um
HANDOFF_THREADS ?= $(LAYOUT_THREADS)
HANDOFF_TCL      = $(CURDIR)/flow/handoff_views.tcl
HANDOFF_ENV      = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_DIR=$(abspath $(HANDOFF_DIR)) \
  LAYOUT_ODB=$(abspath $(HANDOFF_RESULTS))/6_final.odb LAYOUT_SPEF=$(abspath $(HANDOFF_RESULTS))/6_final.spef \
  FUNC_SDC=$(CURDIR)/constraints/func.sdc
HANDOFF_CORNERS  = SS TT FF

# The crossings and the unread inputs stand in the configuration part that
# F6 and the ECO share
HANDOFF_CONFIG  ?= signoff/celestine_tre.common.toml

# The abstract and the netlist come from one session
$(HANDOFF_DIR)/celestine_tre.v: $(HANDOFF_DIR)/celestine_tre.lef
$(HANDOFF_DIR)/celestine_tre.lef: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_TCL)
	mkdir -p $(@D)
	$(HANDOFF_ENV) VIEW=physical $(PNR) -exit -threads $(HANDOFF_THREADS) $(HANDOFF_TCL)

# One session for each corner's timing model
$(HANDOFF_DIR)/celestine_tre_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_TCL) constraints/func.sdc
	mkdir -p $(@D)
	$(HANDOFF_ENV) VIEW=$* $(PNR) -exit -threads $(HANDOFF_THREADS) $(HANDOFF_TCL)

$(HANDOFF_DIR)/celestine_tre.spef: $(HANDOFF_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.spef $@

# ----------------------------------------------------------------------------
# Routed database and crossing list
# ----------------------------------------------------------------------------

HANDOFF_ADDED = $(addprefix $(HANDOFF_DIR)/,celestine_tre.odb celestine_tre.def crossings.rst README.txt)

handoff: $(HANDOFF_ADDED)

$(HANDOFF_DIR)/celestine_tre.odb: $(HANDOFF_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/celestine_tre.def: $(HANDOFF_LAYOUT)/final.def
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/crossings.rst: scripts/crossing_list.py $(HANDOFF_CONFIG) constraints/func.sdc \
    constraints/shift.sdc $(HANDOFF_DIR)/celestine_tre.v
	python3 scripts/crossing_list.py --config $(HANDOFF_CONFIG) \
	  --sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc \
	  --netlist $(HANDOFF_DIR)/celestine_tre.v -o $@

# One line for each view
$(HANDOFF_DIR)/README.txt: tools/handoff.mk
	@mkdir -p $(@D)
	@{ echo "Celestine-TRE hand-off views of $(HANDOFF_RELEASE), written by make $(HANDOFF_TARGET)"; \
	  echo "from the routed layout. make $(HANDOFF_TARGET)-check reads each view back with a tool"; \
	  echo "that uses it."; \
	  echo; \
	  echo "celestine_tre.odb      routed database of the final layout"; \
	  echo "celestine_tre.def      routed layout in DEF"; \
	  echo "celestine_tre.gds      merged layout, top cell celestine_tre, die $(HANDOFF_DIE)"; \
	  echo "celestine_tre.lef      abstract with pins, obstructions and the VDD and VSS straps on M9"; \
	  echo "celestine_tre.v        routed netlist, flat, without taps, fill and decaps"; \
	  echo "celestine_tre.spef     parasitics of the routed layout, one extraction for every corner"; \
	  echo "celestine_tre_SS.lib   timing model at SS, 0.63 V and 100 C (estimate through SRAM pins)"; \
	  echo "celestine_tre_TT.lib   timing model at TT, 0.70 V and 25 C (estimate through SRAM pins)"; \
	  echo "celestine_tre_FF.lib   timing model at FF, 0.77 V and 0 C (estimate through SRAM pins)"; \
	  echo "func.sdc               functional mode constraints, with the crossing bounds"; \
	  echo "shift.sdc              scan shift mode constraints"; \
	  echo "crossings.rst          crossing list, generated from the sign-off configuration and the constraints"; \
	  echo "README.txt             this list"; \
	  echo; \
	  echo "The SRAM macros have typical-only timing views. Every figure that rests on"; \
	  echo "them is an estimate, which includes each timing model arc whose path in the"; \
	  echo "block passes an SRAM pin, at every corner."; \
	  echo; \
	  echo "The timing models are written from the functional constraints without the"; \
	  echo "exceptions that end on a pin. The reset inputs therefore carry setup and hold"; \
	  echo "checks against each clock that they reach, where the block's constraints"; \
	  echo "bound them by a maximum delay and exempt them from hold."; \
	} > $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view is read by a tool that uses it: the GDS by KLayout, the abstract
# and the timing models in a top timing session, and the netlist by the
# equivalence check against the RTL. Every reader runs even when one before
# it fails. READBACK_DIR can point at another copy of the views.
READBACK_DIR     ?= $(HANDOFF_DIR)
READBACK_WORK    ?= $(READBACK_DIR)-check
READBACK_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_FLOW_CONFIG ?= flow/config.mk
READBACK_DIE      = $(shell sed -n 's/^export DIE_AREA *= *//p' $(HANDOFF_FLOW_CONFIG))
READBACK_READERS  = handoff-check-copies handoff-check-gds handoff-check-views handoff-check-netlist
HANDOFF_EQUIV_NAME ?= $(EQUIV_PREFIX)handoff
HANDOFF_CASE      = tests/cases/handoff_bad

.PHONY: handoff-check handoff-check-case $(READBACK_READERS)

handoff-check: handoff
	@mkdir -p $(READBACK_WORK)
	@failed=""; \
	for reader in $(READBACK_READERS); do \
	  $(MAKE) --no-print-directory $$reader READBACK_DIR=$(READBACK_DIR) || failed="$$failed $$reader"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAILED:$$failed"; exit 1; fi; \
	echo "handoff-check: every view read back"

# The copied views must be those of the routed layout
handoff-check-copies:
	@status=0; \
	for pair in celestine_tre.odb:$(HANDOFF_RESULTS)/6_final.odb celestine_tre.def:$(HANDOFF_LAYOUT)/final.def \
	    celestine_tre.gds:$(HANDOFF_LAYOUT)/final.gds celestine_tre.spef:$(HANDOFF_RESULTS)/6_final.spef \
	    func.sdc:constraints/func.sdc shift.sdc:constraints/shift.sdc; do \
	  view=$(READBACK_DIR)/$${pair%%:*}; source=$${pair#*:}; \
	  if [ ! -f $$view ]; then echo "copies: FAIL, $$view is missing"; status=1; \
	  elif cmp -s $$view $$source; then echo "copies: $$view equals $$source"; \
	  else echo "copies: FAIL, $$view differs from $$source"; status=1; fi; \
	done; \
	for view in celestine_tre.lef celestine_tre.v $(foreach corner,$(HANDOFF_CORNERS),celestine_tre_$(corner).lib); do \
	  if [ $(READBACK_DIR)/$$view -nt $(HANDOFF_RESULTS)/6_final.odb ]; then echo "copies: $(READBACK_DIR)/$$view is newer than the database"; \
	  else echo "copies: FAIL, $(READBACK_DIR)/$$view is missing or older than the database"; status=1; fi; \
	done; \
	exit $$status

handoff-check-gds:
	@mkdir -p $(READBACK_WORK)
	@$(READBACK_PYTHON) scripts/readback_gds.py $(READBACK_DIR)/celestine_tre.gds --top celestine_tre \
	  --die $(READBACK_DIE) --lef $(READBACK_DIR)/celestine_tre.lef \
	  --layer-names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(READBACK_WORK)/gds.log 2>&1; \
	status=$$?; grep -v '^gds:   ' $(READBACK_WORK)/gds.log; exit $$status

# One top session for each corner's timing model, each with the abstract
handoff-check-views:
	@mkdir -p $(READBACK_WORK)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_DIR=$(abspath $(READBACK_DIR)) CORNER=$$corner DIE="$(READBACK_DIE)" \
	    FUNC_SDC=$(CURDIR)/constraints/func.sdc CONFIG=$(CURDIR)/$(HANDOFF_CONFIG) \
	    WORK_DIR=$(abspath $(READBACK_WORK)) \
	    openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/readback_views.tcl \
	    > $(READBACK_WORK)/views_$$corner.log 2>&1 || status=1; \
	  grep -h '^readback\|^Error\|^\[ERROR' $(READBACK_WORK)/views_$$corner.log; \
	  grep -q "^readback $$corner: PASS" $(READBACK_WORK)/views_$$corner.log || status=1; \
	done; \
	exit $$status

# eqcheck works in build/eqcheck/NAME, and NAME may lead out of it. The
# synthesis stages guide the proof: without them eqcheck gave no answer on
# this netlist within its 900 s budget.
handoff-check-netlist: $(SYNTH_DIR)/celestine_tre.v
	@tools/equivalence.sh $(HANDOFF_EQUIV_NAME) $(READBACK_DIR)/celestine_tre.v scan_out

# A truncated GDS and an abstract of the wrong size must fail their readers
# with exactly the messages listed beside the case.
handoff-check-case:
	@rm -rf $(READBACK_WORK)/bad && mkdir -p $(READBACK_WORK)/bad
	python3 $(HANDOFF_CASE)/make_bad_views.py $(READBACK_DIR) $(READBACK_WORK)/bad/views
	@if $(MAKE) --no-print-directory handoff-check-gds handoff-check-views --keep-going \
	    READBACK_DIR=$(READBACK_WORK)/bad/views READBACK_WORK=$(READBACK_WORK)/bad/work \
	    > $(READBACK_WORK)/bad/readback.log 2>&1; then \
	  echo "handoff-check-case: the bad views were read back without a failure"; exit 1; fi
	@grep -h 'FAIL' $(READBACK_WORK)/bad/readback.log | sed 's|$(READBACK_WORK)/bad/views/||g' \
	  | tee $(READBACK_WORK)/bad/failures.txt
	@grep -v '^#' $(HANDOFF_CASE)/expected.txt | diff - $(READBACK_WORK)/bad/failures.txt \
	  || { echo "handoff-check-case: failures differ from $(HANDOFF_CASE)/expected.txt"; exit 1; }
	@echo "handoff-check-case: failed as expected"
