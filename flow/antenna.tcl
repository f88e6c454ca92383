# ------------------------------------------------------------------------------
# antenna.tcl : repeaters at the pins of nets that break an antenna rule
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl
source flow/repair.tcl
source flow/scan_ends.tcl

set out $env(STAGE_DIR)
file mkdir $out

read_db $env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
read_wire_values

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==============================================================================
# Violations from the check of the routed DEF
# ==============================================================================

# Report blocks: "Net: NAME", then "Pin: INSTANCE/PIN (MASTER)" and its
# layers, a layer line marked VIOLATED when the pin breaks the rule there.
set violations {}
set handle [open $env(ANTENNA_REPORT)]
set net ""
set pin ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
        dict set violations "$net $pin" [list $net $pin]
    }
}
close $handle
puts "antenna: [dict size $violations] pins break a rule"

# ==============================================================================
# Repeaters
# ==============================================================================

# A strong buffer beside the pin takes the long wire on its own input, whose
# gate area is twelve times that of an SRAM input, and drives the pin over a
# short one.
set repeaters {}
remove_fillers
global_route -start_incremental
set ends_moved [end_chains_off_first_stages $env(SCAN_CHAINS)]
if {[dict size $violations] || $ends_moved} {
    foreach {key entry} $violations {
        lassign $entry net_name pin_name
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} { error "antenna: no pin $pin_name" }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000}]
        lappend repeaters [insert_buffer -buffer_cell $antenna_repeater -load_pins [get_pins $pin_name] \
            -location [list $x $y] -buffer_name antenna_repeater]
    }

    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -verbose 1
} else {
    global_route -end_incremental
}
puts "antenna: [llength $repeaters] repeaters, $ends_moved scan chain ends moved"

# ==============================================================================
# Repair on the extracted routes
# ==============================================================================

# A repeater takes the long wire on its own input, so the driver of that wire
# and the timing behind it are repaired again, on extracted wires, because a
# repair on global routes here lost 0.2 ns of setup once routed. Each round
# reroutes the nets that it touched, which costs some of the slack gained, so
# there are two.
set rounds [expr {[info exists env(REPAIR_ROUNDS)] ? $env(REPAIR_ROUNDS) : 2}]
if {[llength $repeaters]} { set_dont_touch $repeaters }

# The last detailed route can still lead a short net far round a crowded
# spot (2,033 um for 150 um on a scan enable net of release 1.2), whose slew
# no buffer mends, so up to two more rounds follow while slew or load misses
# remain with the test ports free, as the sign-off check reads them, or while
# such a net remains at all. Each routes the nets with such a way again from
# scratch. On release 1.5's first build the flow read 0.658 ns at the loads of
# a 1,682 um net spanning 187 um, and the sign-off check 0.759 ns against 0.75.
# The sign-off extraction read a port's slew 23 ps above the flow's in
# release 1.3 (0.773 ns against a limit of 0.75), so a worst slew within
# 0.04 ns of its limit counts as a miss too.
proc electrical_misses {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    with_output_to_variable worst { report_check_types -max_slew }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack] && $slack < -0.01} { incr count }
    }
    if {$count == 0} {
        if {![regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $worst -> slack]} {
            error "antenna: no slew slack in: $worst"
        }
        if {$slack < 0.04} { incr count }
    }
    return $count
}

proc detoured_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set length [expr {[[$net getWire] getLength] / 1000.0}]
        if {$length < 500} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} { lappend xs $x; lappend ys $y }
        }
        if {[llength $xs] < 2} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        if {$length > 4 * $span + 300} { lappend nets $net }
    }
    return $nets
}

# A delay cell that hold repair put on a path which sign-off's slow corner
# now misses, while its fast-corner hold slack is far above what the cell
# adds there, becomes a plain buffer. On release 1.3 one pass-through input
# kept a 1.0 ns delay cell with 1.07 ns of hold slack at ff and missed setup
# by 0.045 ns at ss.
proc setup_misses {} {
    return [expr {[sta::worst_slack -max] < 0}]
}

proc delay_cells_to_trim {hold_floor} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![regexp {__(clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [[$inst getMaster] getName]]} continue
        set pin [get_pins [string map {\\ {}} [$inst getName]]/X]
        set setup [sta::Pin_slack $pin max]
        set hold [sta::Pin_slack $pin min]
        if {$setup eq "" || $hold eq ""} continue
        if {$setup < 0 && $hold > $hold_floor * 1e-9} { lappend cells $inst }
    }
    return $cells
}

