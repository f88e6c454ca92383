# ------------------------------------------------------------------------------
# clock_trunk.tcl : planned clock distribution from the clock ports to taps
# ------------------------------------------------------------------------------

# Sourced on the placed level ahead of the tree builder, which is then given
# clock_trunk_nets and builds below the taps only. Trial only: release 1.2
# keeps the builder's trees from the ports (runs/cts_24.rst).

# ==============================================================================
# Settings
# ==============================================================================

# The trunk ends at the hub (hub), at one tap for each column (columns), or
# at taps of at most clock_tap_sinks sinks within clock_tap_span (taps).
set clock_trunk_cell     sky130_fd_sc_hd__clkbuf_16
set clock_trunk_segment  1300.0
set clock_trunk_end      taps
set clock_tap_sinks      400
set clock_tap_span       400.0
set clock_fan_loads      16
set clock_trunk_ports    {core_clk}
foreach name {clock_trunk_end clock_trunk_ports clock_tap_sinks clock_tap_span} {
    if {[info exists env([string toupper $name])] && $env([string toupper $name]) ne ""} {
        set $name $env([string toupper $name])
    }
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# ==============================================================================
# Floorplan by query
# ==============================================================================

# Macro boxes in um, grown by the halo, which no trunk cell may enter
set macro_boxes {}
set bank_boxes  {}
set other_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set b [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lappend macro_boxes $b
    if {[string match "u_bank*" [$inst getName]]} { lappend bank_boxes $b } else { lappend other_boxes $b }
}
if {[llength $bank_boxes] == 0} { error "clock_trunk: no bank macros found" }

set core_mid_x [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2.0}]
set core_mid_y [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2.0}]

# Columns: west of the west bank block's east edge, east of the east block's
# west edge, and the centre column between them
set west_edge {}
set east_edge {}
foreach b $bank_boxes {
    lassign $b x0 y0 x1 y1
    if {($x0 + $x1) / 2.0 < $core_mid_x} { lappend west_edge $x1 } else { lappend east_edge $x0 }
}
set column_cuts [list [tcl::mathfunc::max {*}$west_edge] [tcl::mathfunc::min {*}$east_edge]]

# Rows: cut at the middle of the south row channel, of the lane band and of
# the north row channel
set lower_bank_top {}
set upper_bank_bottom {}
set upper_bank_top {}
set lower_bank_bottom {}
foreach b $bank_boxes {
    lassign $b x0 y0 x1 y1
    if {($y0 + $y1) / 2.0 < $core_mid_y} { lappend lower_bank_top $y1; lappend lower_bank_bottom $y0 } \
    else { lappend upper_bank_bottom $y0; lappend upper_bank_top $y1 }
}
set south_row_top    {}
set north_row_bottom {}
foreach b $other_boxes {
    lassign $b x0 y0 x1 y1
    if {($y0 + $y1) / 2.0 < $core_mid_y} { lappend south_row_top $y1 } else { lappend north_row_bottom $y0 }
}
set lane_y [expr {([tcl::mathfunc::max {*}$lower_bank_top] + [tcl::mathfunc::min {*}$upper_bank_bottom]) / 2.0}]
set row_cuts [list \
    [expr {([tcl::mathfunc::max {*}$south_row_top] + [tcl::mathfunc::min {*}$lower_bank_bottom]) / 2.0}] \
    $lane_y \
    [expr {([tcl::mathfunc::max {*}$upper_bank_top] + [tcl::mathfunc::min {*}$north_row_bottom]) / 2.0}]]
puts [format "clock trunk: column cuts %s um, row cuts %s um" \
    [join [lmap v $column_cuts {format %.1f $v}] " "] [join [lmap v $row_cuts {format %.1f $v}] " "]]

# ==============================================================================
# Procedures
# ==============================================================================

proc trunk_index {value cuts} {
    set i 0
    foreach cut $cuts { if {$value >= $cut} { incr i } }
    return $i
}

