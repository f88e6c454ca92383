# ------------------------------------------------------------------------------
# macros.tcl : SRAM rows, orientations, halos and blockages
# ------------------------------------------------------------------------------

# Pins of the SRAM views, as drawn (orientation N): port 0 (read-write) on the
# south edge with its address on the west edge, port 1 (read) on the north
# edge with its address on the east edge. Data pins lie left of centre.
#
# Every bank's port 1 faces the lane rows, and its port 0 faces the channel
# towards the next macro row. A macro flipped left to right has its data pins
# right of centre, which turns them towards the middle of a row.

proc orientation {flip_x port1_up} {
    if {$flip_x} { return [expr {$port1_up ? "MY" : "R180"}] }
    return [expr {$port1_up ? "R0" : "MX"}]
}

proc to_dbu {value} { expr {round($value * $::dbu)} }

set core_box [$block getCoreArea]
set core_x0  [expr {[$core_box xMin] / double($dbu)}]
set core_y0  [expr {[$core_box yMin] / double($dbu)}]
set core_x1  [expr {[$core_box xMax] / double($dbu)}]
set core_y1  [expr {[$core_box yMax] / double($dbu)}]

lassign [macro_size u_twiddle] table_w table_h

# A macro's top edge sits about 0.8 um above a multiple of 6.9 um, which
# routed clean on this kit, so the bottom edge is moved to the nearest such
# place.
proc snap_bottom {y height} {
    set step $::macro_row_step
    set top  [expr {round(($y + $height - $::macro_row_offset) / $step) * $step + $::macro_row_offset}]
    expr {$top - $height}
}

proc snap_x {x} { expr {round($x / 0.46) * 0.46} }

set placed {}

proc place_sram {wrapper x y orient} {
    set inst [dict get $::macros $wrapper]
    lassign [macro_size $wrapper] w h
    set x [snap_x $x]
    set y [snap_bottom $y $h]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set ::placed $wrapper [list $x $y [expr {$x + $w}] [expr {$y + $h}] $orient]
}

# A row spread between x0 and x1 with equal gaps, data pins leaning towards
# the middle
proc spread_row {wrappers x0 x1 y port1_up} {
    set widths [lmap wrapper $wrappers { lindex [macro_size $wrapper] 0 }]
    set gap [expr {($x1 - $x0 - [tcl::mathop::+ {*}$widths]) / ([llength $wrappers] - 1)}]
    set x $x0
    set middle [expr {($::core_x0 + $::core_x1) / 2.0}]
    foreach wrapper $wrappers width $widths {
        place_sram $wrapper $x $y [orientation [expr {$x + $width / 2.0 < $middle}] $port1_up]
        set x [expr {$x + $width + $gap}]
    }
    return $gap
}

# A row packed from x with the macro gap, data pins leaning towards centre_x
proc packed_row {wrappers x y port1_up centre_x} {
    foreach wrapper $wrappers {
        set width [lindex [macro_size $wrapper] 0]
        place_sram $wrapper $x $y [orientation [expr {$x + $width / 2.0 < $centre_x}] $port1_up]
        set x [expr {$x + $width + $::macro_gap}]
    }
    expr {$x - $::macro_gap}
}

