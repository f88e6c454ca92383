# ----------------------------------------------------------------------------
# unit.mk : unit testbenches on the simulator
# ----------------------------------------------------------------------------

UNIT_DIR   ?= tests/unit
UNIT_OUT   ?= build/unit
UNIT_SEED  ?= 1
UNIT_TESTS := pcv_sync pcv_reset_sync pcv_clock_gate pcv_sram pcv_passthru pcv_regs

# The kit's cell model needs FUNCTIONAL, and its SRAM model has no timescale
UNIT_SIM := poppy sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=

# Clock gates: the wrapper and the kit's model of its cell
UNIT_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_MODELS := $(UNIT_CELLS)/primitives.v -v $(UNIT_CELLS)/sky130_fd_sc_hd.v rtl/pcv_clock_gate.sv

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
BFLY_FILES   := $(GATE_MODELS) rtl/pcv_round.sv rtl/pcv_bfly.sv $(UNIT_DIR)/bfly_tb.sv
TWIDDLE_RTL  := $(GATE_MODELS) rtl/pcv_sram_256x32.sv rtl/pcv_twiddle.sv $(UNIT_DIR)/twiddle_tb.sv
LANE_BUILD   := verilator --binary --timing -j 8 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: unit-lane unit-bfly unit-twiddle unit-bfly-verilator unit-twiddle-verilator unit-bfly-eco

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

# The ECO revision's lane testbench and vectors on the patched copy that
# make eco-src writes, run from the copy's root
ECO_SRC ?= build/eco/src

unit-bfly-eco:
	@test -f $(ECO_SRC)/tests/unit/bfly_tb.sv || { echo "unit-bfly-eco: no patched copy in $(ECO_SRC)"; exit 1; }
	@mkdir -p $(LANE_OUT)
	cd $(ECO_SRC) && $(UNIT_SIM) --top bfly_tb --seed $(UNIT_SEED) +seed=$(UNIT_SEED) $(BFLY_FILES) \
	    > $(abspath $(LANE_OUT))/bfly_tb_eco.log 2>&1
	@grep '^bfly_tb: .* checked' $(LANE_OUT)/bfly_tb_eco.log
	@grep '^BENCH PASS' $(LANE_OUT)/bfly_tb_eco.log

unit-twiddle-verilator:
	@mkdir -p $(LANE_OUT)
	$(LANE_BUILD) --top-module twiddle_tb --Mdir $(LANE_OUT)/twiddle_tb $(TABLE_MODEL) $(TWIDDLE_RTL) > $(LANE_OUT)/twiddle_tb_build.log 2>&1
	$(LANE_OUT)/twiddle_tb/Vtwiddle_tb +seed=$(UNIT_SEED) > $(LANE_OUT)/twiddle_tb_verilator.log 2>&1
	@grep '^BENCH PASS' $(LANE_OUT)/twiddle_tb_verilator.log

# ==============================================================================
# Capture writer and reference builder
# ==============================================================================

# Both testbenches read their vectors relative to the project root
BUILDER_ROOT    := $(abspath $(UNIT_DIR)/../..)
BUILDER_OUT     := $(BUILDER_ROOT)/build/unit/builder
BUILDER_BENCHES := capture refgen
BUILDER_BUILD   := verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: unit-builder $(addprefix unit-,$(BUILDER_BENCHES)) $(addsuffix -verilator,$(addprefix unit-,$(BUILDER_BENCHES)))

unit: unit-builder
unit-builder: $(addprefix unit-,$(BUILDER_BENCHES)) $(addsuffix -verilator,$(addprefix unit-,$(BUILDER_BENCHES)))

$(addprefix unit-,$(BUILDER_BENCHES)): unit-%:
	@mkdir -p $(BUILDER_OUT)
	cd $(BUILDER_ROOT) && $(UNIT_SIM) -f tests/unit/$*.f --top $*_tb --seed $(UNIT_SEED) +seed=$(UNIT_SEED) > $(BUILDER_OUT)/$*_tb.log 2>&1
	@grep '^BENCH PASS' $(BUILDER_OUT)/$*_tb.log

$(addsuffix -verilator,$(addprefix unit-,$(BUILDER_BENCHES))): unit-%-verilator:
	@mkdir -p $(BUILDER_OUT)
	cd $(BUILDER_ROOT) && $(BUILDER_BUILD) --top-module $*_tb --Mdir $(BUILDER_OUT)/$*_tb -f tests/unit/$*.f > $(BUILDER_OUT)/$*_tb_build.log 2>&1
	cd $(BUILDER_ROOT) && $(BUILDER_OUT)/$*_tb/V$*_tb +seed=$(UNIT_SEED) > $(BUILDER_OUT)/$*_tb_verilator.log 2>&1
	@grep '^BENCH PASS' $(BUILDER_OUT)/$*_tb_verilator.log

