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
CTS_DIR       := $(FLOW_DIR)/cts
ROUTE_DIR     := $(FLOW_DIR)/route
ANTENNA_DIR   := $(FLOW_DIR)/antenna
FINAL_DIR     := $(FLOW_DIR)/final
IMAGES_DIR    := doc/images

NETLIST   := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN := $(FLOORPLAN_DIR)/5_scan.odb
PLACED    := $(PLACE_DIR)/placed.odb
CTS_DB    := $(CTS_DIR)/cts.odb
ROUTED    := $(ROUTE_DIR)/$(TOP).def
LAID_OUT  := $(ANTENNA_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_NET := $(FINAL_DIR)/$(TOP).v

.PHONY: synth floorplan place cts route antenna finish images check_floorplan clean_flow FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN)
place:     $(PLACED)
cts:       $(CTS_DB)
route:     $(ROUTED)
antenna:   $(LAID_OUT)
finish:    $(FINAL_GDS) $(FINAL_NET)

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

# A layout stage that stops shows the end of its log and the free disk space
# of the build, and fails.
stage_failed = { echo "stage failed, end of $(1):"; tail -n 30 $(1); df -Ph $(FLOW_DIR)/. | tail -n 1; exit 1; }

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

# Stages behind the clock tree load both corners
CORNER_ENV = $(FLOW_ENV) CELL_LIB_FAST=$(CELL_LIB_FAST) RCX_RULES=$(RCX_RULES) RCX_RULES_FAST=$(RCX_RULES_FAST) \
             HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" EXTRACT_ARGS="$(EXTRACT_ARGS)"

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

FLOORPLAN_TCL := flow/floorplan.tcl flow/macros.tcl flow/columns.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl \
                 flow/views.tcl flow/settings.tcl flow/pin_order

# ARRANGEMENT, DIE_AREA (mm2) and CORE_ASPECT override the settings for a
# trial floorplan, and PIN_ORDER the pin order file (flow/pin_order_columns
# for the columns arrangement)
ARRANGEMENT ?=
DIE_AREA    ?=
CORE_ASPECT ?=
PIN_ORDER   ?=

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call write_stamp,$(NETLIST) $(FLOORPLAN_TCL) $(SDC_FILES) $(PIN_ORDER),THREADS=$(THREADS) ARRANGEMENT=$(ARRANGEMENT) DIE_AREA=$(DIE_AREA) CORE_ASPECT=$(CORE_ASPECT) PIN_ORDER=$(PIN_ORDER))

$(FLOORPLAN): $(FLOORPLAN_DIR)/inputs.sha $(VIEW_LIBS) $(VIEW_LEFS)
	env $(FLOW_ENV) NETLIST=$(NETLIST) STAGE_DIR=$(FLOORPLAN_DIR) ARRANGEMENT=$(ARRANGEMENT) DIE_AREA=$(DIE_AREA) \
	    CORE_ASPECT=$(CORE_ASPECT) PIN_ORDER=$(PIN_ORDER) \
	    $(PNR) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null || $(call stage_failed,$(FLOORPLAN_DIR)/floorplan.log)
	@cat $(FLOORPLAN_DIR)/outline.rpt

# ==============================================================================
# Placement: global, scan stitch, repair, detailed, timing, global route
# ==============================================================================

PLACE_TCL := flow/place.tcl flow/regions.tcl flow/scan_stitch.tcl flow/congestion.tcl flow/views.tcl flow/settings.tcl

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN) FORCE
	$(call write_stamp,$(FLOORPLAN) $(PLACE_TCL) $(SDC_FILES),THREADS=$(THREADS))

$(PLACED): $(PLACE_DIR)/inputs.sha
	env $(FLOW_ENV) FLOORPLAN_DB=$(FLOORPLAN) STAGE_DIR=$(PLACE_DIR) \
	    $(PNR) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null || $(call stage_failed,$(PLACE_DIR)/place.log)
	@cat $(PLACE_DIR)/summary.rpt

