# ------------------------------------------------------------------------------
# eco.tcl : half-to-even rounding ECO on the routed database
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl

set out $env(STAGE_DIR)
file mkdir $out

read_db $env(BASE_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# The edit list is computed outside the router from this netlist
if {$env(ECO_STEP) eq "netlist"} {
    write_verilog $out/base.v
    puts "wrote $out/base.v"
    exit
}

set route      $env(ECO_ROUTE)
set cell_limit 400

set ::clock_tree_built $route
read_sdc $env(FUNC_SDC)
read_wire_values

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Setup is at the slow corner and hold at the fast corner, as in the route stage.
proc timing_figures {} {
    if {$::route} {
        extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
    } else {
        estimate_parasitics -placement
    }
    list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]
}

# Fill, decap and tap cells have no signal pin and are left out of the counts.
proc is_physical {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return 0 }
    }
    return 1
}

# ==============================================================================
# Start state
# ==============================================================================

lassign [timing_figures] wns_before tns_before hold_before hold_tns_before
report_checks -path_delay max -group_path_count 5 -format end > $out/setup_ends_before.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold_ends_before.rpt

set start {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set base_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} { lappend base_cells $inst }
}
set base_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} { lappend base_nets $net }
}

if {$route} {
    remove_fillers
    global_route -start_incremental
}


# Repair works on the ECO's own cells and nets alone. Every base cell and
# every net of the base layout is held as it is, so the base logic keeps its
# sizes and places, and the clock tree stays.
proc hold_base {hold} {
    foreach inst $::base_cells { $inst setDoNotTouch $hold }
    foreach net $::base_nets {
        if {[dict exists $::fed_only [$net getName]]} continue
        $net setDoNotTouch $hold
    }
}

# Legalization moves only the cells that are new. Every base cell is locked
# around it, since neighbours of a new cell moved by a site or two otherwise.
proc place_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# ==============================================================================
# Netlist edits
# ==============================================================================

# Edit lines: cell NAME MASTER, connect NAME PIN NET, move_loads NET NEW KEEP
# [PREFIX], near NAME PREFIX [sources], flop NAME PREFIX..., remove NAME. Names
# come unescaped from the netlist. A move_loads with a prefix moves only the
# loads under it, so that a register's scan path keeps its own output.
proc odb_name {name} { string map {[ \\[ ] \\]} $name }
proc under {inst prefix} { expr {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} }
proc under_any {inst prefixes} {
    foreach prefix $prefixes {
        if {[under $inst $prefix]} { return 1 }
    }
    return 0
}
proc in_rounding_stage {inst} { string match u_transform.g_lane*.u_lane.u_round.* [string map {\\ {}} [$inst getName]] }

proc inst_named {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc net_named {name {create 1}} {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    if {$net eq "NULL"} {
        if {!$create} { error "eco: no net $name" }
        set net [odb::dbNet_create $::block [odb_name $name]]
    }
    return $net
}

set added      {}
set is_new     {}
set removed    {}
set touched    {}
set anchors    {}
set by_sources {}
set beside     {}
set stages     {}

set edits [open $env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no cell $master_name" }
            set inst [odb::dbInst_create $block $master [odb_name $name]]
            lappend added $inst
            dict set is_new [$inst getName] 1
        }
        connect {
            lassign $fields - name pin net_name
            set net [net_named $net_name]
            set iterm [[inst_named $name] findITerm $pin]
            # The pin's old net loses its wire to the pin, so it is routed again
            set previous [$iterm getNet]
            if {$previous ne "NULL"} { dict set touched [$previous getName] $previous }
            $iterm connect $net
            dict set touched [$net getName] $net
        }
        move_loads {
            lassign $fields - old_name new_name keep scope
            set old  [net_named $old_name 0]
            set new  [net_named $new_name]
            set keep [[inst_named $keep] getName]
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $keep} continue
                if {$scope ne "" && ![under [$iterm getInst] $scope]} continue
                $iterm disconnect
                $iterm connect $new
            }
            dict set touched [$old getName] $old
            dict set touched [$new getName] $new
        }
        near {
            lassign $fields - name prefix side
            set name [[inst_named $name] getName]
            dict set anchors $name $prefix
            if {$side eq "sources"} { dict set by_sources $name 1 }
        }
        beside {
            lassign $fields - name original
            dict set beside [[inst_named $name] getName] [inst_named $original]
        }
        flop {
            set prefixes [lassign $fields - name]
            dict set stages [[inst_named $name] getName] $prefixes
        }
        remove {
            set inst [inst_named [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} { dict set touched [$net getName] $net }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        default { error "eco: unknown edit: $line" }
    }
}
close $edits

