# ------------------------------------------------------------------------------
# Makefile : pcv_top build
# ------------------------------------------------------------------------------

include tools/tools.mk

TOP   := pcv_top
LANES ?= 4

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/pcv_top.sdc

FLOW_DIR      := build/flow
VIEWS_DIR     := $(FLOW_DIR)/views
SYNTH_DIR     := $(FLOW_DIR)/synth
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
PLACE_DIR     := $(FLOW_DIR)/place
IMAGES_DIR    := doc/images

NETLIST   := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN := $(FLOORPLAN_DIR)/5_scan.odb
PLACED    := $(PLACE_DIR)/placed.odb

.PHONY: synth floorplan place images check_floorplan clean_flow FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN)
place:     $(PLACED)

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp lists the hashes of a stage's inputs and settings, and is replaced
# only when they change, so a stage reruns when its inputs change in content.
# Dates alone never restart a stage.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# ==============================================================================
# Run-time SRAM views
# ==============================================================================

# Liberty without the 0.04 ns pin slew limit, which stops slew repair (the
# SDC limit binds those pins), and LEF with a gate area on every input, so that
# antenna repair sees the nets into the SRAMs.
VIEW_LIBS := $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m).lib)
VIEW_LEFS := $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m).lef)

$(VIEWS_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

FLOW_ENV = THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" \
           CELL_LIB_SLOW=$(CELL_LIB_SLOW) SRAM_LIBS="$(VIEW_LIBS)" RC_SETTINGS=$(RC_SETTINGS) \
           FUNC_SDC=$(FUNC_SDC)

# ==============================================================================
# Synthesis
# ==============================================================================

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),LANES=$(LANES) TOP=$(TOP))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	env SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) \
	    CELL_LIB_SLOW=$(CELL_LIB_SLOW) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    SRAM_LEFS="$(SRAM_LEFS)" $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area\|^worst' $(SYNTH_DIR)/results.rpt

# ==============================================================================
# Floorplan: outline, macros, pins, taps, grid, scan flops
# ==============================================================================

FLOORPLAN_TCL := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl \
                 flow/views.tcl flow/settings.tcl flow/pin_order

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call write_stamp,$(NETLIST) $(FLOORPLAN_TCL) $(SDC_FILES),THREADS=$(THREADS))

$(FLOORPLAN): $(FLOORPLAN_DIR)/inputs.sha $(VIEW_LIBS) $(VIEW_LEFS)
	env $(FLOW_ENV) NETLIST=$(NETLIST) STAGE_DIR=$(FLOORPLAN_DIR) \
	    $(PNR) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	@cat $(FLOORPLAN_DIR)/outline.rpt

# ==============================================================================
# Placement: global, scan stitch, repair, detailed, timing, global route
# ==============================================================================

PLACE_TCL := flow/place.tcl flow/scan_stitch.tcl flow/congestion.tcl flow/views.tcl flow/settings.tcl

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN) FORCE
	$(call write_stamp,$(FLOORPLAN) $(PLACE_TCL) $(SDC_FILES),THREADS=$(THREADS))

$(PLACED): $(PLACE_DIR)/inputs.sha
	env $(FLOW_ENV) FLOORPLAN_DB=$(FLOORPLAN) STAGE_DIR=$(PLACE_DIR) \
	    $(PNR) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null
	@cat $(PLACE_DIR)/summary.rpt

# ==============================================================================
# Pictures and checks
# ==============================================================================

images: $(PLACED)
	@mkdir -p $(IMAGES_DIR)
	env PLACED_DEF=$(PLACE_DIR)/placed.def IMAGES_DIR=$(IMAGES_DIR) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" \
	    $(VIEWER) -log $(PLACE_DIR)/images.log flow/images.tcl > /dev/null
	convert $(IMAGES_DIR)/placed.png -resize 1000x -colors 32 $(IMAGES_DIR)/placed.png
	python3 flow/congestion_image.py --def $(PLACE_DIR)/placed.def --report $(PLACE_DIR)/congestion.rpt \
	    $(addprefix --lef ,$(VIEW_LEFS)) --output $(IMAGES_DIR)/congestion.png

check_floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --settings flow/settings.tcl \
	    --pin-order flow/pin_order --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(VIEW_LEFS))

clean_flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(VIEWS_DIR)

FORCE:

# ==============================================================================
# Testbench, CI and verification targets
# ==============================================================================

include tools/bench.mk
include ci.mk