# A point moved out of any macro and its halo, to the nearest side, and
# into the core
proc trunk_clear {x y} {
    set margin [expr {$::macro_halo + 2.0}]
    foreach b $::macro_boxes {
        lassign $b x0 y0 x1 y1
        set x0 [expr {$x0 - $margin}]; set x1 [expr {$x1 + $margin}]
        set y0 [expr {$y0 - $margin}]; set y1 [expr {$y1 + $margin}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] d x y
        }
    }
    lassign $::core_box cx0 cy0 cx1 cy1
    set x [expr {min(max($x, $cx0 + 5.0), $cx1 - 5.0)}]
    set y [expr {min(max($y, $cy0 + 5.0), $cy1 - 5.0)}]
    return [list $x $y]
}

proc trunk_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# The point at a given way along a path of points joined by straight runs,
# x first on each run
proc trunk_point_at {points way} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set dx [expr {abs($bx - $ax)}]
        set dy [expr {abs($by - $ay)}]
        if {$way <= $dx} {
            return [list [expr {$ax + ($bx > $ax ? $way : -$way)}] $ay]
        }
        set way [expr {$way - $dx}]
        if {$way <= $dy} {
            return [list $bx [expr {$ay + ($by > $ay ? $way : -$way)}]]
        }
        set way [expr {$way - $dy}]
    }
    return [lindex $points end]
}

# Repeaters needed on a path so that no wire between two cells is longer
# than the segment length
proc trunk_repeaters {points} {
    return [expr {max(0, int(ceil([trunk_length $points] / $::clock_trunk_segment)) - 1)}]
}

# Inserts a buffer of the trunk before the given load pins at a point, and
# returns its input pin
proc trunk_cell {name loads point {cell ""}} {
    if {$cell eq ""} { set cell $::clock_trunk_cell }
    lassign [trunk_clear {*}$point] x y
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                  -buffer_name $name -net_name ${name}_net]
    set inst_name [get_full_name $inst]
    lappend ::clock_trunk_cells $inst_name
    set ::trunk_last_net [get_full_name [get_nets -of_objects [get_pins $inst_name/X]]]
    return [get_pins $inst_name/A]
}

# A chain of count repeaters, evenly spaced along the path from its driver's
# point to its load's point, inserted before the load pins; returns the
# chain's input pin (the load pins where the count is 0)
proc trunk_chain {name loads points count} {
    set length [trunk_length $points]
    for {set i $count} {$i >= 1} {incr i -1} {
        set point [trunk_point_at $points [expr {$length * $i / double($count + 1)}]]
        set loads [trunk_cell ${name}_rep$i $loads $point]
    }
    return $loads
}

