# ----------------------------------------------------------------------------
# bench.mk : top-level testbench runs in Verilator
# ----------------------------------------------------------------------------

BENCH_BUILD  := build/bench
BENCH_PERIOD := 9.43
BENCH_RUNS   := tests/bench/runs.txt
BENCH_TB     := tb/pcv_tb_pkg.sv tb/pcv_tb_reset.sv tb/pcv_tb_apb.sv tb/pcv_tb_source.sv \
                tb/pcv_tb_results.sv tb/pcv_tb_passthru.sv tb/pcv_tb.sv
BENCH_RTL    ?= $(sort $(wildcard rtl/*.sv))

# BENCH_LANES=2 builds the bench on a copy of the RTL whose default lane
# count is 2, since the testbench sets no parameter of the design. Give it a
# BENCH_BUILD of its own.
BENCH_LANES  ?= 4
ifneq ($(BENCH_LANES),4)
BENCH_RTL := $(patsubst rtl/%,$(BENCH_BUILD)/rtl/%,$(sort $(wildcard rtl/*.sv)))

$(BENCH_BUILD)/rtl/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	sed -e 's/^\(  parameter int LANES *= *\)4\b/\1$(BENCH_LANES)/' $< > $@
endif

BENCH_PDK    ?= $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref
BENCH_CELLS  := $(BENCH_PDK)/sky130_fd_sc_hd/verilog
BENCH_SRAMS  := $(BENCH_PDK)/sky130_sram_macros/verilog
BENCH_MACROS := $(addprefix $(BENCH_BUILD)/macros/,sky130_sram_1kbyte_1rw1r_32x256_8.v \
                  sky130_sram_2kbyte_1rw1r_32x512_8.v)
BENCH_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
                $(BENCH_MACROS)

.PHONY: bench-runs bench-pins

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

# ----------------------------------------------------------------------------
# Butterfly bound at the working bank pins
# ----------------------------------------------------------------------------

# The monitor is bound into pcv_top and names the macro instances, so it
# stays out of the run list. For a flat netlist give PINS_DESIGN the netlist,
# PINS_DEFINES=-DPCV_NETLIST and a PINS_BUILD of its own.
PINS_BUILD   ?= $(BENCH_BUILD)/pins
PINS_DESIGN  ?= $(BENCH_RTL)
PINS_DEFINES ?=
PINS_RUN     ?= +test=workload +seed=7

$(PINS_BUILD)/obj/pcv_tb: $(BENCH_TB) tb/pcv_tb_bank_pins.sv $(PINS_DESIGN) $(BENCH_MACROS)
	@mkdir -p $(PINS_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module pcv_tb \
	  -Mdir $(PINS_BUILD)/obj -o pcv_tb $(PINS_DEFINES) $(BENCH_MODELS) $(PINS_DESIGN) $(BENCH_TB) \
	  tb/pcv_tb_bank_pins.sv > $(PINS_BUILD)/verilator.log 2>&1 \
	  || { grep '%Error' $(PINS_BUILD)/verilator.log; exit 1; }

bench-pins: $(PINS_BUILD)/obj/pcv_tb
	$< $(PINS_RUN) +period_ns=$(BENCH_PERIOD) > $(PINS_BUILD)/run.log 2>&1 || true
	@grep -e '^bank pins' -e '^FIGURE butterfly' -e '^BENCH' $(PINS_BUILD)/run.log
	@grep -q '^BENCH PASS' $(PINS_BUILD)/run.log && ! grep -q 'BENCH FAIL' $(PINS_BUILD)/run.log
	@grep -q '^FIGURE butterfly_read_to_write 8$$' $(PINS_BUILD)/run.log

# ----------------------------------------------------------------------------
# Clock gate activity on the workload
# ----------------------------------------------------------------------------

# Counters bound into every clock gate and into the units' own enables print
# the cycles in which each enable is low.
ACTIVITY_BUILD ?= $(BENCH_BUILD)/activity
ACTIVITY_RUN   ?= +test=workload +seed=7

$(ACTIVITY_BUILD)/obj/pcv_tb: $(BENCH_TB) tb/pcv_tb_gate_activity.sv $(BENCH_RTL) $(BENCH_MACROS)
	@mkdir -p $(ACTIVITY_BUILD)
	verilator --binary --timing -j 8 -Wno-fatal --timescale 1ns/1ps --top-module pcv_tb \
	  -Mdir $(ACTIVITY_BUILD)/obj -o pcv_tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	  tb/pcv_tb_gate_activity.sv > $(ACTIVITY_BUILD)/verilator.log 2>&1 \
	  || { grep '%Error' $(ACTIVITY_BUILD)/verilator.log; exit 1; }

.PHONY: gate-activity
gate-activity: $(ACTIVITY_BUILD)/obj/pcv_tb
	$< $(ACTIVITY_RUN) +period_ns=$(BENCH_PERIOD) > $(ACTIVITY_BUILD)/run.log 2>&1 || true
	@grep -q '^BENCH PASS' $(ACTIVITY_BUILD)/run.log && ! grep -q 'BENCH FAIL' $(ACTIVITY_BUILD)/run.log
	@grep -c '^ACTIVITY' $(ACTIVITY_BUILD)/run.log