# ==============================================================================
# Clock tree: scan enable tree, clock trees, repair at both corners
# ==============================================================================

CTS_TCL := flow/cts.tcl flow/scan_order.tcl flow/scan_ends.tcl flow/views.tcl flow/settings.tcl

$(CTS_DIR)/inputs.sha: $(PLACED) FORCE
	$(call write_stamp,$(PLACED) $(PLACE_DIR)/scan_chains.txt $(CTS_TCL) $(SDC_FILES),THREADS=$(THREADS) RCX=$(RCX_RULES) HOLD=$(HOLD_REPAIR_ARGS))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	env $(CORNER_ENV) PLACED_DB=$(PLACED) STAGE_DIR=$(CTS_DIR) SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt \
	    $(PNR) -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null || $(call stage_failed,$(CTS_DIR)/cts.log)
	@cat $(CTS_DIR)/summary.rpt

# ==============================================================================
# Routing: global route, repair, antennas, detailed route, fill
# ==============================================================================

ROUTE_TCL := flow/route.tcl flow/congestion.tcl flow/repair.tcl flow/views.tcl flow/settings.tcl

# OVERFLOW_LIMIT lets a first pass route past a global route overflow
OVERFLOW_LIMIT ?=

$(ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call write_stamp,$(CTS_DB) $(ROUTE_TCL) $(SDC_FILES),THREADS=$(THREADS) OVERFLOW_LIMIT=$(OVERFLOW_LIMIT) RCX=$(RCX_RULES) $(RCX_RULES_FAST) ROUTER=$(DETAILED_ROUTE_ARGS) HOLD=$(HOLD_REPAIR_ARGS))

$(ROUTED): $(ROUTE_DIR)/inputs.sha
	env $(CORNER_ENV) CTS_DB=$(CTS_DB) STAGE_DIR=$(ROUTE_DIR) OVERFLOW_LIMIT=$(OVERFLOW_LIMIT) \
	    DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" \
	    $(PNR) -log $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null || { cat $(ROUTE_DIR)/summary.rpt; $(call stage_failed,$(ROUTE_DIR)/route.log); }
	@cat $(ROUTE_DIR)/summary.rpt

# ==============================================================================
# Antennas: the routed DEF checked by the open tools, repeaters where it fails
# ==============================================================================

ANTENNA_TCL := flow/antenna.tcl flow/antenna_check.tcl flow/repair.tcl flow/views.tcl flow/settings.tcl flow/scan_ends.tcl

$(ANTENNA_DIR)/inputs.sha: $(ROUTED) FORCE
	$(call write_stamp,$(ROUTED) $(ANTENNA_TCL) $(SDC_FILES),THREADS=$(THREADS) CHECK=$(CHECK_TECH_LEF) $(CHECK_CELL_LEF) RCX=$(RCX_RULES) HOLD=$(HOLD_REPAIR_ARGS))