# Transform engine, both cases at both lane counts; the bench reads its
# vectors from the project root
TRANSFORM_RUNS := basic-4 basic-2 stream-4 stream-2
UNIT_ROOT      := $(abspath $(UNIT_DIR)/../..)

.PHONY: unit-transform $(addprefix unit-transform-,$(TRANSFORM_RUNS))

unit: unit-transform

unit-transform: $(addprefix unit-transform-,$(TRANSFORM_RUNS))

$(addprefix unit-transform-,$(TRANSFORM_RUNS)): unit-transform-%:
	@mkdir -p $(UNIT_OUT)
	cd $(UNIT_ROOT) && $(UNIT_SIM) -F $(UNIT_DIR)/transform_tb.f --top transform_tb \
	  -G LANES=$(lastword $(subst -, ,$*)) --seed $(UNIT_SEED) +case=$(firstword $(subst -, ,$*)) \
	  > $(abspath $(UNIT_OUT))/transform_$*.log 2>&1
	@grep '^BENCH PASS' $(UNIT_OUT)/transform_$*.log

# ==============================================================================
# Measurement unit
# ==============================================================================

# The testbench reads tests/cases/measure from the project root and prints
# BENCH PASS. The trial synthesis has no port constraints, so it reports
# register-to-register paths only. Run it with MEASURE_PERIOD=7.5 to check
# the stage balance.
MEASURE_OUT    := build/measure
MEASURE_RTL    := rtl/pcv_measure_log_table.sv rtl/pcv_measure_log.sv rtl/pcv_measure_decibel.sv \
                  rtl/pcv_measure_divider.sv rtl/pcv_measure_power.sv rtl/pcv_measure_reduce.sv \
                  rtl/pcv_measure_walk.sv rtl/pcv_measure_fifo.sv rtl/pcv_measure.sv rtl/pcv_clock_gate.sv
MEASURE_FILES  := $(GATE_MODELS) $(MEASURE_RTL) $(UNIT_DIR)/measure_tb.sv
MEASURE_BUILD  := verilator --binary --timing --assert -j 8 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=
MEASURE_PERIOD ?= 9.43

.PHONY: unit-measure unit-measure-verilator synth-measure

unit: unit-measure unit-measure-verilator

unit-measure:
	@mkdir -p $(MEASURE_OUT)
	$(UNIT_SIM) --top measure_tb --seed $(UNIT_SEED) +seed=$(UNIT_SEED) $(MEASURE_FILES) > $(MEASURE_OUT)/measure_tb.log 2>&1
	@grep '^BENCH PASS' $(MEASURE_OUT)/measure_tb.log

unit-measure-verilator:
	@mkdir -p $(MEASURE_OUT)
	$(MEASURE_BUILD) --top-module measure_tb --Mdir $(MEASURE_OUT)/measure_tb $(MEASURE_FILES) > $(MEASURE_OUT)/measure_tb_build.log 2>&1
	$(MEASURE_OUT)/measure_tb/Vmeasure_tb +seed=$(UNIT_SEED) > $(MEASURE_OUT)/measure_tb_verilator.log 2>&1
	@grep '^BENCH PASS' $(MEASURE_OUT)/measure_tb_verilator.log

synth-measure:
	@mkdir -p $(MEASURE_OUT)
	gatesyn -e "read_liberty $(CELL_LIB_SLOW)" \
	    "read_lef -tech $(TECH_LEF)" \
	    "read_lef -library $(CELL_LEF)" \
	    "set_thread_count $(THREADS)" \
	    "read_rtl -top pcv_measure {$(MEASURE_RTL)}" \
	    "set_keep_hierarchy -all -across" \
	    "synthesize -period $(MEASURE_PERIOD)" \
	    "report_cell_usage" \
	    "report_estimate -path_count 4" \
	    "write_netlist $(MEASURE_OUT)/pcv_measure_$(MEASURE_PERIOD).v" \
	    > $(MEASURE_OUT)/synth_$(MEASURE_PERIOD).log 2>&1
	@grep 'FLOW-040' $(MEASURE_OUT)/synth_$(MEASURE_PERIOD).log
