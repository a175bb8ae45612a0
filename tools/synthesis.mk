# ============================================================================
# synthesis.mk    Synthesis of celestine_tre with gatesyn
# ============================================================================

SYNTH_DIR        := build/synth
SYNTH_DESIGN     ?= design.json
SYNTH_THREADS    ?= 4
SYNTH_EFFORT     ?= high
NUM_STREAMS      ?=
SYNTH_BLACKBOXES ?=

SYNTH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN) 2>/dev/null)

# The netlist is rebuilt when the content of its inputs changes, not their
# dates, so the stamp is rewritten only when a checksum moves.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(SYNTH_FILES)" || { echo "synthesis: no RTL files in $(SYNTH_DESIGN)"; exit 1; }
	@{ gatesyn --version; \
	   sha256sum $(SYNTH_DESIGN) tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(SYNTH_FILES); \
	   echo "NUM_STREAMS=$(NUM_STREAMS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BLACKBOXES=$(SYNTH_BLACKBOXES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/celestine_tre.v: $(SYNTH_DIR)/inputs.sha256
	@printf '%s\n' $(SYNTH_FILES) > $(SYNTH_DIR)/files.f
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  out=$(SYNTH_DIR) files=$(SYNTH_DIR)/files.f threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) \
	  num_streams=$(NUM_STREAMS) blackboxes=$(SYNTH_BLACKBOXES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.rpt

.PHONY: synth FORCE
synth: $(SYNTH_DIR)/celestine_tre.v

FORCE:
