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

# Each corner is timed on wires from its own extraction rules, the slow
# corner on the max rules and the fast one on the min rules, so that hold is
# repaired on the wires that sign-off reads at ff. One extraction with the
# max rules read hold 21 ps better than sign-off on release 1.1.
proc extract_corner_wires {folder} {
    foreach {corner rules} [list slow $::env(RCX_RULES) fast $::env(RCX_RULES_FAST)] {
        extract_parasitics -ext_model_file $rules
        write_spef $folder/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/$corner.spef
    }
}
