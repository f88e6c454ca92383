# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ------------------------------------------------------------------------------

# Chains 0 to 14 hold the core_clk flops and chain 15 the apb_clk flops. Each
# chain covers a vertical strip of the block, runs north on the west half of
# the strip and back south on the east half, so that it starts and ends near
# the scan ports on the south edge.

set clock_ports {core_clk apb_clk}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates; "" where the clock comes from logic.
proc clock_port_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set through ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set through [$iterm getNet]; break }
        }
        if {$through eq ""} { return "" }
        set net $through
    }
    return ""
}

proc is_scan_flop {inst} { string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName] }

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# The flop driving a net, through buffers only
proc flop_behind {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[is_scan_flop $driver]} { return $driver }
        if {![string match sky130_fd_sc_hd__*buf* [[$driver getMaster] getName]]} { return "" }
        set net [net_of $driver A]
    }
    return ""
}

# ==============================================================================
# Flops by clock
# ==============================================================================

set domain {}
set flops  {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
    set port [clock_port_of [net_of $inst $clock_pin]]
    if {$port ni $clock_ports} { error "[$inst getName]: clock comes from no clock port" }
    dict set domain $inst $port
    dict lappend flops $port $inst
}

# A tie cell, seen through buffers
proc tied {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__conb* $master]} { return 1 }
        if {![string match sky130_fd_sc_hd__*buf* $master]} { return 0 }
        set net [net_of $driver A]
    }
    return 0
}

# Logic fed by block ports alone, a few gates deep (a reset pin, or the AND
# of both reset pins)
proc from_ports {net depth} {
    if {$net eq "NULL" || $depth > 4} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [is_scan_flop $driver]} { return 0 }
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![from_ports [$iterm getNet] [expr {$depth + 1}]]} { return 0 }
    }
    return 1
}

# A synchronizer's first stage takes its data from a flop of the other clock,
# or a constant under a reset that leaves at once, or the reset pins through
# logic (the bridge's synchronizers, which have no asynchronous clear). The
# reset net is buffered by the time the chains are stitched, so a constant
# data input alone marks a reset synchronizer. No chain may end on either.
proc first_stage {inst} {
    set source [flop_behind [net_of $inst D]]
    if {$source ne "" && [dict get $::domain $source] ne [dict get $::domain $inst]} { return 1 }
    if {[tied [net_of $inst D]]} { return 1 }
    if {[from_ports [net_of $inst D] 0]} { return 1 }
    foreach pin {RESET_B SET_B} {
        set net [net_of $inst $pin]
        if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ==============================================================================
# Chain order
# ==============================================================================

# Falling-edge flops lead their chain, since a rising-edge flop ahead of
# one would pass the same bit to it in one cycle.
proc falling_first {chain} {
    set falling [lmap inst $chain { expr {[$inst findITerm CLK_N] ne "NULL" ? $inst : [continue]} }]
    set rising  [lmap inst $chain { expr {[$inst findITerm CLK_N] eq "NULL" ? $inst : [continue]} }]
    concat $falling $rising
}

proc serpentine {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $north $south] { lindex $entry 0 }
}

proc strip_chains {insts count} {
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]] { lindex $entry 0 }]
    set chains {}
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        lappend chains [falling_first [serpentine [lrange $by_x $first $last]]]
    }
    return $chains
}

set chains [strip_chains [dict get $flops core_clk] $scan_chains_core]
lappend chains {*}[strip_chains [dict get $flops apb_clk] $scan_chains_apb]

# ==============================================================================
# Stitching
# ==============================================================================

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set chain_file [open $out/scan_chains.txt w]
set index 0
foreach chain $chains {
    # The last flop that is no first stage ends the chain
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $chain $position]]} break
    }
    if {$position < 0} { error "chain $index holds only synchronizer first stages" }
    set last [lindex $chain $position]
    set chain [linsert [lreplace $chain $position $position] end $last]

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # scan_out leaves its tie cell for the last flop of the chain
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain$index"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set pin_box [$out_port getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 20 * $dbu}]
    $buffer setPlacementStatus PLACED
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[string match sky130_fd_sc_hd__conb* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }

    set clock [dict get $domain [lindex $chain 0]]
    puts $chain_file "chain $index $clock [llength $chain]"
    foreach inst $chain { puts $chain_file "  [$inst getName]" }
    puts [format "scan chain %2d  %-8s %6d flops" $index $clock [llength $chain]]
    incr index
}
close $chain_file

global_connect
