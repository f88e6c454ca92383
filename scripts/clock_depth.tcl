# ------------------------------------------------------------------------------
# clock_depth.tcl : depth and wire length of each clock tree, sink by sink
# ------------------------------------------------------------------------------
#
# Walks each clock from its port through the cells of the tree (buffers,
# inverters and clock gates) to the sinks (registers and SRAM clock pins), and
# writes for each clock the spread of cells between the port and a sink, the
# Manhattan length from the port to a sink along the tree, and the deepest
# path cell by cell with its placement. Reads a saved database only; no
# timing. Settings: DB (the .odb), OUT (report file), CLOCK_PORTS.

read_db $env(DB)
set block [ord::get_db_block]
set out [open $env(OUT) w]

# A cell of the tree passes the clock on from its one output; every other
# cell that the clock reaches is a sink.
proc is_tree_cell {master} {
    return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|dlclkp|sdlclkp|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_} [$master getName]]
}

proc short_hops {start path} {
    set count 0
    set from $start
    foreach hop [lrange $path 0 end-1] {
        lassign $hop name master x y
        if {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) < 20.0} { incr count }
        set from [list $x $y]
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

foreach port_name [split $env(CLOCK_PORTS)] {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "clock_depth: no port $port_name" }
    set pin_box [$bterm getBBox]
    set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]]

    # Breadth first: each entry is a net, the depth of its driver (cells of
    # the tree from the port), the way so far in um and the path of cells.
    set queue [list [list [$bterm getNet] 0 0.0 $start {}]]
    set sinks 0
    set depths {}
    set lengths {}
    set straights {}
    set deepest {}
    set deepest_depth -1
    set least_padded {}
    set least_short 1000000
    set longest 0.0
    set cells 0
    while {[llength $queue]} {
        set entry [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign $entry net depth way from path
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set here [centre $inst]
            set step [expr {abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1])}]
            set master [$inst getMaster]
            if {[is_tree_cell $master] && ![$master isBlock]} {
                # Clock gates pass the clock from CLK to GCLK; a buffer from A to X.
                set pin_name [[$iterm getMTerm] getName]
                if {$pin_name ni {A CLK}} { continue }
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$way + $step}] $here \
                            [concat $path [list [list [$inst getName] [$master getName] {*}$here]]]]
                    }
                }
            } else {
                incr sinks
                lappend depths $depth
                set length [expr {$way + $step}]
                lappend lengths $length
                lappend straights [expr {abs([lindex $here 0] - [lindex $start 0]) + abs([lindex $here 1] - [lindex $start 1])}]
                if {$length > $longest} { set longest $length }
                # Hops of under 20 um between cells of the tree are padding
                # that balances a branch against a longer one; the branch
                # with the fewest sets the tree's latency.
                set full [concat $path [list [list "[$inst getName]/[[$iterm getMTerm] getName]" [$master getName] {*}$here]]]
                set short [short_hops $start $full]
                if {$short < $least_short || ($short == $least_short && $depth > [llength $least_padded] - 1)} {
                    set least_short $short
                    set least_padded $full
                }
                if {$depth > $deepest_depth} {
                    set deepest_depth $depth
                    set deepest [concat $path [list [list "[$inst getName]/[[$iterm getMTerm] getName]" [$master getName] {*}$here]]]
                }
            }
        }
    }
    if {$sinks == 0} { error "clock_depth: clock $port_name reaches no sink" }

    # Spread of the depth, sink by sink
    set histogram [dict create]
    foreach depth $depths { dict incr histogram $depth }
    set sorted [lsort -real $lengths]
    puts $out "clock port $port_name: $sinks sinks, $cells cells of the tree"
    puts $out [format "  cells from port to sink: %d to %d" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    foreach depth [lsort -integer [dict keys $histogram]] {
        puts $out [format "    %3d cells  %6d sinks" $depth [dict get $histogram $depth]]
    }
    puts $out [format "  way along the tree, port to sink (um): median %.0f, longest %.0f" \
        [lindex $sorted [expr {[llength $sorted] / 2}]] $longest]
    set straight [lsort -real $straights]
    puts $out [format "  straight from the port, x plus y (um): median %.0f, longest %.0f" \
        [lindex $straight [expr {[llength $straight] / 2}]] [lindex $straight end]]
    foreach {title chosen} [list "deepest path" $deepest "least padded path ($least_short hops under 20 um)" $least_padded] {
    puts $out "  $title, from the port:"
    set from $start
    foreach hop $chosen {
        lassign $hop name master x y
        set step [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
        puts $out [format "    %-48s %-32s %8.1f %8.1f  %6.0f um" $name [string map {sky130_fd_sc_hd__ {}} $master] $x $y $step]
        set from [list $x $y]
    }
    }
}
close $out
