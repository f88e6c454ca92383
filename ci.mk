# ------------------------------------------------------------------------------
# ci.mk : continuous integration and verification targets
# ------------------------------------------------------------------------------

CI_DIR := build/ci

.PHONY: ci ci-function ci-flow ci-equiv ci-early ci-floorplan ci-scan model unit

# ==============================================================================
# CI: function checks, the flow as far as it goes, equivalence, own checks
# ==============================================================================

ci: ci-function ci-flow ci-equiv ci-early ci-floorplan ci-scan
	@echo "CI PASS"

# Testbench, coverage and mutants on the RTL, by the sign-off command
ci-function:
	signoff run signoff/pcv_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# Flow at full size; negative slack or overflow must stand in signoff/pending
ci-flow: $(PLACED)
	python3 scripts/check_flow.py --summary $(PLACE_DIR)/summary.rpt --pending signoff/pending

# The last netlist of the flow against the RTL
ci-equiv: $(PLACED)
	$(MAKE) -f tools/tools.mk -f tools/equiv.mk equiv NETLIST=$(NETLIST)
	$(MAKE) -f tools/tools.mk -f tools/equiv.mk equiv-placed PLACED_DB=$(PLACED)

# Constraints and taps of the placed level in every mode and corner
ci-early: $(PLACED)
	signoff run signoff/pcv_top.toml --early $(PLACE_DIR)/placed.def --out $(CI_DIR)/early

ci-floorplan: check_floorplan

# Every chain of the placed netlist flushed in shift mode
ci-scan: $(PLACED)
	python3 scripts/scan_shift.py --def $(PLACE_DIR)/placed.def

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

signoff: finish
	signoff run signoff/pcv_top.toml --out build/signoff/full
	$(MAKE) check_floorplan
	python3 scripts/scan_shift.py --def $(ROUTED)
	$(MAKE) -f tools/tools.mk -f tools/equiv.mk equiv-placed PLACED_DB=$(ROUTE_DIR)/$(TOP).odb EQUIV_NAME=routed
