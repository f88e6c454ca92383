# ------------------------------------------------------------------------------
# ci.mk : continuous integration and verification targets
# ------------------------------------------------------------------------------

CI_DIR := build/ci

.PHONY: ci ci-function ci-gates ci-flow ci-equiv ci-early ci-floorplan ci-scan model unit

# ==============================================================================
# CI: function checks, the flow as far as it goes, equivalence, own checks
# ==============================================================================

ci: ci-function ci-gates ci-flow ci-equiv ci-early ci-floorplan ci-scan
	@echo "CI PASS"

# Testbench, coverage and mutants on the RTL, by the sign-off command
ci-function:
	signoff run signoff/pcv_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# Clock gates and their enable activity on the workload against the table
ci-gates: $(NETLIST)
	$(MAKE) --no-print-directory gate-count

# Flow at full size through detailed routing; negative slack, overflow and
# router violations must stand in signoff/pending
ci-flow: $(LAID_OUT)
	python3 scripts/check_flow.py --summary $(ROUTE_DIR)/summary.rpt --pending signoff/pending \
	    --require "setup WNS" "global route overflow" "router violations"
	python3 scripts/check_flow.py --summary $(ANTENNA_DIR)/summary.rpt --pending signoff/pending \
	    --require "setup WNS" "hold WNS" "router violations" "slew and load misses"

# The synthesized and the routed netlists against the RTL
ci-equiv: $(LAID_OUT)
	$(MAKE) -f tools/tools.mk -f tools/equiv.mk equiv NETLIST=$(NETLIST)
	$(MAKE) -f tools/tools.mk -f tools/equiv.mk equiv-placed PLACED_DB=$(ANTENNA_DIR)/$(TOP).odb \
	    PLACED_NETLIST=build/equiv/routed/$(TOP).v

# Constraints and taps of the placed level in every mode and corner
ci-early: $(PLACED)
	signoff run signoff/pcv_top.toml --early $(PLACE_DIR)/placed.def --out $(CI_DIR)/early

# Floorplan, pins, layers and chains of the routed layout
ci-floorplan: $(LAID_OUT)
	$(MAKE) check_floorplan CHECK_DEF=$(LAID_OUT)

# Every chain of the routed netlist flushed in shift mode
ci-scan: $(LAID_OUT)
	python3 scripts/scan_shift.py --def $(LAID_OUT)

# ==============================================================================
# Model and unit benches
# ==============================================================================

# The model against float, then the vectors regenerated and compared
model:
	python3 model/check_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat tests/cases

unit:
	$(MAKE) -f tools/tools.mk -f tools/unit.mk unit

# ==============================================================================
# Sign-off: the level to GDS, the sign-off command and the own scripts
# ==============================================================================

.PHONY: signoff

# Both revisions: the base level and then the ECO revision on its routed
# database, each with its whole sign-off run recorded, the own scripts and the
# four-state run of its RTL.
signoff: finish views
	status=0; \
	signoff run signoff/pcv_top.toml -j $(THREADS) --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory bench-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-synth eco-layout eco-finish || status=1; \
	signoff run signoff/pcv_top.toml -D variant=eco -j $(THREADS) --record --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory eco-scan eco-equiv eco-xcheck || status=1; \
	exit $$status

# The own scripts on the laid-out level: floorplan, pins, layers and chains,
# the scan shift, clock latency and skew with the SRAM clock pins, the
# butterfly bound at the bank pins of the final netlist, and its equivalence
LAYOUT_REPORTS := build/flow/reports

.PHONY: layout-checks
layout-checks: $(LAID_OUT) $(FINAL_NET)
	@mkdir -p $(LAYOUT_REPORTS)
	$(MAKE) --no-print-directory check_floorplan CHECK_DEF=$(LAID_OUT) > $(LAYOUT_REPORTS)/floorplan.rpt
	python3 scripts/scan_shift.py --def $(LAID_OUT) > $(LAYOUT_REPORTS)/scan_shift.rpt
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
	    SRAM_LIBS="$(VIEW_LIBS)" RCX_RULES=$(RCX_RULES) FUNC_SDC=$(FUNC_SDC) \
	    ROUTED_DB=$(ANTENNA_DIR)/$(TOP).odb REPORT_DIR=$(LAYOUT_REPORTS) EXTRACT_ARGS="$(EXTRACT_ARGS)" \
	    $(PNR) -log $(LAYOUT_REPORTS)/clock_report.log scripts/clock_report.tcl > /dev/null
	$(MAKE) --no-print-directory clock-latency
	$(MAKE) --no-print-directory bench-pins PINS_DESIGN=$(FINAL_NET) PINS_DEFINES=-DPCV_NETLIST \
	    PINS_BUILD=build/bench/pins_final > $(LAYOUT_REPORTS)/butterfly_bound.rpt
	$(MAKE) -f tools/tools.mk -f tools/equiv.mk equiv-placed PLACED_DB=$(ANTENNA_DIR)/$(TOP).odb \
	    PLACED_NETLIST=build/equiv/routed/$(TOP).v > $(LAYOUT_REPORTS)/equiv.rpt

# Clock arrival at every sink of the laid-out level at ss, tt and ff, each in
# a session of its own with its corner's library and extraction rules
.PHONY: clock-latency
clock-latency: $(LAID_OUT)
	@mkdir -p $(LAYOUT_REPORTS)
	for corner in slow typical fast; do \
	    env $(ARRIVAL_ENV) DB=$(ANTENNA_DIR)/$(TOP).odb OUT=$(LAYOUT_REPORTS)/clock_arrivals_$$corner.rpt \
	        CELL_LIB=$$(case $$corner in slow) echo $(CELL_LIB_SLOW);; typical) echo $(CELL_LIB_TYPICAL);; fast) echo $(CELL_LIB_FAST);; esac) \
	        RCX_RULES=$$(case $$corner in slow) echo $(RCX_RULES);; typical) echo $(RCX_RULES_TYPICAL);; fast) echo $(RCX_RULES_FAST);; esac) \
	        $(call PNR_WITH,4) -log $(LAYOUT_REPORTS)/clock_arrivals_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	    echo "$$corner:"; sed -n '/^clock /p;/^all sinks/p' $(LAYOUT_REPORTS)/clock_arrivals_$$corner.rpt; \
	done