proc trunk_centre {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [trunk_pin_xy $pin] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc trunk_pin_xy {pin} {
    set iterm [$::block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc trunk_by_x {a b} {
    set xa [lindex [trunk_pin_xy $a] 0]
    set xb [lindex [trunk_pin_xy $b] 0]
    return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}

# The input pins on a net, as timing pins
proc trunk_loads {net_name} {
    set net [$::block findNet $net_name]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    return $pins
}

# ==============================================================================
# core_clk: taps, columns, hub and trunk
# ==============================================================================

set clock_trunk_cells {}
set clock_trunk_nets  {}
set clock_trunk_taps  {}

proc build_core_trunk {port_name} {
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "clock_trunk: no port $port_name" }
    set port_net [$bterm getNet]
    set pin_box [$bterm getBBox]
    set port_xy [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}] \
                      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]]

    set sinks [trunk_loads [$port_net getName]]
    if {$::clock_trunk_end eq "hub"} {
        set hub [build_trunk_hub $port_name $port_xy $sinks]
        lappend ::clock_trunk_nets $::trunk_last_net
        return
    }

    # Clock gates get a tap each, so that the trees behind them start as
    # early as the others
    set gates {}
    set others {}
    foreach pin $sinks {
        if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} { lappend gates $pin } else { lappend others $pin }
    }

    # Sinks by tap area: columns at the bank blocks' inner edges, rows at the
    # middles of the row channels and of the lane band
    array set area {}
    set gate_index 0
    foreach pin $gates {
        lassign [trunk_pin_xy $pin] x y
        set area([trunk_index $x $::column_cuts],g[incr gate_index]) [list $pin]
    }
    foreach pin $others {
        lassign [trunk_pin_xy $pin] x y
        if {$::clock_trunk_end eq "columns"} {
            lappend area([trunk_index $x $::column_cuts],c) $pin
        } else {
            lappend area([trunk_index $x $::column_cuts],[trunk_index $y $::row_cuts]) $pin
        }
    }

    # An area with more than clock_tap_sinks sinks, or wider or taller than
    # clock_tap_span, is halved at the median along its longer side, so that
    # the trees below the taps are small and of about the same depth
    set split [expr {$::clock_trunk_end eq "taps"}]
    while {$split} {
        set split 0
        foreach key [array names area] {
            set pins $area($key)
            set xs [lmap pin $pins {lindex [trunk_pin_xy $pin] 0}]
            set ys [lmap pin $pins {lindex [trunk_pin_xy $pin] 1}]
            set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $pins] <= $::clock_tap_sinks && max($width, $height) <= $::clock_tap_span} continue
            if {[llength $pins] < 2} continue
            set axis [expr {$width >= $height ? 0 : 1}]
            set order [lsort -real -indices [expr {$axis == 0 ? $xs : $ys}]]
            set half [expr {[llength $pins] / 2}]
            unset area($key)
            set area(${key}a) [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $pins $i}]
            set area(${key}b) [lmap i [lrange $order $half end] {lindex $pins $i}]
            set split 1
        }
    }

    # One tap buffer at the centre of each area's sinks
    array set taps {}
    foreach key [lsort [array names area]] {
        lassign [split $key ,] column row
        set point [trunk_centre $area($key)]
        set name trunk_${port_name}_tap_${column}_${row}
        set taps($column,$row) [list [trunk_cell $name $area($key) $point] [trunk_clear {*}$point]]
        lappend ::clock_trunk_nets $::trunk_last_net
        lappend ::clock_trunk_taps [lindex $::clock_trunk_cells end]
    }
    puts [format "clock trunk: %s: %d taps, %d of them for clock gates" $port_name [array size taps] [llength $gates]]

    set columns [lsort -unique [lmap key [array names taps] {lindex [split $key ,] 0}]]
    array set column_xy {}
    array set column_cell {}
    if {$::clock_trunk_end eq "columns"} {
        foreach column $columns {
            set column_xy($column) [lindex $taps($column,c) 1]
            set column_cell($column) [lindex $taps($column,c) 0]
        }
        build_trunk_columns $port_name $port_xy [array get column_xy] [array get column_cell] {}
        return
    }

    # The taps of the clock gates hang on the hub, each over its own branch,
    # since the gate and the tree behind it take longer than the other taps'
    # trees
    set direct {}
    foreach key [lsort [array names taps *,g*]] {
        lassign [split $key ,] column row
        lappend direct [list trunk_${port_name}_branch_$row {*}$taps($key)]
        unset taps($key)
    }

    # Each column has a fan cell in the lane band at the mean x of its taps,
    # which drives one branch cell for each tap beside it. A branch cell
    # drives the wire to its tap, with as many repeaters as the longest
    # branch of the clock needs.
    set tap_repeaters 0
    foreach column $columns {
        set xs [lmap key [array names taps $column,*] {lindex $taps($key) 1 0}]
        set column_xy($column) [trunk_clear [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $::lane_y]
        foreach key [array names taps $column,*] {
            set tap_repeaters [expr {max($tap_repeaters, [trunk_repeaters [list $column_xy($column) [lindex $taps($key) 1]]])}]
        }
    }
    foreach column $columns {
        set branches {}
        foreach key [lsort [array names taps $column,*]] {
            set row [lindex [split $key ,] 1]
            set path [list $column_xy($column) [list [lindex $column_xy($column) 0] [lindex $taps($key) 1 1]] [lindex $taps($key) 1]]
            set branch [trunk_chain trunk_${port_name}_c${column}r${row} [lindex $taps($key) 0] $path $tap_repeaters]
            lappend branches [trunk_cell trunk_${port_name}_branch_${column}_${row} $branch $column_xy($column)]
        }

        # A fan cell drives at most clock_fan_loads branch cells
        set fans {}
        for {set first 0} {$first < [llength $branches]} {incr first $::clock_fan_loads} {
            set group [lrange $branches $first [expr {$first + $::clock_fan_loads - 1}]]
            lappend fans [trunk_cell trunk_${port_name}_fan_${column}_[llength $fans] $group $column_xy($column)]
        }
        set column_cell($column) $fans
    }
    build_trunk_columns $port_name $port_xy [array get column_xy] [array get column_cell] $direct
    puts [format "clock trunk: %s: %d repeaters a tap branch" $port_name $tap_repeaters]
}

