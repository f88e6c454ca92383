# ------------------------------------------------------------------------------
# pcv_top.base.toml : base revision, rounding half up
# ------------------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/flow/synth/pcv_top.v"
def   = "build/flow/antenna/pcv_top.def"
gds   = "build/flow/final/pcv_top.gds"
