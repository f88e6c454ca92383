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
# change. The new cells are legalized with every base cell locked. Each lane
# gains four flops on its existing clock leaf, which the clock tree counts.
[frozen]
start  = "build/flow/route/pcv_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_transform.g_lane*.u_lane.u_round.eco_*", "u_transform.g_lane*.u_lane.x*_low_s4*"]
reason = "the half-to-even cells of each lane's rounding stage and its four sticky flops are new, placed in free sites beside the lane"

# ==============================================================================
# Disturbance
# ==============================================================================

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