# The columns arrangement has a script of its own; the row arrangements
# share the macro rows below.
if {$arrangement eq "columns"} {
    source flow/columns.tcl
} else {

    # ==============================================================================
    # Macro rows, south to north
    # ==============================================================================

    # Four macro rows: the 2 kB memories along the south and north edges and the
    # two bank rows between them, whose port 1 edges face the lane rows. The
    # pass-through strip lies under the south row, and the channel above the north
    # row takes that row's port 0.
    set row1_y [expr {$core_y0 + $pass_strip}]
    set row2_y [expr {$row1_y + $record_h + $row_channel}]
    set row4_y [expr {$core_y1 - $north_channel - $record_h}]
    set row3_y [expr {$row4_y - $row_channel - $bank_h}]
    set lane_y0 [expr {$row2_y + $bank_h}]
    set lane_y1 $row3_y
    if {$lane_y1 - $lane_y0 < 2 * $macro_halo + 20.0} {
        error [format "lane rows of %.1f um do not fit between the bank rows" [expr {$lane_y1 - $lane_y0}]]
    }

    # The south row leaves the pass-through registers and their pins room at
    # both ends.
    # In the hub arrangement both rows are packed towards the west instead.
    set south_x0 [expr {$core_x0 + $pass_width + $pass_clearance + $macro_halo}]
    set south_x1 [expr {$core_x1 - $pass_width - $pass_clearance - $macro_halo}]
    set north_x0 [expr {$core_x0 + $edge_keepout}]
    set north_x1 [expr {$core_x1 - $edge_keepout}]
    if {$arrangement eq "hub"} {
        set south_x1 [expr {$south_x0 + 3 * $record_w + 2 * $macro_gap}]
        set north_x1 [expr {$north_x0 + 3 * $record_w + 2 * $macro_gap}]
    }
    set south_gap [spread_row {u_record1 u_refspec2 u_refspec3} $south_x0 $south_x1 $row1_y 1]

    # The blocks arrangement puts the twiddle table into the north row where it
    # fits, which leaves the column between the bank blocks whole.
    set north_row {u_record0 u_refspec0 u_refspec1}
    set table_in_row 0
    if {$arrangement eq "blocks" && $north_x1 - $north_x0 - 3 * $record_w - $table_w >= 3 * $macro_gap} {
        set north_row {u_record0 u_refspec0 u_twiddle u_refspec1}
        set table_in_row 1
    }
    set north_gap [spread_row $north_row $north_x0 $north_x1 $row4_y 0]

    switch $arrangement {
        band {
            # One lane band between two rows of four banks, which start at the
            # west keep-out. The band's east end holds the twiddle table and
            # further logic.
            set bank_x [expr {$core_x0 + $edge_keepout}]
            set bank_x1 [packed_row {u_bank4 u_bank5 u_bank6 u_bank7} $bank_x $row2_y 1 [expr {$bank_x + 2 * $bank_w + $macro_gap / 2.0}]]
            packed_row {u_bank0 u_bank1 u_bank2 u_bank3} $bank_x $row3_y 0 [expr {$bank_x + 2 * $bank_w + $macro_gap / 2.0}]
            set table_x [expr {$core_x1 - $edge_keepout - $table_w}]
            place_sram u_twiddle $table_x [expr {($lane_y0 + $lane_y1 - $table_h) / 2.0}] [orientation 0 1]
        }
        blocks {
            # Two blocks of 2 x 2 banks, each with its own lane strip, at the west
            # and east keep-outs. The column between them holds the crossbars, with
            # the twiddle table at its top.
            set west_x [expr {$core_x0 + $edge_keepout}]
            set east_x [expr {$core_x1 - $edge_keepout - 2 * $bank_w - $macro_gap}]
            set west_centre [expr {$west_x + 2 * $bank_w + $macro_gap}]
            packed_row {u_bank2 u_bank3} $west_x $row2_y 1 $west_centre
            packed_row {u_bank0 u_bank1} $west_x $row3_y 0 $west_centre
            packed_row {u_bank6 u_bank7} $east_x $row2_y 1 $east_x
            packed_row {u_bank4 u_bank5} $east_x $row3_y 0 $east_x
            set column_x0 [expr {$west_x + 2 * $bank_w + $macro_gap}]
            set column_x1 $east_x
            if {!$table_in_row} {
                place_sram u_twiddle [expr {($column_x0 + $column_x1 - $table_w) / 2.0}] \
                    [expr {$row3_y + $bank_h - $table_h}] [orientation 0 0]
            }
        }
        hub {
            # Both bank rows and both 2 kB rows packed from the west keep-out, so
            # that one column along the east edge holds the crossbars, the lanes
            # and the measurement, with the twiddle table at the band's height.
            set bank_x [expr {$core_x0 + $edge_keepout}]
            packed_row {u_bank4 u_bank5 u_bank6 u_bank7} $bank_x $row2_y 1 $core_x1
            packed_row {u_bank0 u_bank1 u_bank2 u_bank3} $bank_x $row3_y 0 $core_x1
            set table_x [expr {$core_x1 - $edge_keepout - $table_w}]
            place_sram u_twiddle $table_x [expr {($lane_y0 + $lane_y1 - $table_h) / 2.0}] [orientation 0 1]
        }
        default { error "unknown arrangement $arrangement" }
    }

}

# ==============================================================================
# Report
# ==============================================================================

set report [open $out/macros.rpt w]
puts $report [format "arrangement           %8s" $arrangement]
puts $report [format "pass-through strip    %8.1f um" $pass_strip]
puts $report [format "lane rows             %8.1f to %.1f um (%.1f um)" $lane_y0 $lane_y1 [expr {$lane_y1 - $lane_y0}]]
puts $report [format "south row gap         %8.1f um" $south_gap]
puts $report [format "north row gap         %8.1f um" $north_gap]
foreach wrapper [lsort -dictionary [dict keys $placed]] {
    lassign [dict get $placed $wrapper] x0 y0 x1 y1 orient
    puts $report [format "%-12s %-5s %9.2f %9.2f %9.2f %9.2f" $wrapper $orient $x0 $y0 $x1 $y1]
}

# ==============================================================================
# Blockages
# ==============================================================================

