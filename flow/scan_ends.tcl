# ------------------------------------------------------------------------------
# scan_ends.tcl : no scan chain ends on a synchronizer's first stage
# ------------------------------------------------------------------------------

# The stitch after global placement sees a synchronizer's data source through
# buffers only. Placement's own buffering can put an inverter pair there, and
# release 1.3's first gated layout ended the APB chain on
# u_bridge.u_status_sync.stage1[1]. On the routed level, each chain's last
# flop that is no first stage moves to the end of its chain, and only the scan
# inputs whose source changes are connected again, so a second pass changes
# nothing. Procedures here follow buffers, inverters and delay cells.

proc scan_is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(\w*buf\w*|clkinv\w*|inv|dlygate\w*|dlymetal\w*)_[0-9]+$} [[$inst getMaster] getName]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# The clock port behind a clock pin, through tree cells and clock gates
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} { return "" }
        set through "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set through [$iterm getNet]; break }
        }
        set net $through
    }
    return ""
}

proc scan_clock_of {inst} {
    set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
    return [scan_clock_port [[$inst findITerm $pin] getNet]]
}

# What drives a net through repeaters: a flop, a tie cell, the ports or other logic
proc scan_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port ""] }
        set driver [scan_driver $net]
        if {$driver eq ""} { return [list none ""] }
        set master [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master]} { return [list flop $driver] }
        if {[string match sky130_fd_sc_hd__conb* $master]} { return [list tie ""] }
        if {![scan_is_repeater $driver]} { return [list logic ""] }
        set net [[$driver findITerm A] getNet]
    }
    return [list none ""]
}

# A first stage takes a flop of the other clock, a constant or a port
proc scan_first_stage {inst} {
    lassign [scan_source [[$inst findITerm D] getNet]] kind source
    if {$kind in {tie port}} { return 1 }
    if {$kind eq "flop" && [scan_clock_of $source] ne [scan_clock_of $inst]} { return 1 }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 1 }
    }
    return 0
}

proc scan_q_net {inst} {
    return [[$inst findITerm Q] getNet]
}

# Chains as the stitch wrote them, checked against the scan inputs' nets
proc read_scan_chains {file} {
    set chains {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain\s+(\d+)} $line -> index]} { dict set chains $index {}; continue }
        set name [string trim $line]
        if {$name eq ""} continue
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { error "scan_ends: no flop $name" }
        dict lappend chains $index $inst
    }
    close $handle
    return $chains
}

# A net left without loads loses the repeaters that drove it
proc scan_drop_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        if {$loads} return
        set driver [scan_driver $net]
        if {$driver eq "" || ![scan_is_repeater $driver]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Moves a pin to the Q net of a new predecessor, dropping what fed it before
proc scan_reconnect {iterm source} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [scan_q_net $source]
    scan_drop_unloaded $old
}

proc end_chains_off_first_stages {file} {
    set moved 0
    dict for {index chain} [read_scan_chains $file] {
        for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
            if {![scan_first_stage [lindex $chain $position]]} break
        }
        if {$position < 0} { error "scan_ends: chain $index holds only first stages" }
        if {$position == [llength $chain] - 1} continue
        if {$position == 0} { error "scan_ends: chain $index would need a new first flop" }
        set last [lindex $chain $position]
        set order [linsert [lreplace $chain $position $position] end $last]

        # Only scan inputs whose predecessor changes are connected again
        for {set k 1} {$k < [llength $order]} {incr k} {
            set inst [lindex $order $k]
            set before [lindex [scan_source [[$inst findITerm SCD] getNet]] 1]
            set after  [lindex $order [expr {$k - 1}]]
            if {$before ne $after} { scan_reconnect [$inst findITerm SCD] $after }
        }
        # The repeater farthest from scan_out whose input net feeds nothing
        # else, so that no functional load follows the new last flop
        set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
        set buffer ""
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [scan_driver $net]
            if {$driver eq "" || ![scan_is_repeater $driver]} break
            set buffer $driver
            set net [[$driver findITerm A] getNet]
            set loads 0
            foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
            if {$loads > 1} break
        }
        if {$buffer eq ""} { error "scan_ends: no buffer before scan_out\[$index\]" }
        if {[lindex [scan_source [[$buffer findITerm A] getNet]] 1] eq $last} continue
        scan_reconnect [$buffer findITerm A] $last
        puts "scan_ends: chain $index now ends on [$last getName]"
        incr moved
    }
    return $moved
}
