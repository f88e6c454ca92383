# ------------------------------------------------------------------------------
# shift.sdc : pcv_top scan shift mode
# ------------------------------------------------------------------------------

set core_period        50.0
set apb_period         50.0
set core_setup_margin  0.60
set apb_setup_margin   0.60
set hold_margin        0.05
set test_level         1

source constraints/pcv_top.sdc
