# ------------------------------------------------------------------------------
# repair.tcl : slew and load repair with the test ports free
# ------------------------------------------------------------------------------

# Case analysis holds scan_en and scan_mode constant in both modes, so the
# timer gives their nets no slew and the repair would leave them, while the
# sign-off check of slew reads them all the same (806 scan enable pins over
# the limit at ss after route_18).
proc repair_electrical {slew_margin cap_margin} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
