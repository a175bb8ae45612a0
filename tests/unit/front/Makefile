# ============================================================================
# Makefile    Lint and unit test of the front end
# ============================================================================

ROOT  := ../../..
BUILD := $(ROOT)/build/rtl_front
RTL   := $(addprefix $(ROOT)/rtl/,tre_desc_intake.sv tre_desc_store.sv tre_scheduler.sv tre_gap_control.sv)
LIBS  := $(ROOT)/rtl/tre_clock_gate.sv $(ROOT)/rtl/tre_sram_256x64.sv \
         $(ROOT)/tb/macros/fakeram_256x64.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv

.PHONY: lint sim

lint:
	for top in tre_desc_intake tre_desc_store tre_scheduler tre_gap_control; do \
	  verilator --lint-only -Wall --top-module $$top $(RTL) $(LIBS) || exit 1; \
	done

sim:
	verilator --binary --timing -j 3 -Wno-fatal --top-module tb_front \
	  --Mdir $(BUILD)/obj_tb_front tb_front.sv $(RTL) $(LIBS)
	$(BUILD)/obj_tb_front/Vtb_front +verilator+error+limit+1000
