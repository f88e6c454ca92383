# ------------------------------------------------------------------------------
# scan_order.tcl : scan chains ordered by clock leaf
# ------------------------------------------------------------------------------

# Placement stitches each chain by location before the tree exists, so a
# shift hop often joins two flops whose clocks part near the root, behind two
# different gates. The early and late derates then act on both branches, and
# hold repair pays for that with delay cells on the hop. Once the tree
# stands, each chain keeps its flops, its first and its last flop, and is
# walked leaf by leaf, so that most hops join flops of one leaf buffer.

# A hop to a leaf behind another gate (or from a gated to a free leaf) is
# taken only when no leaf behind the same branch lies within this much more
# of the way (um)
set scan_branch_penalty 150.0

source flow/scan_ends.tcl

# The gate above a clock net through tree cells, or "free"
proc scan_branch {net} {
    set start $net
    if {[info exists ::scan_branch_of($start)]} { return $::scan_branch_of($start) }
    set branch free
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver [scan_driver $net]
        if {$driver eq ""} break
        if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} { set branch [$driver getName]; break }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set ::scan_branch_of($start) $branch
    return $branch
}

proc scan_clock_net {inst} {
    set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
    return [[$inst findITerm $pin] getNet]
}

proc scan_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Hops of a chain: way in um, hops across leaves, hops across branches
proc scan_hops {chain} {
    set way 0.0
    set leaves 0
    set branches 0
    for {set k 1} {$k < [llength $chain]} {incr k} {
        set before [lindex $chain [expr {$k - 1}]]
        set after  [lindex $chain $k]
        set way [expr {$way + [scan_distance [scan_point $before] [scan_point $after]]}]
        set net_before [scan_clock_net $before]
        set net_after  [scan_clock_net $after]
        if {$net_before ne $net_after} { incr leaves }
        if {[scan_branch $net_before] ne [scan_branch $net_after]} { incr branches }
    }
    list $way $leaves $branches
}

# The middle of a chain, leaf by leaf from a point: the next leaf is the
# nearest, with the penalty on a change of branch, and each leaf's flops are
# taken nearest first
proc scan_leaf_order {flops from branch} {
    set groups [dict create]
    foreach inst $flops { dict lappend groups [scan_clock_net $inst] $inst }
    set centres [dict create]
    dict for {net members} $groups {
        set xs 0.0
        set ys 0.0
        foreach inst $members {
            lassign [scan_point $inst] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set count [llength $members]
        dict set centres $net [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }

    set order {}
    while {[dict size $groups]} {
        set best ""
        set best_cost 0.0
        dict for {net centre} $centres {
            set cost [scan_distance $from $centre]
            if {[scan_branch $net] ne $branch} { set cost [expr {$cost + $::scan_branch_penalty}] }
            if {$best eq "" || $cost < $best_cost} { set best $net; set best_cost $cost }
        }
        set members [dict get $groups $best]
        dict unset groups $best
        dict unset centres $best
        set branch [scan_branch $best]
        while {[llength $members]} {
            set nearest 0
            set nearest_way -1
            for {set k 0} {$k < [llength $members]} {incr k} {
                set way [scan_distance $from [scan_point [lindex $members $k]]]
                if {$nearest_way < 0 || $way < $nearest_way} { set nearest $k; set nearest_way $way }
            }
            set inst [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend order $inst
            set from [scan_point $inst]
        }
    }
    return $order
}

# ==============================================================================
# Order and connect
# ==============================================================================

proc order_scan_chains {chain_file report_file new_chain_file} {
    set chains [read_scan_chains $chain_file]
    set report [open $report_file w]
    puts $report [format "%-6s %7s %10s %10s %8s %8s %9s %9s" chain flops "way before" "way after" \
        "leaves" "leaves" "branches" "branches"]
    puts $report [format "%-6s %7s %10s %10s %8s %8s %9s %9s" "" "" "(um)" "(um)" before after before after]
    set written [open $new_chain_file w]
    set totals {0.0 0.0 0 0 0 0}
    dict for {index chain} $chains {
        # Falling-edge flops lead their chain and stay where they are, as do
        # the first rising-edge flop and the last flop
        set lead {}
        foreach inst $chain {
            if {[$inst findITerm CLK_N] eq "NULL"} break
            lappend lead $inst
        }
        set head [lindex $chain [llength $lead]]
        set tail [lindex $chain end]
        set middle [lrange $chain [expr {[llength $lead] + 1}] end-1]
        set order [concat $lead [list $head] \
            [scan_leaf_order $middle [scan_point $head] [scan_branch [scan_clock_net $head]]] [list $tail]]
        if {[llength $order] != [llength $chain] || [llength [lsort -unique $order]] != [llength $chain]} {
            error "scan_order: chain $index lost or doubled a flop"
        }

        for {set k 1} {$k < [llength $order]} {incr k} {
            set inst [lindex $order $k]
            set before [lindex [scan_source [[$inst findITerm SCD] getNet]] 1]
            set after  [lindex $order [expr {$k - 1}]]
            if {$before ne $after} { scan_reconnect [$inst findITerm SCD] $after }
        }

        lassign [scan_hops $chain] way_before leaves_before branches_before
        lassign [scan_hops $order] way_after leaves_after branches_after
        puts $report [format "%-6s %7d %10.0f %10.0f %8d %8d %9d %9d" $index [llength $order] \
            $way_before $way_after $leaves_before $leaves_after $branches_before $branches_after]
        set totals [lmap total $totals value [list $way_before $way_after $leaves_before $leaves_after \
            $branches_before $branches_after] { expr {$total + $value} }]

        puts $written "chain $index [scan_clock_of $head] [llength $order]"
        foreach inst $order { puts $written "  [$inst getName]" }
    }
    puts $report [format "%-6s %7s %10.0f %10.0f %8d %8d %9d %9d" all "" {*}$totals]
    close $report
    close $written
    puts "scan_order: hops across branches [lindex $totals 4] -> [lindex $totals 5],\
          way [format %.0f [lindex $totals 0]] -> [format %.0f [lindex $totals 1]] um"
}