# The hub in the lane band, in the middle of the column buffers, with the
# same number of repeaters on each column's branch, and the trunk from the
# port to the hub
proc build_trunk_columns {port_name port_xy column_points column_cells direct} {
    array set column_xy $column_points
    array set column_cell $column_cells
    set columns [lsort [array names column_xy]]
    set xs [lmap column $columns {lindex $column_xy($column) 0}]
    set hub_xy [trunk_clear [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] $::lane_y]
    set column_repeaters 0
    foreach column $columns {
        set column_repeaters [expr {max($column_repeaters, [trunk_repeaters [list $hub_xy $column_xy($column)]])}]
    }
    set loads {}
    foreach column $columns {
        set branch [trunk_chain trunk_${port_name}_c${column} $column_cell($column) [list $hub_xy $column_xy($column)] $column_repeaters]
        lappend loads [trunk_cell trunk_${port_name}_column_$column $branch $hub_xy]
    }
    foreach entry $direct {
        lassign $entry name tap point
        set path [list $hub_xy [list [lindex $point 0] [lindex $hub_xy 1]] $point]
        set branch [trunk_chain $name $tap $path [trunk_repeaters $path]]
        lappend loads [trunk_cell $name $branch $hub_xy]
    }
    set hub [trunk_cell trunk_${port_name}_hub $loads $hub_xy]
    build_trunk_root $port_name $port_xy $hub $hub_xy
    puts [format "clock trunk: %s: %d columns, %d repeaters a column branch" $port_name [llength $columns] $column_repeaters]
}

# One hub in the lane band at the middle of the sinks' x, driving them all
proc build_trunk_hub {port_name port_xy sinks} {
    set hub_xy [trunk_clear [lindex [trunk_centre $sinks] 0] $::lane_y]
    set hub [trunk_cell trunk_${port_name}_hub $sinks $hub_xy]
    set net $::trunk_last_net
    build_trunk_root $port_name $port_xy $hub $hub_xy
    set ::trunk_last_net $net
    return $hub
}

# From the port through the gap of the south macro row nearest to it, up the
# gap to the south row channel, and to the hub
proc build_trunk_root {port_name port_xy hub hub_xy} {
    set gap_x [trunk_gap_x [lindex $port_xy 0]]
    set channel_y [lindex $::row_cuts 0]
    set path [list $port_xy [list $gap_x [expr {[lindex $port_xy 1] + 40.0}]] [list $gap_x $channel_y] $hub_xy]
    set root_xy [list [lindex $port_xy 0] [expr {[lindex $port_xy 1] + 20.0}]]
    set loads [trunk_chain trunk_${port_name}_trunk $hub [lreplace $path 0 0 $root_xy] [trunk_repeaters $path]]
    trunk_cell trunk_${port_name}_root $loads $root_xy
    puts [format "clock trunk: %s: trunk of %.0f um with %d repeaters, hub at %.1f %.1f" \
        $port_name [trunk_length $path] [trunk_repeaters $path] {*}$hub_xy]
}

# The middle of the free stretch of the south macro row nearest to x
proc trunk_gap_x {x} {
    set south {}
    foreach b $::other_boxes {
        lassign $b x0 y0 x1 y1
        if {($y0 + $y1) / 2.0 < $::core_mid_y} { lappend south [list $x0 $x1] }
    }
    set south [lsort -real -index 0 $south]
    set gaps {}
    set left [lindex $::core_box 0]
    foreach s $south {
        lappend gaps [expr {($left + [lindex $s 0]) / 2.0}]
        set left [lindex $s 1]
    }
    lappend gaps [expr {($left + [lindex $::core_box 2]) / 2.0}]
    return [lindex [lsort -real -command [list trunk_nearer $x] $gaps] 0]
}
proc trunk_nearer {x a b} {
    return [expr {abs($a - $x) < abs($b - $x) ? -1 : (abs($a - $x) > abs($b - $x) ? 1 : 0)}]
}

# ==============================================================================
# apb_clk: one tap at the centre of its sinks, with a trunk from the port
# ==============================================================================