# A small buffer that drives an output port over the slew limit is sized up.
# Release 1.3 left a buf_1 from slew repair on 70 um of wire to
# pt_out_data[251] (0.80 ns against 0.75), which repair_design kept.
proc weak_port_drivers {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?buf_[12]$} [[$inst getMaster] getName]]} { lappend drivers $inst }
        }
    }
    return $drivers
}

set trim_hold_floor 0.6
set trim_buffer     sky130_fd_sc_hd__buf_2
set trimmed         0
set round 0
while {1} {
    incr round
    extract_corner_wires $out
    if {$round > $rounds} {
        set misses [electrical_misses]
        set late [setup_misses]
        puts "antenna: $misses slew and load misses, setup missed $late, after round [expr {$round - 1}]"
        set detours [detoured_nets]
        puts "antenna: [llength $detours] nets with a detour"
        if {($misses == 0 && !$late && ![llength $detours]) || $round > $rounds + 2} break
        set trim [delay_cells_to_trim $trim_hold_floor]
        set weak [weak_port_drivers]
    } else {
        set trim {}
        set weak {}
    }
    remove_fillers
    global_route -start_incremental
    if {$round > $rounds} {
        puts "antenna: [llength $detours] nets routed again: [lmap net $detours {$net getName}]"
        foreach net $detours { odb::dbWire_destroy [$net getWire] }
        foreach inst $weak {
            puts "antenna: port driver [$inst getName] ([[$inst getMaster] getName]) becomes sky130_fd_sc_hd__buf_4"
            replace_cell [$inst getName] sky130_fd_sc_hd__buf_4
        }
        foreach inst $trim {
            puts "antenna: delay cell [$inst getName] ([[$inst getMaster] getName]) becomes $trim_buffer"
            replace_cell [$inst getName] $trim_buffer
            incr trimmed
        }
    }
    repair_electrical $final_slew_margin $final_cap_margin
    repair_timing -setup -skip_pin_swap -setup_margin $final_setup_margin
    repair_timing -hold -hold_margin $final_hold_margin {*}$::hold_repair_args
    repair_electrical $final_slew_margin $final_cap_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $out/drc_repair$round.rpt -verbose 1
}
set extra_rounds [expr {max(0, $round - 1 - $rounds)}]

# Slew repair can end a port's net on a small buffer of its own, so the
# last drivers of ports over the limit are sized up on the routed wires.
set weak [weak_port_drivers]
if {[llength $weak]} {
    remove_fillers
    global_route -start_incremental
    foreach inst $weak {
        puts "antenna: last port driver [$inst getName] ([[$inst getMaster] getName]) becomes sky130_fd_sc_hd__buf_4"
        replace_cell [$inst getName] sky130_fd_sc_hd__buf_4
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $out/drc_ports.rpt -verbose 1
    extract_corner_wires $out
}
if {[llength $repeaters]} { unset_dont_touch $repeaters }
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $out antenna
write_db      $out/pcv_top.odb
write_def     $out/pcv_top.def
write_verilog $out/pcv_top.v

# ==============================================================================
# Reports
# ==============================================================================

proc count_markers {file} {
    set count 0
    if {![file exists $file]} { return $count }
    set handle [open $file]
    while {[gets $handle line] >= 0} { if {[string match "violation type*" $line]} { incr count } }
    close $handle
    return $count
}

detailed_route -check_only -output_drc $out/drc_final.rpt
extract_corner_wires $out
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set summary [open $out/summary.rpt w]
puts $summary [format "setup WNS                %10.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup TNS                %10.1f ns" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS                 %10.3f ns" [sta::worst_slack -min]]
puts $summary [format "hold TNS                 %10.1f ns" [sta::total_negative_slack -min]]
set repeater_count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] antenna_repeater*]]
puts $summary [format "antenna repeaters        %10d" $repeater_count]
puts $summary [format "extra repair rounds      %10d" $extra_rounds]
puts $summary [format "delay cells trimmed      %10d" $trimmed]
puts $summary [format "slew and load misses     %10d" [electrical_misses]]
puts $summary [format "router violations        %10d" [count_markers $out/drc_final.rpt]]
close $summary
