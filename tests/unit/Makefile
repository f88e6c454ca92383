# ----------------------------------------------------------------------------
# Makefile : unit testbenches and RTL lint
# ----------------------------------------------------------------------------

ROOT     := $(abspath ../..)
UNIT_DIR := $(ROOT)/tests/unit
UNIT_OUT := $(ROOT)/build/unit

.PHONY: all lint

all: lint unit

include $(ROOT)/tools/unit.mk

# Lint
KIT         := $(PDK_ROOT)/sky130A/libs.ref
LINT_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
               $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
               $(KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
               $(KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LINT_UNITS  := pcv_sync pcv_reset_sync pcv_bridge_reset_sync pcv_clock_gate pcv_sram_256x32 pcv_sram_512x32 \
               pcv_passthru pcv_apb pcv_cdc_bridge pcv_core_regs
LINT_FILES  := $(addprefix $(ROOT)/rtl/,$(addsuffix .sv,$(LINT_UNITS)))

lint:
	for unit in $(LINT_UNITS); do \
	  verilator --lint-only -Wall --timing $(UNIT_DIR)/lint.vlt -DFUNCTIONAL -DUNIT_DELAY= \
	    $(LINT_MODELS) $(LINT_FILES) --top-module $$unit || exit 1; \
	done