# ==============================================================================
# Placement of the new cells
# ==============================================================================

set centres {}
foreach prefix [lsort -unique [dict values $anchors]] {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![under $inst $prefix] || [dict exists $is_new [$inst getName]]} continue
        incr x [lindex [$inst getLocation] 0]
        incr y [lindex [$inst getLocation] 1]
        incr count
    }
    if {!$count} { error "eco: no placed cell under $prefix" }
    dict set centres $prefix [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The new cells start at the centre of their anchor, and then move for a few
# rounds to the weighted mean of their connections: the driver of each input
# and the loads of each output. A base cell that drives only new cells
# weighs four times any other, since its wire can't be repaired. A base net
# with base loads of its own does not pull, and gets a buffer below where
# its new loads lie far. A cell marked sources follows only the drivers of its
# inputs, so that it sits by them and drives the long wire itself, and the
# other cells do not follow it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Scan data inputs are left out, since shift timing has room to spare.
proc base_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [dict exists $::is_new [[$iterm getInst] getName]]} continue
        if {[[$iterm getMTerm] getName] ne "SCD"} { incr count }
    }
    return $count
}

set sources {}
foreach inst $added {
    set follow_inputs [dict exists $by_sources [$inst getName]]
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set neighbours [driver_of $net]
        } elseif {$follow_inputs} {
            continue
        } else {
            set neighbours [lmap other [$net getITerms] { expr {[$other getInst] eq $inst ? [continue] : [$other getInst]} }]
        }
        foreach neighbour $neighbours {
            if {$neighbour eq ""} continue
            if {[dict exists $is_new [$neighbour getName]]} {
                set weight [expr {$follow_inputs || ![dict exists $by_sources [$neighbour getName]]}]
            } elseif {![$iterm isInputSignal]} {
                set weight 1
            } elseif {[base_loads $net] == 0} {
                set weight 4
            } else {
                set weight $follow_inputs
            }
            if {$weight} { lappend others $neighbour $weight }
        }
    }
    if {[dict exists $beside [$inst getName]]} {
        # A copy of a base cell stands where that cell stands, on the same
        # wires, and does not move with the others
        dict set sources $inst {}
        $inst setLocation {*}[[dict get $beside [$inst getName]] getLocation]
        continue
    }
    dict set sources $inst $others
    $inst setLocation {*}[dict get $centres [dict get $anchors [$inst getName]]]
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set others [dict get $sources $inst]
        if {![llength $others]} continue
        set x 0
        set y 0
        set total 0
        foreach {other weight} $others {
            incr x [expr {$weight * [lindex [$other getLocation] 0]}]
            incr y [expr {$weight * [lindex [$other getLocation] 1]}]
            incr total $weight
        }
        $inst setLocation [expr {$x / $total}] [expr {$y / $total}]
    }
}

