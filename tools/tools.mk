# ------------------------------------------------------------------------------
# tools.mk : tool commands and kit views for make
# ------------------------------------------------------------------------------

THREADS ?= 8

# ==============================================================================
# Kit views
# ==============================================================================

PDK_ROOT  ?= /opt/pdk
KIT_REF   := $(PDK_ROOT)/sky130A/libs.ref
CELLS_DIR := $(KIT_REF)/sky130_fd_sc_hd
SRAM_DIR  := $(KIT_REF)/sky130_sram_macros

SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

CELL_LIB_SLOW := $(CELLS_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_FAST := $(CELLS_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIBS     := $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
TECH_LEF      := $(CELLS_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF      := $(CELLS_DIR)/lef/sky130_fd_sc_hd.lef
SRAM_LEFS     := $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
RC_SETTINGS   := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# The kit's rules for the slow corner, which the sign-off extraction also reads
RCX_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RCX_RULES_FAST    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
KLAYOUT_TECH  := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
# The antenna check reads the platform's LEF views, whose cell antenna values
# the sign-off command judges by; the kit's own views passed 27 nets that fail.
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CHECK_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS      := $(CELLS_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS      := $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# ==============================================================================
# Commands
# ==============================================================================

# Synthesis: tools/synth.tcl, settings through the environment
SYNTH = gatesyn tools/synth.tcl

# Place and route: OpenROAD Tcl stages under flow/
PNR = laypnr -threads $(THREADS) -no_splash -exit

# laypnr's own detailed router argument, passed to flow/route.tcl: without a
# time limit the router ends its call once the count of violations falls
# slowly (route_34 stopped with 669); with one it spends the time on new
# starts, and a route that closes ends at once (tools/logs/routing.rst)
DETAILED_ROUTE_ARGS := -droute_time_limit 5400

# laypnr's own hold repair argument, passed to flow/cts.tcl, flow/route.tcl and
# flow/antenna.tcl: without it the repair also pads ends that already meet
# the hold margin, and on route_39's detailed route it added 1,498 hold cells
# where 12 ends missed the margin (11 cells with it)
HOLD_REPAIR_ARGS := -hold_missed_only

# laypnr's own extraction argument, passed to flow/handoff.tcl, flow/eco.tcl
# and the report scripts: it annotates the extracted wires to the timer in the
# same call. OpenROAD's timer reads extracted wires through write_spef and
# read_spef, as flow/repair.tcl does for the route and antenna stages.
EXTRACT_ARGS := -for_timing

# The same with a thread count of its own, for report sessions that run side
# by side: $(call PNR_WITH,N)
PNR_WITH = laypnr -threads $(1) -no_splash -exit

# Antenna check of the routed DEF: a plain OpenROAD build, since the router's
# own check passes nets into SRAM pins that break the rule
CHECKER = openroad -threads $(THREADS) -no_splash -exit

# Pictures: a plain OpenROAD build, which draws what the router cannot
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
