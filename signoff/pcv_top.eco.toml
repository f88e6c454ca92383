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

# The ECO rewires the rounding stage of every lane, so the netlist and logic
# change. The new cells are legalized with every base cell locked, so only
# the clock tree sees them: each lane gains four sticky flops on an existing
# clock leaf.
[frozen]
start  = "build/flow/antenna/pcv_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_transform.g_lane*.u_lane.x*_low_s4*"]
reason = "the four sticky flops of each lane are new sinks on the clock leaf of their own stage-4 registers"

# ==============================================================================
# Disturbance
# ==============================================================================

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
