# ------------------------------------------------------------------------------
# pcv_top.toml : sign-off configuration of the pcv_top level
# ------------------------------------------------------------------------------

include = ["signoff/pcv_top.limits.toml", "signoff/pcv_top.$variant.toml"]
name    = "pcv_top-$variant"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/synth/pcv_top.v"
def   = "build/flow/route/pcv_top.def"
gds   = "build/flow/final/pcv_top.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# SRAM macros
# ==============================================================================

# The run-time LEF copies add a gate area to every input pin, so that antenna
# repair and the antenna check see the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