proc build_single_trunk {port_name} {
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "clock_trunk: no port $port_name" }
    set port_net [$bterm getNet]
    set pin_box [$bterm getBBox]
    set port_xy [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}] \
                      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]]
    set sinks [trunk_loads [$port_net getName]]
    set tap_xy [trunk_clear {*}[trunk_centre $sinks]]
    set name trunk_${port_name}_tap
    set tap [trunk_cell $name $sinks $tap_xy]
    lappend ::clock_trunk_nets $::trunk_last_net
    set gap_x [trunk_gap_x [lindex $port_xy 0]]
    set root_xy [list [lindex $port_xy 0] [expr {[lindex $port_xy 1] + 20.0}]]
    set path [list $root_xy [list $gap_x [expr {[lindex $port_xy 1] + 40.0}]] [list $gap_x [lindex $::row_cuts 0]] $tap_xy]
    set loads [trunk_chain trunk_${port_name}_trunk $tap $path [trunk_repeaters $path]]
    trunk_cell trunk_${port_name}_root $loads $root_xy
    puts [format "clock trunk: %s: %d sinks on one tap at %.1f %.1f, trunk of %.0f um with %d repeaters" \
        $port_name [llength $sinks] {*}$tap_xy [trunk_length $path] [trunk_repeaters $path]]
}

foreach port $clock_trunk_ports {
    if {$port eq "core_clk"} { build_core_trunk $port } else { build_single_trunk $port }
}
foreach port {core_clk apb_clk} {
    if {$port ni $clock_trunk_ports} { lappend clock_trunk_nets [[[$block findBTerm $port] getNet] getName] }
}

# Nets behind the clock gates get trees of their own
foreach inst [$block getInsts] {
    if {![string match "*dlclkp*" [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend clock_trunk_nets [[$iterm getNet] getName] }
    }
}

foreach name $clock_trunk_cells { set_dont_touch [get_cells $name] }
puts "clock trunk: [llength $clock_trunk_cells] cells, [llength $clock_trunk_nets] nets for the tree builder"

# ==============================================================================
# Balance of the taps, once the trees below them stand
# ==============================================================================

# The tree builder balances each tap's tree on its own. Taps whose sinks see
# the clock earlier than those of the latest tap, on the mean at the slow
# corner, get clkbuf_4 cells in front of them, each worth clock_pad_delay.
set clock_pad_cell  sky130_fd_sc_hd__clkbuf_4
set clock_pad_delay 0.20

proc tap_sink_arrivals {tap_name} {
    set values {}
    set inst [$::block findInst $tap_name]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {__(clkbuf|sdlclkp|dlclkp)_} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
                continue
            }
            set arrival [sta::Pin_arrival [get_pins [string map {\\ {}} [$iterm getName]]] rise max]
            if {$arrival ne "" && $arrival < 1e-6} { lappend values [expr {$arrival * 1e9}] }
        }
    }
    return $values
}

proc balance_clock_taps {} {
    set first [llength $::clock_trunk_cells]
    array set mean {}
    foreach tap $::clock_trunk_taps {
        set values [tap_sink_arrivals $tap]
        if {[llength $values] == 0} { error "clock_trunk: no timed sink below $tap" }
        set mean($tap) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set latest [tcl::mathfunc::max {*}[lmap tap $::clock_trunk_taps {set mean($tap)}]]
    set padded 0
    foreach tap $::clock_trunk_taps {
        set count [expr {int(($latest - $mean($tap)) / $::clock_pad_delay + 0.5)}]
        if {$count == 0} continue
        set box [[$::block findInst $tap] getBBox]
        set point [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
        unset_dont_touch [get_cells $tap]
        set loads [get_pins $tap/A]
        for {set i 1} {$i <= $count} {incr i} {
            set loads [trunk_cell ${tap}_pad$i $loads $point $::clock_pad_cell]
        }
        set_dont_touch [get_cells $tap]
        incr padded $count
        puts [format "clock trunk: %-36s mean %.3f ns, %d cells in front" $tap $mean($tap) $count]
    }
    foreach name [lrange $::clock_trunk_cells $first end] { set_dont_touch [get_cells $name] }
    puts [format "clock trunk: latest tap mean %.3f ns, %d cells added in front of earlier taps" $latest $padded]
}
