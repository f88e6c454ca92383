# ----------------------------------------------------------------------------
# bench.mk : top-level testbench runs in Verilator
# ----------------------------------------------------------------------------

BENCH_BUILD  := build/bench
BENCH_PERIOD := 9.43
BENCH_RUNS   := tests/bench/runs.txt
BENCH_TB     := tb/pcv_tb_pkg.sv tb/pcv_tb_reset.sv tb/pcv_tb_apb.sv tb/pcv_tb_source.sv \
                tb/pcv_tb_results.sv tb/pcv_tb_passthru.sv tb/pcv_tb.sv
BENCH_RTL    ?= $(sort $(wildcard rtl/*.sv))
BENCH_PDK    ?= $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref
BENCH_CELLS  := $(BENCH_PDK)/sky130_fd_sc_hd/verilog
BENCH_SRAMS  := $(BENCH_PDK)/sky130_sram_macros/verilog
BENCH_MACROS := $(addprefix $(BENCH_BUILD)/macros/,sky130_sram_1kbyte_1rw1r_32x256_8.v \
                  sky130_sram_2kbyte_1rw1r_32x512_8.v)
BENCH_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
                $(BENCH_MACROS)

.PHONY: bench-runs

# The kit's SRAM models print every access unless VERBOSE is 0
$(BENCH_BUILD)/macros/%.v: $(BENCH_SRAMS)/%.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(BENCH_BUILD)/obj/pcv_tb: $(BENCH_TB) $(BENCH_RTL) $(BENCH_MACROS)
	verilator --binary --timing -j 8 -Wno-fatal --timescale 1ns/1ps --top-module pcv_tb \
	  -Mdir $(BENCH_BUILD)/obj -o pcv_tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_BUILD)/verilator.log 2>&1 || { grep '%Error' $(BENCH_BUILD)/verilator.log; exit 1; }

bench-runs: $(BENCH_BUILD)/obj/pcv_tb
	tests/bench/run_bench.sh $< $(BENCH_RUNS) $(BENCH_PERIOD) $(BENCH_BUILD)/logs
