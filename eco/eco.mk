# ------------------------------------------------------------------------------
# eco.mk : half-to-even rounding ECO on a patched copy
# ------------------------------------------------------------------------------

ECO_DIR    := build/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_PATCH  := eco/pcv_round_half_even.patch
ECO_BENCH_PATCH := eco/bench_half_even.patch
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco eco-src eco-vectors eco-lane eco-bench eco-xcheck eco-synth eco-synth-equiv eco-base-equiv eco-layout \
        eco-dry-run eco-finish eco-scan eco-equiv

eco: eco-lane eco-bench eco-layout eco-finish

# ==============================================================================
# Patched copy
# ==============================================================================

# The copy holds the project's sources with the patch applied, the expected
# records rounded half to even and the lane vectors of the ECO revision. The
# design file beside it names the copy's files from the project root.
# ECO_ROOT names the checkout whose RTL the base layout was built from, where
# that is not this one.
ECO_ROOT ?= .

eco-src:
	@mkdir -p $(ECO_SRC)
	rsync -a --delete --exclude /build --exclude /.git --exclude __pycache__ $(ECO_ROOT)/ $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_BENCH_PATCH)
	cd $(ECO_SRC) && python3 model/gen_cases.py --rounding half_even > /dev/null
	rsync -a --delete tests/cases/eco/bfly/ $(ECO_SRC)/tests/cases/bfly/
	jq --arg root $(ECO_SRC) -f eco/design.jq $(ECO_SRC)/design.json > $(ECO_DESIGN)

# The lane vectors regenerated and compared with the committed ones
eco-vectors:
	python3 eco/gen_round_vectors.py
	git diff --exit-code --stat tests/cases/eco

# ==============================================================================
# Testbenches on the copy
# ==============================================================================

ECO_VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal
ECO_LANE_OUT  := $(abspath $(ECO_DIR)/lane)

eco-lane: eco-src
	@mkdir -p $(ECO_LANE_OUT)
	cd $(ECO_SRC) && $(ECO_VERILATOR) --timescale 1ns/1ps --top-module bfly_tb --Mdir $(ECO_LANE_OUT) \
	    -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v rtl/pcv_clock_gate.sv rtl/pcv_round.sv rtl/pcv_bfly.sv \
	    tests/unit/bfly_tb.sv > $(ECO_LANE_OUT)/build.log 2>&1
	cd $(ECO_SRC) && $(ECO_LANE_OUT)/Vbfly_tb +verilator+quiet +seed=1 > $(ECO_LANE_OUT)/bfly_tb.log 2>&1
	@grep '^bfly_tb: .* checked' $(ECO_LANE_OUT)/bfly_tb.log
	@! grep -q 'BENCH FAIL' $(ECO_LANE_OUT)/bfly_tb.log && grep '^BENCH PASS' $(ECO_LANE_OUT)/bfly_tb.log
	$(MAKE) --no-print-directory -f tools/tools.mk -f tools/unit.mk unit-bfly-eco ECO_SRC=$(ECO_SRC) \
	    LANE_OUT=$(ECO_LANE_OUT)

# The top-level testbench as the sign-off command runs it: one Verilator build
# from the design file, with the kit's cell and SRAM models, then one run per
# plusargs entry from the copy's root with the first clock's period added last.
# The SRAM models are copied with their messages turned off.
ECO_BENCH_OUT := $(abspath $(ECO_DIR)/bench)
ECO_JSON       = jq -r $(1) $(abspath $(ECO_SRC))/design.json
ECO_CELLS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ECO_SRAMS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

