# ============================================================================
# equivalence.mk    Equivalence of the netlists with the RTL
# ============================================================================

EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 900
EQUIV_CASE     = tests/cases/equivalence_bad

# The RTL of the synthesized design and its stages as hints. A prefix keeps
# the work folders of another design, such as the ECO, apart from F6's.
EQUIV_DESIGN   = $(SYNTH_DESIGN)
EQUIV_HINTS    = $(SYNTH_DIR)/stages
EQUIV_PREFIX  ?=

export EQUIV_THREADS EQUIV_WALL_S EQUIV_DESIGN EQUIV_HINTS

.PHONY: equivalence equivalence-synth equivalence-layout equivalence-case

equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(SYNTH_DIR)/celestine_tre.v
	tools/equivalence.sh $(EQUIV_PREFIX)synth $<

# The scan outputs exist only in the layout, and scan_en is held at 0
equivalence-layout: $(VIEWS_DIR)/celestine_tre.v
	@echo "equivalence-layout: stage $$(head -1 $(VIEWS_DIR)/stage.txt) of $(CHECK_LAYOUT)"
	tools/equivalence.sh $(EQUIV_PREFIX)layout $< scan_out

# One gate of the synthesized netlist changes its function, which must be
# found as a difference (exit 1) and not as a refusal or no answer.
equivalence-case: $(SYNTH_DIR)/celestine_tre.v
	@mkdir -p $(CHECKS_DIR)/equivalence_bad
	python3 $(EQUIV_CASE)/change_gate.py $< $(CHECKS_DIR)/equivalence_bad/celestine_tre.v
	@tools/equivalence.sh case $(CHECKS_DIR)/equivalence_bad/celestine_tre.v; status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence-case: failed as expected"; \
	else echo "equivalence-case: exit $$status, a difference (1) was expected"; exit 1; fi