# Halos: 20 um, but a macro side that faces a core edge within the keep-out
# takes its halo up to that edge, so that no rows lie between them.
set halo_boxes {}
foreach wrapper [dict keys $placed] {
    lassign [dict get $placed $wrapper] x0 y0 x1 y1
    set reach [expr {$edge_keepout + 1.0}]
    set left   [expr {$x0 - $core_x0 < $reach ? $x0 - $core_x0 : $macro_halo}]
    set right  [expr {$core_x1 - $x1 < $reach ? $core_x1 - $x1 : $macro_halo}]
    set bottom [expr {$y0 - $core_y0 < $reach ? $y0 - $core_y0 : $macro_halo}]
    set top    [expr {$core_y1 - $y1 < $reach ? $core_y1 - $y1 : $macro_halo}]
    odb::dbBox_create [dict get $macros $wrapper] [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]
    lappend halo_boxes [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}

# Starting utilization over the core without the macros and their halos
set blocked 0.0
foreach box $halo_boxes {
    lassign $box x0 y0 x1 y1
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
puts $report [format "free core area        %8.0f um2" $free_area]
puts $report [format "starting utilization  %8.1f %%" [expr {100.0 * $cell_area / $free_area}]]
close $report

# Partial: the pass-through strip keeps room for its wires.
proc partial_blockage {x0 y0 x1 y1 density} {
    set blockage [odb::dbBlockage_create $::block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $blockage setMaxDensity [expr {100.0 * $density}]
}

partial_blockage [expr {$core_x0 + $pass_width}] $core_y0 [expr {$core_x1 - $pass_width}] \
    [expr {$core_y0 + $pass_strip - $macro_halo}] $pass_strip_density

# Partial: the gaps between the macros of the south row. The placer filled
# them with logic, whose wires to the centre column all pass the one mouth
# between u_refspec2's north-east and u_bank6's south-west corners; global
# routing found its tightest gcells there (140% of their capacity) and the
# detailed router left its violations there (route_34).
set south_row {}
foreach wrapper {u_record1 u_refspec2 u_refspec3} {
    if {[dict exists $placed $wrapper]} { lappend south_row [dict get $placed $wrapper] }
}
set south_row [lsort -real -index 0 $south_row]
for {set i 1} {$i < [llength $south_row]} {incr i} {
    lassign [lindex $south_row [expr {$i - 1}]] lx0 ly0 lx1 ly1
    lassign [lindex $south_row $i] rx0 ry0 rx1 ry1
    if {$ly0 != $ry0 || $rx0 <= $lx1} continue
    partial_blockage $lx1 [expr {min($ly0, $ry0)}] $rx0 [expr {max($ly1, $ry1)}] $south_gap_density
    set report [open $out/macros.rpt a]
    puts $report [format "south gap blockage %7.1f %7.1f %7.1f %7.1f at %.2f" $lx1 $ly0 $rx0 [expr {max($ly1, $ry1)}] $south_gap_density]
    close $report
}

# Partial: the mouths of the centre column, where the channel between the
# south row and the bank row above it meets the column at the corners of the
# middle south row macro and of the banks beside it. The routes between the
# column and the south row pass there, and with the crossbar and lane logic
# that the placer had put there they filled the gcells beside u_bank6's
# south-west corner to 147% of their capacity at global route (route_49);
# the detailed router stopped with 1,992 violations there.
set bank_row {}
foreach wrapper {u_bank2 u_bank3 u_bank6 u_bank7} {
    if {[dict exists $placed $wrapper]} { lappend bank_row [dict get $placed $wrapper] }
}
set bank_row [lsort -real -index 0 $bank_row]
set column_x0 0.0
set column_x1 0.0
for {set i 1} {$i < [llength $bank_row]} {incr i} {
    set lx1 [lindex $bank_row [expr {$i - 1}] 2]
    set rx0 [lindex $bank_row $i 0]
    if {$rx0 - $lx1 > $column_x1 - $column_x0} {
        set column_x0 $lx1
        set column_x1 $rx0
    }
}
set middle {}
foreach box $south_row {
    if {[lindex $box 0] > $column_x0 && [lindex $box 2] < $column_x1} { set middle $box }
}
if {[llength $middle] > 0} {
    set channel_y0 [lindex $middle 3]
    set channel_y1 [tcl::mathfunc::min {*}[lmap box $bank_row { lindex $box 1 }]]
    foreach {x0 x1} [list [expr {$column_x0 - $macro_halo}] [expr {[lindex $middle 0] + $macro_halo}] \
                         [expr {[lindex $middle 2] - $macro_halo}] [expr {$column_x1 + $macro_halo}]] {
        set y0 [expr {$channel_y0 - $macro_halo}]
        set y1 [expr {$channel_y1 + $macro_halo}]
        partial_blockage $x0 $y0 $x1 $y1 $mouth_density
        set report [open $out/macros.rpt a]
        puts $report [format "mouth blockage     %7.1f %7.1f %7.1f %7.1f at %.2f" $x0 $y0 $x1 $y1 $mouth_density]
        close $report
    }
}
