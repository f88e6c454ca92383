# ------------------------------------------------------------------------------
# func.sdc : pcv_top functional mode
# ------------------------------------------------------------------------------

set core_period        9.43
set apb_period         20.0
set core_setup_margin  0.30
set apb_setup_margin   0.60
set hold_margin        0.05
set test_level         0

source constraints/pcv_top.sdc