$(LAID_OUT): $(ANTENNA_DIR)/inputs.sha
	env TECH_LEF=$(CHECK_TECH_LEF) CELL_LEF=$(CHECK_CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" ROUTED_DEF=$(ROUTED) \
	    ANTENNA_REPORT=$(ANTENNA_DIR)/routed_antenna.rpt \
	    $(CHECKER) -log $(ANTENNA_DIR)/check.log flow/antenna_check.tcl > /dev/null || $(call stage_failed,$(ANTENNA_DIR)/check.log)
	env $(CORNER_ENV) ROUTED_DB=$(ROUTE_DIR)/$(TOP).odb STAGE_DIR=$(ANTENNA_DIR) \
	    ANTENNA_REPORT=$(ANTENNA_DIR)/routed_antenna.rpt SCAN_CHAINS=$(CTS_DIR)/scan_chains.txt \
	    $(PNR) -log $(ANTENNA_DIR)/antenna.log flow/antenna.tcl > /dev/null || $(call stage_failed,$(ANTENNA_DIR)/antenna.log)
	env TECH_LEF=$(CHECK_TECH_LEF) CELL_LEF=$(CHECK_CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" ROUTED_DEF=$@ \
	    ANTENNA_REPORT=$(ANTENNA_DIR)/antenna.rpt \
	    $(CHECKER) -log $(ANTENNA_DIR)/check_final.log flow/antenna_check.tcl > /dev/null
	@# The repair rounds can leave a net of their own over the rule: it gets a
	@# repeater in a second pass, without repair.
	if grep -q VIOLATED $(ANTENNA_DIR)/antenna.rpt; then \
	    env $(CORNER_ENV) ROUTED_DB=$(ANTENNA_DIR)/$(TOP).odb STAGE_DIR=$(ANTENNA_DIR) REPAIR_ROUNDS=0 \
	        ANTENNA_REPORT=$(ANTENNA_DIR)/antenna.rpt SCAN_CHAINS=$(CTS_DIR)/scan_chains.txt \
	        $(PNR) -log $(ANTENNA_DIR)/antenna_pass2.log flow/antenna.tcl > /dev/null && \
	    env TECH_LEF=$(CHECK_TECH_LEF) CELL_LEF=$(CHECK_CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" ROUTED_DEF=$@ \
	        ANTENNA_REPORT=$(ANTENNA_DIR)/antenna.rpt \
	        $(CHECKER) -log $(ANTENNA_DIR)/check_final.log flow/antenna_check.tcl > /dev/null; \
	fi
	@cat $(ANTENNA_DIR)/summary.rpt
	@grep -h 'Found .* net violations' $(ANTENNA_DIR)/check.log $(ANTENNA_DIR)/check_final.log

# ==============================================================================
# Finish: GDS and netlist
# ==============================================================================

$(FINAL_DIR)/inputs.sha: $(LAID_OUT) FORCE
	$(call write_stamp,$(LAID_OUT) flow/gds_merge.py,TOP=$(TOP))

$(FINAL_GDS): $(FINAL_DIR)/inputs.sha
	python3 flow/gds_merge.py --def $(LAID_OUT) --tech $(KLAYOUT_TECH) --top $(TOP) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(VIEW_LEFS)) \
	    --gds $(CELL_GDS) $(addprefix --gds ,$(SRAM_GDS)) --output $@ > $(FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

$(FINAL_NET): $(FINAL_DIR)/inputs.sha
	cp $(ANTENNA_DIR)/$(TOP).v $@

# ==============================================================================
# Hand-off views: LEF, Liberty for each corner, SPEF, SDC, netlist, GDS
# ==============================================================================

HANDOFF_DIR := $(FLOW_DIR)/handoff
CELL_LIB_TYPICAL := $(CELLS_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
HANDOFF_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" SRAM_LIBS="$(VIEW_LIBS)" \
              ROUTED_DB=$(ANTENNA_DIR)/$(TOP).odb STAGE_DIR=$(HANDOFF_DIR) EXTRACT_ARGS="$(EXTRACT_ARGS)"

.PHONY: views
views: $(HANDOFF_DIR)/pcv_top_slow.lib $(HANDOFF_DIR)/pcv_top_typical.lib $(HANDOFF_DIR)/pcv_top_fast.lib \
       $(HANDOFF_DIR)/pcv_top_shift.sdc $(FINAL_GDS)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

# Each corner's model is written in a session of its own
# The slow session also writes the corner-free views. The LEF's obstructions
# are then set by layer and checked.
$(HANDOFF_DIR)/pcv_top_slow.lib: $(LAID_OUT) flow/handoff.tcl flow/lef_obstructions.py scripts/check_lef.py
	@mkdir -p $(HANDOFF_DIR)
	env $(HANDOFF_ENV) RCX_RULES=$(RCX_RULES) VIEW_CORNER=slow CELL_LIB=$(CELL_LIB_SLOW) VIEW_SDC=$(FUNC_SDC) \
	    $(PNR) -log $(HANDOFF_DIR)/slow.log flow/handoff.tcl > /dev/null
	python3 flow/lef_obstructions.py --abstract $(HANDOFF_DIR)/pcv_top_abstract.lef --tech-lef $(TECH_LEF) \
	    --output $(HANDOFF_DIR)/pcv_top.lef
	python3 scripts/check_lef.py --lef $(HANDOFF_DIR)/pcv_top.lef --tech-lef $(TECH_LEF) \
	    > $(HANDOFF_DIR)/lef_check.rpt || { cat $(HANDOFF_DIR)/lef_check.rpt; exit 1; }
	@cat $(HANDOFF_DIR)/lef_check.rpt

$(HANDOFF_DIR)/pcv_top_typical.lib: $(LAID_OUT) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	env $(HANDOFF_ENV) RCX_RULES=$(RCX_RULES_TYPICAL) VIEW_CORNER=typical CELL_LIB=$(CELL_LIB_TYPICAL) VIEW_SDC=$(FUNC_SDC) \
	    $(PNR) -log $(HANDOFF_DIR)/typical.log flow/handoff.tcl > /dev/null

$(HANDOFF_DIR)/pcv_top_fast.lib: $(LAID_OUT) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	env $(HANDOFF_ENV) RCX_RULES=$(RCX_RULES_FAST) VIEW_CORNER=fast CELL_LIB=$(CELL_LIB_FAST) VIEW_SDC=$(FUNC_SDC) \
	    $(PNR) -log $(HANDOFF_DIR)/fast.log flow/handoff.tcl > /dev/null

$(HANDOFF_DIR)/pcv_top_shift.sdc: $(LAID_OUT) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	env $(HANDOFF_ENV) RCX_RULES=$(RCX_RULES) VIEW_CORNER=shift CELL_LIB=$(CELL_LIB_SLOW) VIEW_SDC=$(SHIFT_SDC) \
	    $(PNR) -log $(HANDOFF_DIR)/shift.log flow/handoff.tcl > /dev/null

# The fast model once more from constraints without input drivers: it must
# come out byte for byte the same, or the models carry the drivers' delay
# (clock ports included) into their arcs.
NODRV_DIR := $(FLOW_DIR)/handoff_nodrv

.PHONY: views-driver-check
views-driver-check: $(HANDOFF_DIR)/pcv_top_fast.lib
	@mkdir -p $(NODRV_DIR)
	env $(HANDOFF_ENV) STAGE_DIR=$(NODRV_DIR) VIEW_NO_DRIVERS=1 RCX_RULES=$(RCX_RULES_FAST) VIEW_CORNER=fast \
	    CELL_LIB=$(CELL_LIB_FAST) VIEW_SDC=$(FUNC_SDC) \
	    $(PNR) -log $(NODRV_DIR)/fast.log flow/handoff.tcl > /dev/null
	cmp $(HANDOFF_DIR)/pcv_top_fast.lib $(NODRV_DIR)/pcv_top_fast.lib
	@echo "views-driver-check: the fast model is the same without input drivers"

# ==============================================================================
# Pictures and checks
# ==============================================================================

images: $(PLACED) $(FINAL_GDS)
	@mkdir -p $(IMAGES_DIR)
	python3 flow/layout_image.py --gds $(FINAL_GDS) --top $(TOP) \
	    --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp --output $(IMAGES_DIR)/layout.png
	convert $(IMAGES_DIR)/layout.png -colors 32 $(IMAGES_DIR)/layout.png
	env PLACED_DEF=$(PLACE_DIR)/placed.def IMAGES_DIR=$(IMAGES_DIR) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" \
	    $(VIEWER) -log $(PLACE_DIR)/images.log flow/images.tcl > /dev/null
	convert $(IMAGES_DIR)/placed.png -resize 1000x -colors 32 $(IMAGES_DIR)/placed.png
	python3 flow/congestion_image.py --def $(PLACE_DIR)/placed.def --report $(PLACE_DIR)/congestion.rpt \
	    $(addprefix --lef ,$(VIEW_LEFS)) --output $(IMAGES_DIR)/congestion.png

CHECK_DEF ?= $(PLACE_DIR)/placed.def

check_floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan-def $(FLOORPLAN_DIR)/5_scan.def \
	    --settings flow/settings.tcl --pending signoff/pending \
	    --pin-order flow/pin_order --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(VIEW_LEFS))

# Setup and hold of the laid-out level by corner and mode, each in a session
# of its own with the corner's own library and extraction rules, against the
# sign-off command's figures of the last whole run
CORNER_REPORTS := $(FLOW_DIR)/corners
CORNER_NAMES   := slow_func slow_shift typical_func typical_shift fast_func fast_shift
CORNER_THREADS ?= 2
corner_lib = $(if $(findstring slow,$(1)),$(CELL_LIB_SLOW),$(if $(findstring fast,$(1)),$(CELL_LIB_FAST),$(CELL_LIB_TYPICAL)))
corner_rcx = $(if $(findstring slow,$(1)),$(RCX_RULES),$(if $(findstring fast,$(1)),$(RCX_RULES_FAST),$(RCX_RULES_TYPICAL)))
corner_sdc = $(if $(findstring shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))
SIGNOFF_REPORT ?= build/signoff/full/report.json

$(CORNER_REPORTS)/%.txt: $(LAID_OUT) scripts/corner_timing.tcl $(SDC_FILES)
	@mkdir -p $(CORNER_REPORTS)
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" SRAM_LIBS="$(VIEW_LIBS)" \
	    CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CELL_LIB=$(call corner_lib,$*) \
	    RCX_RULES=$(call corner_rcx,$*) MODE_SDC=$(call corner_sdc,$*) ROUTED_DB=$(ANTENNA_DIR)/$(TOP).odb \
	    REPORT_DIR=$(CORNER_REPORTS) EXTRACT_ARGS="$(EXTRACT_ARGS)" $(call PNR_WITH,$(CORNER_THREADS)) -log $(CORNER_REPORTS)/$*.log \
	    scripts/corner_timing.tcl > /dev/null

.PHONY: corner-timing
corner-timing: $(addprefix $(CORNER_REPORTS)/,$(addsuffix .txt,$(CORNER_NAMES)))
	python3 scripts/corner_compare.py --signoff $(SIGNOFF_REPORT) $^

# A clock tree trial on the placed level: the tree builder with
# CLOCK_TREE_ARGS added, its latency and skew, setup and hold before repair,
# and the depth and way of the tree sink by sink (runs/cts_10.rst). Changes
# no stage of the flow.
CLOCK_TRIAL      ?= default
CLOCK_TREE_ARGS  ?=
CLOCK_TREE_FANOUT ?=
CLOCK_TRIAL_DIR  := build/trials/clock/$(CLOCK_TRIAL)

# CLOCK_TRUNK=1 builds the planned trunk of flow/clock_trunk.tcl first, with
# its settings overridden by CLOCK_TRUNK_END, CLOCK_TAP_SINKS and
# CLOCK_TAP_SPAN (runs/cts_24.rst)
CLOCK_TRUNK      ?=
CLOCK_TRUNK_END  ?=
CLOCK_TAP_SINKS  ?=
CLOCK_TAP_SPAN   ?=
TRUNK_ENV = CLOCK_TRUNK=$(CLOCK_TRUNK) CLOCK_TRUNK_END=$(CLOCK_TRUNK_END) CLOCK_TAP_SINKS=$(CLOCK_TAP_SINKS) \
            CLOCK_TAP_SPAN=$(CLOCK_TAP_SPAN)
ARRIVAL_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" SRAM_LIBS="$(VIEW_LIBS)" \
              CELL_LIB=$(CELL_LIB_SLOW) RC_SETTINGS=$(RC_SETTINGS) RCX_RULES=$(RCX_RULES) FUNC_SDC=$(FUNC_SDC) \
              CLOCK_PORTS="core_clk apb_clk" EXTRACT_ARGS="$(EXTRACT_ARGS)"

.PHONY: clock-trial clock-depth
clock-trial: $(PLACED)
	@mkdir -p $(CLOCK_TRIAL_DIR)
	env $(CORNER_ENV) $(TRUNK_ENV) PLACED_DB=$(PLACED) STAGE_DIR=$(CLOCK_TRIAL_DIR) CLOCK_TREE_ARGS="$(CLOCK_TREE_ARGS)" \
	    CLOCK_TREE_FANOUT=$(CLOCK_TREE_FANOUT) $(call PNR_WITH,$(CORNER_THREADS)) -log $(CLOCK_TRIAL_DIR)/trial.log scripts/clock_trial.tcl > /dev/null
	grep -E 'CTS-0901|CTS-0102|CTS-0018' $(CLOCK_TRIAL_DIR)/trial.log
	@cat $(CLOCK_TRIAL_DIR)/summary.rpt
	env DB=$(CLOCK_TRIAL_DIR)/tree.odb OUT=$(CLOCK_TRIAL_DIR)/depth.rpt CLOCK_PORTS="core_clk apb_clk" \
	    $(call PNR_WITH,1) -log $(CLOCK_TRIAL_DIR)/depth.log scripts/clock_depth.tcl > /dev/null
	env $(ARRIVAL_ENV) DB=$(CLOCK_TRIAL_DIR)/tree.odb OUT=$(CLOCK_TRIAL_DIR)/arrivals.rpt \
	    $(call PNR_WITH,2) -log $(CLOCK_TRIAL_DIR)/arrivals.log scripts/clock_arrivals.tcl > /dev/null
	@sed -n '/^clock /,/^all sinks/p' $(CLOCK_TRIAL_DIR)/arrivals.rpt

# The depth and way of the flow's own trees after the clock tree stage, and
# the arrival at every sink at ss
clock-depth: $(CTS_DB)
	env DB=$(CTS_DB) OUT=$(CTS_DIR)/clock_depth.rpt CLOCK_PORTS="core_clk apb_clk" \
	    $(call PNR_WITH,1) -log $(CTS_DIR)/clock_depth.log scripts/clock_depth.tcl > /dev/null
	@cat $(CTS_DIR)/clock_depth.rpt
	env $(ARRIVAL_ENV) DB=$(CTS_DIR)/1_tree.odb OUT=$(CTS_DIR)/clock_arrivals.rpt \
	    $(call PNR_WITH,2) -log $(CTS_DIR)/clock_arrivals.log scripts/clock_arrivals.tcl > /dev/null
	@sed -n '/^clock /,/^all sinks/p' $(CTS_DIR)/clock_arrivals.rpt

# Clock gates, the registers behind each and the share of workload cycles in
# which each enable is low, from the synthesized and the laid-out netlist
# The expected table is this target's own --tsv output, kept in tests/cases
GATE_TABLE ?= tests/cases/gate_activity/gates.tsv

.PHONY: gate-count
gate-count: $(NETLIST) gate-activity
	python3 scripts/gate_count.py $(NETLIST) --activity $(ACTIVITY_BUILD)/run.log --tsv $(SYNTH_DIR)/gates.tsv \
	    --expect $(GATE_TABLE)
	@if [ -f $(FINAL_NET) ]; then python3 scripts/gate_count.py $(FINAL_NET) | tail -n 4; fi

# Setup slack of every clock gate enable at ss on the laid-out level
.PHONY: gate-slack
gate-slack: $(LAID_OUT)
	@mkdir -p $(LAYOUT_REPORTS)
	env $(ARRIVAL_ENV) DB=$(ANTENNA_DIR)/$(TOP).odb OUT=$(LAYOUT_REPORTS)/gate_enable_slack.rpt \
	    $(call PNR_WITH,4) -log $(LAYOUT_REPORTS)/gate_enable_slack.log scripts/gate_enable_slack.tcl > /dev/null
	@head -n 6 $(LAYOUT_REPORTS)/gate_enable_slack.rpt
	@tail -n 1 $(LAYOUT_REPORTS)/gate_enable_slack.rpt

# Power by cell group from the sign-off command's table of instance power,
# and the cells that the tree and each repair stage added
POWER_TABLE ?= build/signoff/full/power/instances.tsv
POWER_LABEL ?= base revision
REPAIR_STAGES = global_place=$(PLACE_DIR)/1_global.odb placed=$(PLACED) tree=$(CTS_DIR)/1_tree.odb \
                tree_repaired=$(CTS_DB) global_route=$(ROUTE_DIR)/1_global.odb \
                route_repaired=$(ROUTE_DIR)/3_repaired.odb final=$(ANTENNA_DIR)/$(TOP).odb

.PHONY: power-groups repair-count
power-groups:
	python3 scripts/power_groups.py --tsv $(POWER_TABLE) --label "$(POWER_LABEL)" --csv $(FLOW_DIR)/power_groups.csv

repair-count: $(LAID_OUT)
	env DBS="$(REPAIR_STAGES)" OUT=$(FLOW_DIR)/repair_count.rpt \
	    $(call PNR_WITH,2) -log $(FLOW_DIR)/repair_count.log scripts/repair_count.tcl > /dev/null
	@cat $(FLOW_DIR)/repair_count.rpt

# Hold cells by the launch and capture branches of the path that each one
# delays, at the fast corner in the functional mode, on the sign-off run's
# extraction where there is one; clock cells above and below each gate
HOLD_DIR  := $(FLOW_DIR)/hold
HOLD_SPEF ?= $(firstword $(wildcard build/signoff/full/parasitics/ff_n40C_1v95.spef) $(ANTENNA_DIR)/fast.spef)
HOLD_STAGES = tree=$(CTS_DIR)/cts.def global_route=$(ROUTE_DIR)/1_global.def \
              route_repaired=$(ROUTE_DIR)/3_repaired.def final=$(ANTENNA_DIR)/$(TOP).def

.PHONY: hold-classes
hold-classes: $(LAID_OUT)
	@mkdir -p $(HOLD_DIR)
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(VIEW_LEFS)" SRAM_LIBS="$(VIEW_LIBS)" \
	    CELL_LIB=$(CELL_LIB_FAST) DB=$(ANTENNA_DIR)/$(TOP).odb SPEF=$(HOLD_SPEF) MODE=func MODE_SDC=$(FUNC_SDC) \
	    OUT=$(HOLD_DIR) $(call PNR_WITH,2) -log $(HOLD_DIR)/func.log scripts/hold_classes.tcl > /dev/null
	python3 scripts/hold_classes.py --cells $(HOLD_DIR)/hold_cells.tsv --endpoints $(HOLD_DIR)/endpoints_func.tsv \
	    --gates $(HOLD_DIR)/gates.tsv $(addprefix --stage ,$(HOLD_STAGES)) \
	    --title "hold cells of $(ANTENNA_DIR)/$(TOP).odb at ff, func, $(HOLD_SPEF)" | tee $(HOLD_DIR)/classes.rpt

clean_flow:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(VIEWS_DIR)

FORCE:

# ==============================================================================
# Testbench, CI and verification targets
# ==============================================================================

include tools/bench.mk
include ci.mk

# ==============================================================================
# ECO revision
# ==============================================================================

ROUTED_DB ?= $(ANTENNA_DIR)/$(TOP).odb
include eco/eco.mk