# A new cell far from the base cell that drives one of its inputs would hang
# a long wire on a base net, which slows the base paths through that driver.
# Such loads take a buffer beside the driver instead, and the long wire is
# then the ECO's own net. A copy of a base cell takes no buffer, since it
# stands where its original already loads that net.
set tap_distance [expr {25 * [$block getDbUnitsPerMicron]}]
set tap_master   [$db findMaster sky130_fd_sc_hd__buf_2]
set taps 0
set fed {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        dict set fed [$net getName] $net
    }
}
foreach net [dict values $fed] {
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $is_new [$driver getName]] || ![base_loads $net]} continue
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![dict exists $is_new [$load getName]] || [$iterm isOutputSignal]} continue
        if {[dict exists $beside [$load getName]]} continue
        lassign [$load getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_distance} { lappend far $iterm }
    }
    if {![llength $far]} continue
    regexp {^(.*?\.u_lane\.)} [[[lindex $far 0] getInst] getName] - lane
    set name ${lane}eco_tap$taps
    set buffer [odb::dbInst_create $block $tap_master $name]
    set tapped [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tapped
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $tapped
    }
    $buffer setLocation $driver_x $driver_y
    lappend added $buffer
    dict set is_new [$buffer getName] 1
    dict set touched [$net getName] $net
    dict set touched [$tapped getName] $tapped
    incr taps
}
puts "eco: $taps base nets reach far new cells through a buffer by their driver"

# A base net that the edits gave new loads, such as the old data of a
# register input that a new gate takes over, is left free for repair, which
# may buffer it where the new loads break a limit. Its base driver and
# loads keep their sizes and places.
set fed_only {}
foreach net [dict values $touched] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $is_new [$driver getName]]} continue
    dict set fed_only [$net getName] 1
}
puts "eco: [dict size $fed_only] base nets have new loads and are repaired with the new cells"
foreach inst $added { $inst setPlacementStatus PLACED }

global_connect
place_new_cells

# ==============================================================================
# New flops: clock and scan
# ==============================================================================

