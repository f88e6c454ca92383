# ------------------------------------------------------------------------------
# pcv_top.base.toml : base revision, rounding half up
# ------------------------------------------------------------------------------