eco-bench: eco-src
	@mkdir -p $(ECO_BENCH_OUT)/models
	for macro in $$($(call ECO_JSON,'.macros[]')); do \
	    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(ECO_SRAMS)/$$macro.v > $(ECO_BENCH_OUT)/models/$$macro.v; \
	done
	cd $(ECO_SRC) && $(ECO_VERILATOR) --timescale $$($(call ECO_JSON,'.bench.timescale // "1ns/1ps"')) \
	    --top-module $$($(call ECO_JSON,.bench.top)) --Mdir $(ECO_BENCH_OUT)/obj -DFUNCTIONAL -DUNIT_DELAY= \
	    $$($(call ECO_JSON,'(.inc + .bench.inc)[] | "-I" + .')) \
	    $(ECO_CELLS)/primitives.v -v $(ECO_CELLS)/sky130_fd_sc_hd.v $(ECO_BENCH_OUT)/models/*.v \
	    $$($(call ECO_JSON,'(.files + .bench.files)[]')) > $(ECO_BENCH_OUT)/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(ECO_BENCH_OUT)/build.log; exit 1; }
	cd $(ECO_SRC) && period=$$($(call ECO_JSON,'.clocks[0].period_ns')) && \
	$(call ECO_JSON,'.bench.plusargs[]') | while read -r plusargs; do \
	    log=$(ECO_BENCH_OUT)/$$(echo $$plusargs | tr -d '+' | tr ' =' ',_').log; \
	    timeout 600 $(ECO_BENCH_OUT)/obj/V$$($(call ECO_JSON,.bench.top)) +verilator+quiet $$plusargs +period_ns=$$period > $$log 2>&1; \
	    result=$$(grep -h '^BENCH' $$log | tail -1); \
	    printf '%-40s %s\n' "$$plusargs" "$${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || exit 1; \
	done

# The four-state run on the copy's RTL and testbench
eco-xcheck: eco-src
	$(MAKE) --no-print-directory bench-xcheck BENCH_BUILD=$(ECO_DIR)/bench_xcheck \
	    BENCH_RTL="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" BENCH_TB="$(addprefix $(ECO_SRC)/,$(BENCH_TB))"

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

ECO_SYNTH   := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_SYNTH_ENV = THREADS=$(THREADS) LANES=$(LANES) SDC=$(FUNC_SDC) CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
                SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)"

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_PATCH) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
	$(MAKE) --no-print-directory eco-src
	@mkdir -p $(ECO_SYNTH)
	env SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" $(ECO_SYNTH_ENV) \
	    $(SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area\|^worst' $(ECO_SYNTH)/results.rpt

# ==============================================================================
# Equivalence of the synthesized ECO revision
# ==============================================================================

eco-synth-equiv: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv NETLIST=$(ECO_NETLIST) EQUIV_NAME=eco_synth \
	    RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" LANES=$(LANES)

# The patched lane is proved equal to the base lane at every register and
# output outside the rounding path (the stage-4 component registers, whose
# bits 14 to 17 take new data, the rounding stage and its outputs), and every
# other RTL file of the copy, the rounding module too, must equal the base
# one. The proof is by induction over the lane's pipeline.
ECO_HALF_UP := $(ECO_DIR)/lane_equiv

eco-base-equiv: eco-src
	@rm -rf $(ECO_HALF_UP) && mkdir -p $(ECO_HALF_UP)/gold $(ECO_HALF_UP)/gate
	diff -rq --exclude=pcv_bfly.sv rtl $(ECO_SRC)/rtl
	cp rtl/pcv_clock_gate.sv rtl/pcv_round.sv rtl/pcv_bfly.sv $(ECO_HALF_UP)/gold/
	cp $(ECO_SRC)/rtl/pcv_clock_gate.sv $(ECO_SRC)/rtl/pcv_round.sv $(ECO_SRC)/rtl/pcv_bfly.sv $(ECO_HALF_UP)/gate/
	cd $(ECO_HALF_UP) && TMPDIR=/tmp yosys -q -l proof.log -s $(abspath eco/lane_equiv.ys) > /dev/null \
	    || { grep -m 5 'Unproven' proof.log; exit 1; }
	@grep 'are proven' $(ECO_HALF_UP)/proof.log

# ==============================================================================
# Layout
# ==============================================================================

# The router writes the base netlist, find_patch.py turns it into an edit
# list checked against the ECO revision, and the router applies the list.
# The dry run does the same on the placed database, without routing.
ROUTED_DB   ?= build/flow/antenna/pcv_top.odb
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_DRY     := $(ECO_DIR)/dry_run
ECO_DRY_DB  ?= $(PLACED)
ECO_FINAL   := $(ECO_DIR)/final
ECO_GDS     := $(ECO_FINAL)/$(TOP).gds

define eco_stage
	@mkdir -p $(2)
	env $(CORNER_ENV) BASE_DB=$(1) STAGE_DIR=$(2) ECO_STEP=netlist ECO_ROUTE=$(3) \
	    $(PNR) -log $(2)/netlist.log flow/eco.tcl > /dev/null
	python3 eco/find_patch.py --netlist $(2)/base.v --liberty $(CELL_LIB_SLOW) \
	    --reference $(ECO_NETLIST) --out $(2)/edits.txt > $(2)/find_patch.log
	@tail -1 $(2)/find_patch.log
	env $(CORNER_ENV) BASE_DB=$(1) STAGE_DIR=$(2) ECO_STEP=apply ECO_ROUTE=$(3) ECO_EDITS=$(2)/edits.txt \
	    $(PNR) -log $(2)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(2)/eco.log; exit 1; }
	@grep -v '^moved' $(2)/eco_cells.rpt
endef

# The router's own antenna check passes nets that the check with the
# platform's views fails, as on the base, so the ECO layout is checked that
# way too and such a net gets a repeater at its pin.
ECO_ANTENNA := $(ECO_DIR)/antenna

eco-layout: $(ECO_NETLIST) $(ROUTED_DB) $(VIEW_LIBS) $(VIEW_LEFS)
	$(call eco_stage,$(ROUTED_DB),$(ECO_LAYOUT),1)
	@mkdir -p $(ECO_ANTENNA)
	env TECH_LEF=$(CHECK_TECH_LEF) CELL_LEF=$(CHECK_CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" ROUTED_DEF=$(ECO_LAYOUT)/eco.def \
	    ANTENNA_REPORT=$(ECO_ANTENNA)/eco_antenna.rpt \
	    $(CHECKER) -log $(ECO_ANTENNA)/check.log flow/antenna_check.tcl > /dev/null
	if grep -q VIOLATED $(ECO_ANTENNA)/eco_antenna.rpt; then \
	    env $(CORNER_ENV) ROUTED_DB=$(ECO_LAYOUT)/eco.odb STAGE_DIR=$(ECO_ANTENNA) REPAIR_ROUNDS=0 \
	        ANTENNA_REPORT=$(ECO_ANTENNA)/eco_antenna.rpt SCAN_CHAINS=$(CTS_DIR)/scan_chains.txt \
	        $(PNR) -log $(ECO_ANTENNA)/antenna.log flow/antenna.tcl > /dev/null && \
	    cp $(ECO_ANTENNA)/$(TOP).odb $(ECO_LAYOUT)/eco.odb && \
	    cp $(ECO_ANTENNA)/$(TOP).def $(ECO_LAYOUT)/eco.def && \
	    cp $(ECO_ANTENNA)/$(TOP).v $(ECO_LAYOUT)/eco.v && \
	    env TECH_LEF=$(CHECK_TECH_LEF) CELL_LEF=$(CHECK_CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" \
	        ROUTED_DEF=$(ECO_LAYOUT)/eco.def ANTENNA_REPORT=$(ECO_ANTENNA)/eco_antenna_final.rpt \
	        $(CHECKER) -log $(ECO_ANTENNA)/check_final.log flow/antenna_check.tcl > /dev/null; \
	fi
	@grep -h 'Found .* net violations' $(ECO_ANTENNA)/*.log

eco-dry-run: $(ECO_NETLIST) $(ECO_DRY_DB) $(VIEW_LIBS) $(VIEW_LEFS)
	$(call eco_stage,$(ECO_DRY_DB),$(ECO_DRY),0)

# GDS of the ECO revision, merged as the base revision's
eco-finish: $(ECO_GDS)

$(ECO_GDS): $(ECO_LAYOUT)/eco.def flow/gds_merge.py
	@mkdir -p $(ECO_FINAL)
	python3 flow/gds_merge.py --def $(ECO_LAYOUT)/eco.def --tech $(KLAYOUT_TECH) --top $(TOP) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(VIEW_LEFS)) \
	    --gds $(CELL_GDS) $(addprefix --gds ,$(SRAM_GDS)) --output $@ > $(ECO_FINAL)/gds.log 2>&1 \
	    || { tail -20 $(ECO_FINAL)/gds.log; exit 1; }
	cp $(ECO_LAYOUT)/eco.v $(ECO_FINAL)/$(TOP).v
	@tail -1 $(ECO_FINAL)/gds.log

# ==============================================================================
# Checks of the ECO layout
# ==============================================================================

# Every scan chain traced and shifted through the ECO layout
eco-scan: $(ECO_LAYOUT)/eco.def
	python3 scripts/scan_shift.py --def $(ECO_LAYOUT)/eco.def --out $(ECO_DIR)/scan

# The routed ECO netlist proved equal to the patched RTL
eco-equiv: $(ECO_LAYOUT)/eco.v
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv NETLIST=$(ECO_LAYOUT)/eco.v EQUIV_NAME=eco \
	    RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" LANES=$(LANES)
