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

read_sdc $env(FUNC_SDC)
read_wire_values

set route       $env(ECO_ROUTE)
set cell_limit  400
set fill_cells  {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==============================================================================
# Start state
# ==============================================================================

estimate_parasitics -placement
set wns_before [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 5 -format end > $out/setup_ends_before.rpt

set start {}
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    dict set start [$inst getName] [list {*}$location [$inst getOrient] [$inst getPlacementStatus]]
}

if {$route} {
    remove_fillers
    global_route -start_incremental
}

# ==============================================================================
# Netlist edits
# ==============================================================================

# Edit lines: cell NAME MASTER, connect NAME PIN NET, move_loads NET NEW KEEP,
# near NAME PREFIX [sources], remove NAME. Names come unescaped from the
# netlist.
proc odb_name {name} { string map {[ \\[ ] \\]} $name }
proc under {inst prefix} { expr {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} }

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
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
            set inst [$block findInst $name]
            set net  [net_named $net_name]
            [$inst findITerm $pin] connect $net
            dict set touched [$net getName] $net
        }
        move_loads {
            lassign $fields - old_name new_name keep
            set old  [$block findNet $old_name]
            set new  [net_named $new_name]
            set keep [[$block findInst $keep] getName]
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $keep} continue
                $iterm disconnect
                $iterm connect $new
            }
            dict set touched [$old getName] $old
            dict set touched [$new getName] $new
        }
        near {
            lassign $fields - name prefix side
            set name [[$block findInst $name] getName]
            dict set anchors $name $prefix
            if {$side eq "sources"} { dict set by_sources $name 1 }
        }
        remove {
            set inst [$block findInst [lindex $fields 1]]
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
    dict set centres $prefix [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The new cells start at the centre of their rounding stage, and then move
# for a few rounds to the mean of the cells on their nets. A cell marked
# sources follows only the cells that drive its inputs, so that it sits by
# them and drives the long wire itself, and the other cells do not follow it.
set sources {}
foreach inst $added {
    set follow_inputs [dict exists $by_sources [$inst getName]]
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$follow_inputs && ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {!$follow_inputs && [dict exists $by_sources [$neighbour getName]]} continue
            if {$follow_inputs && ![$other isOutputSignal]} continue
            lappend others $neighbour
        }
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
        foreach other $others {
            incr x [lindex [$other getLocation] 0]
            incr y [lindex [$other getLocation] 1]
        }
        $inst setLocation [expr {$x / [llength $others]}] [expr {$y / [llength $others]}]
    }
}
foreach inst $added { $inst setPlacementStatus PLACED }

global_connect

# Only the new cells may move: every other cell is locked for legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ==============================================================================
# New flops: clock and scan
# ==============================================================================

# A new flop takes the clock net of the nearest flop of its rounding stage and
# enters the scan chain just ahead of it.
foreach inst $added {
    if {![[$inst getMaster] isSequential]} continue
    set prefix [dict get $anchors [$inst getName]]
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {![under $other $prefix] || [dict exists $is_new [$other getName]]} continue
        if {![string match sky130_fd_sc_hd__sdf* [[$other getMaster] getName]]} continue
        set distance [expr {abs([lindex [$other getLocation] 0] - [lindex [$inst getLocation] 0]) \
                          + abs([lindex [$other getLocation] 1] - [lindex [$inst getLocation] 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no scan flop beside [$inst getName]" }

    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $q_net
    }
    [$best findITerm SCD] connect $q_net
    foreach net [list $scan_in $q_net [[$best findITerm CLK] getNet]] {
        dict set touched [$net getName] $net
    }
    puts "eco: [$inst getName] clocked and scanned beside [$best getName]"
}

# ==============================================================================
# Disturbance
# ==============================================================================

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}

set changed [expr {[llength $added] + [llength $removed] + [llength $moved]}]
set summary [open $out/eco_cells.rpt w]
puts $summary [format "cells added      %6d" [llength $added]]
puts $summary [format "cells removed    %6d" [llength $removed]]
puts $summary [format "cells moved      %6d" [llength $moved]]
puts $summary [format "nets touched     %6d" [dict size $touched]]
foreach name $moved { puts $summary "moved $name" }
close $summary
puts [format "eco: %d added, %d removed, %d moved" [llength $added] [llength $removed] [llength $moved]]
if {$changed > $cell_limit} {
    error "eco: $changed cells added, removed or moved, above $cell_limit"
}

# ==============================================================================
# Routing
# ==============================================================================

# Every net whose pins changed or moved loses its wires and is routed again.
if {$route} {
    foreach name $moved {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $out/congestion.rpt

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/drc.rpt -verbose 1

    # Rerouted nets can break antenna rules again
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas -iterations 5 -ratio_margin 30
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $out/drc.rpt -verbose 1
    }

    filler_placement $fill_cells
    global_connect
}

# ==============================================================================
# Timing and results
# ==============================================================================

if {$route} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set wns_after [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends.rpt
set eco_nets [get_nets -quiet -hierarchical *u_round.eco_*]
if {[llength $eco_nets]} {
    report_checks -path_delay max -through $eco_nets -group_path_count 8 -digits 3 > $out/eco_paths.rpt
}

set summary [open $out/eco_cells.rpt a]
puts $summary [format "setup WNS before %9.3f ns" $wns_before]
puts $summary [format "setup WNS after  %9.3f ns" $wns_after]
close $summary

write_db      $out/eco.odb
write_def     $out/eco.def
write_verilog $out/eco.v
