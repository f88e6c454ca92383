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

# The ECO rewires the rounding stage of every lane, feeds bit 14 of its
# stage-4 registers anew and adds one flop to each lane on an existing clock
# leaf. Cells outside the rounding stages keep their places.
[frozen]
start  = "build/flow/antenna/pcv_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_transform.g_lane*.u_lane.u_round.*", "u_transform.g_lane*.u_lane.forward_s4*"]
reason = "the rounding stage of each lane is edited, and legalizing its new gates may move a few of its own cells; the forward flop of each lane is a new sink on the clock leaf of its stage-4 registers"

# ==============================================================================
# Disturbance
# ==============================================================================

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