# A new flop takes the clock leaf and scan enable of the nearest scan flop of
# its own pipeline stage, and enters that flop's scan chain just ahead of it.
# The flop was placed by its loads, so the leaf is the one that clocks the
# registers beside them.
foreach inst $added {
    if {![dict exists $stages [$inst getName]]} continue
    set prefixes [dict get $stages [$inst getName]]
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {[dict exists $is_new [$other getName]]} continue
        if {![string match sky130_fd_sc_hd__sdf* [[$other getMaster] getName]]} continue
        if {![under_any $other $prefixes]} continue
        set distance [expr {abs([lindex [$other getLocation] 0] - [lindex [$inst getLocation] 0]) \
                          + abs([lindex [$other getLocation] 1] - [lindex [$inst getLocation] 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no scan flop under $prefixes for [$inst getName]" }

    set clock  [[$best findITerm CLK] getNet]
    set enable [[$best findITerm SCE] getNet]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SCE] connect $enable
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    set q_net [[$inst findITerm Q] getNet]
    [$best findITerm SCD] connect $q_net
    foreach net [list $clock $enable $scan_in $q_net] {
        dict set touched [$net getName] $net
    }
    puts [format "eco: %s on %s, scanned ahead of %s, %.1f um away" [$inst getName] [$clock getName] \
              [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ==============================================================================
# Electrical repair of the new cells
# ==============================================================================

# The new gates are sized for their loads, and their long nets buffered, on
# wires estimated from the placement.
estimate_parasitics -placement
hold_base 1
repair_design -slew_margin $final_slew_margin -cap_margin $final_cap_margin
hold_base 0
place_new_cells

# ==============================================================================
# Disturbance
# ==============================================================================

# Cells that are new, moved or of another size than at the start
proc disturbance {} {
    set ::added   {}
    set ::moved   {}
    set ::resized {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[is_physical $inst]} continue
        if {![dict exists $::start $name]} {
            lappend ::added $inst
            continue
        }
        lassign [dict get $::start $name] x y orient master
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend ::moved $name }
        if {[[$inst getMaster] getName] ne $master} { lappend ::resized $name }
    }
    set summary [open $::out/eco_cells.rpt w]
    puts $summary [format "cells added      %6d" [llength $::added]]
    puts $summary [format "cells removed    %6d" [llength $::removed]]
    puts $summary [format "cells moved      %6d" [llength $::moved]]
    puts $summary [format "cells resized    %6d" [llength $::resized]]
    puts $summary [format "nets touched     %6d" [dict size $::touched]]
    foreach name $::moved { puts $summary "moved $name" }
    close $summary
    puts [format "eco: %d added, %d removed, %d moved, %d resized" \
              [llength $::added] [llength $::removed] [llength $::moved] [llength $::resized]]
    if {[llength $::added] + [llength $::removed] + [llength $::moved] > $::cell_limit} {
        error "eco: cells added, removed or moved above $::cell_limit"
    }
}
disturbance

# ==============================================================================
# Routing
# ==============================================================================

# Every net whose pins changed or moved loses its wires and is routed again.
proc touch_cells {names} {
    foreach name $names {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
        }
    }
}

proc route_touched {} {
    foreach net [dict values $::touched] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $::out/congestion.rpt

    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::out/drc.rpt -verbose 1

    # Rerouted nets can break antenna rules again
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $::antenna_diode -iterations 5 -ratio_margin $::antenna_margin
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $::out/drc.rpt -verbose 1
    }
}

if {$route} {
    touch_cells $moved
    route_touched

    # Slew and load are repaired again on the extracted wires, on the new
    # cells and the nets that only they load, since the estimate before
    # routing reads some long new wires short.
    extract_parasitics -ext_model_file $env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
    global_route -start_incremental
    hold_base 1
    repair_design -slew_margin $final_slew_margin -cap_margin $final_cap_margin
    hold_base 0
    place_new_cells
    disturbance
    touch_cells [concat $moved $resized [lmap inst $added { $inst getName }]]
    route_touched

    # Setup is repaired on the extracted wires, on the new cells and nets
    # alone, wherever the ECO left the flow's worst slack below the base's.
    extract_parasitics -ext_model_file $env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
    if {[sta::worst_slack -max] < min(0, $wns_before)} {
        global_route -start_incremental
        hold_base 1
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_last_gasp \
            -skip_placing_again
        hold_base 0
        place_new_cells

        disturbance
        touch_cells [concat $moved $resized [lmap inst $added { $inst getName }]]
        route_touched
    }

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

set diodes [llength [lmap inst $added { expr {[string match *diode* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
disturbance

# ==============================================================================
# Timing and results
# ==============================================================================

lassign [timing_figures] wns_after tns_after hold_after hold_tns_after
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends.rpt
set eco_pins [get_pins -quiet -of_objects [get_cells -quiet [list *.eco_*]]]
if {[llength $eco_pins]} {
    report_checks -path_delay max -through $eco_pins -group_path_count 8 -digits 3 > $out/eco_paths.rpt
    report_checks -path_delay min -through $eco_pins -group_path_count 8 -digits 3 > $out/eco_hold_paths.rpt
}

set summary [open $out/eco_cells.rpt a]
puts $summary [format "antenna diodes   %6d" $diodes]
puts $summary [format "setup WNS before %9.3f ns" $wns_before]
puts $summary [format "setup WNS after  %9.3f ns" $wns_after]
puts $summary [format "setup TNS before %9.2f ns" $tns_before]
puts $summary [format "setup TNS after  %9.2f ns" $tns_after]
puts $summary [format "hold WNS before  %9.3f ns" $hold_before]
puts $summary [format "hold WNS after   %9.3f ns" $hold_after]
close $summary

write_db      $out/eco.odb
write_def     $out/eco.def
write_verilog $out/eco.v

if {$route} {
    check_antennas -report_file $out/antenna.rpt
    detailed_route -check_only -output_drc $out/drc_final.rpt
}
