# ------------------------------------------------------------------------------
# pcv_top.eco.toml : ECO revision, rounding half to even
# ------------------------------------------------------------------------------

# The design file names the patched copy that make eco-src writes, so that the
# testbench, coverage and mutants run on the ECO RTL and its records.
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/pcv_top.v"
def   = "build/eco/layout/eco.def"
gds   = "build/eco/final/pcv_top.gds"

# ==============================================================================
# Frozen base layout
# ==============================================================================

# The ECO adds gates ahead of bits 14 to 17 of the stage-4 component
# registers of every lane and feeds those register inputs anew. No base cell
# moves or changes size, and no flop is added.
[frozen]
start  = "build/flow/antenna/pcv_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ==============================================================================
# Disturbance
# ==============================================================================

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
