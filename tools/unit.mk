# ----------------------------------------------------------------------------
# unit.mk : unit testbenches on the simulator
# ----------------------------------------------------------------------------

UNIT_DIR   ?= tests/unit
UNIT_OUT   ?= build/unit
UNIT_SEED  ?= 1
UNIT_TESTS := pcv_sync pcv_reset_sync pcv_clock_gate pcv_sram pcv_passthru pcv_regs

# The kit's cell model needs FUNCTIONAL, and its SRAM model has no timescale
UNIT_SIM := poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: unit $(addprefix unit-,$(UNIT_TESTS)) unit-pcv_regs-random

unit: $(addprefix unit-,$(UNIT_TESTS)) unit-pcv_regs-random

$(addprefix unit-,$(UNIT_TESTS)): unit-%:
	@mkdir -p $(UNIT_OUT)
	$(UNIT_SIM) -F $(UNIT_DIR)/tb_$*.f --top tb_$* --seed $(UNIT_SEED) > $(UNIT_OUT)/tb_$*.log 2>&1
	@grep '^TEST PASS' $(UNIT_OUT)/tb_$*.log

# Register interface again, every design flop and the twiddle SRAM from a random state
UNIT_RANDOM := --two-state=random:$(UNIT_SEED) $(addprefix --two-state-module ,\
               pcv_apb pcv_cdc_bridge pcv_core_regs pcv_sram_256x32 pcv_reset_sync pcv_sync)

unit-pcv_regs-random:
	@mkdir -p $(UNIT_OUT)
	$(UNIT_SIM) $(UNIT_RANDOM) -F $(UNIT_DIR)/tb_pcv_regs.f --top tb_pcv_regs --seed $(UNIT_SEED) > $(UNIT_OUT)/tb_pcv_regs_random.log 2>&1
	@grep '^TEST PASS' $(UNIT_OUT)/tb_pcv_regs_random.log

# ==============================================================================
# Butterfly lane and twiddle unit
# ==============================================================================

# Both testbenches read their files from the project root and print BENCH PASS
LANE_OUT     := $(UNIT_OUT)/lane
TABLE_MODEL  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
BFLY_FILES   := rtl/pcv_round.sv rtl/pcv_bfly.sv $(UNIT_DIR)/bfly_tb.sv
TWIDDLE_RTL  := rtl/pcv_sram_256x32.sv rtl/pcv_twiddle.sv $(UNIT_DIR)/twiddle_tb.sv
LANE_BUILD   := verilator --binary --timing -j 8 --timescale 1ns/1ps

.PHONY: unit-lane unit-bfly unit-twiddle unit-bfly-verilator unit-twiddle-verilator

unit: unit-lane
unit-lane: unit-bfly unit-twiddle unit-bfly-verilator unit-twiddle-verilator

unit-bfly:
	@mkdir -p $(LANE_OUT)
	$(UNIT_SIM) --top bfly_tb --seed $(UNIT_SEED) +seed=$(UNIT_SEED) $(BFLY_FILES) > $(LANE_OUT)/bfly_tb.log 2>&1
	@grep '^BENCH PASS' $(LANE_OUT)/bfly_tb.log

unit-twiddle:
	@mkdir -p $(LANE_OUT)
	$(UNIT_SIM) --top twiddle_tb --seed $(UNIT_SEED) +seed=$(UNIT_SEED) -v $(TABLE_MODEL) $(TWIDDLE_RTL) > $(LANE_OUT)/twiddle_tb.log 2>&1
	@grep '^BENCH PASS' $(LANE_OUT)/twiddle_tb.log

unit-bfly-verilator:
	@mkdir -p $(LANE_OUT)
	$(LANE_BUILD) --top-module bfly_tb --Mdir $(LANE_OUT)/bfly_tb $(BFLY_FILES) > $(LANE_OUT)/bfly_tb_build.log 2>&1
	$(LANE_OUT)/bfly_tb/Vbfly_tb +seed=$(UNIT_SEED) > $(LANE_OUT)/bfly_tb_verilator.log 2>&1
	@grep '^BENCH PASS' $(LANE_OUT)/bfly_tb_verilator.log

unit-twiddle-verilator:
	@mkdir -p $(LANE_OUT)
	$(LANE_BUILD) --top-module twiddle_tb --Mdir $(LANE_OUT)/twiddle_tb $(TABLE_MODEL) $(TWIDDLE_RTL) > $(LANE_OUT)/twiddle_tb_build.log 2>&1
	$(LANE_OUT)/twiddle_tb/Vtwiddle_tb +seed=$(UNIT_SEED) > $(LANE_OUT)/twiddle_tb_verilator.log 2>&1
	@grep '^BENCH PASS' $(LANE_OUT)/twiddle_tb_verilator.log
