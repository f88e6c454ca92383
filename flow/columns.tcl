# ------------------------------------------------------------------------------
# columns.tcl : macro placement of the columns arrangement
# ------------------------------------------------------------------------------

# The columns arrangement uses the width of the block where the row
# arrangements used its height. Its macros stand turned (port edges west and
# east) wherever a port edge would otherwise face another macro row:
#
# * West column: u_record1 and u_record0, turned, beside the sample input,
#   with u_twiddle turned between them.
#   Their port 1 edges face the banks, their port 0 edges a street along the
#   west edge.
# * East column: u_refspec2 and u_refspec3, turned, beside the results path.
#   Their port 1 edges face the banks.
# * Two tiers of four banks, turned, between the columns. Each bank's two
#   port edges face vertical streets that open into the lane band between the
#   tiers: a read street between the port 1 edges of two banks, a write street
#   between the port 0 edges of two banks.
# * The lane band between the tiers holds the lanes, the crossbars, the
#   sequencer and the measurement, and reaches both edge columns.
# * Middle row: u_refspec0 and u_refspec1 unturned in the middle of the lane
#   band, port 1 down and port 0 up, so that the band surrounds them. With
#   band_macros "turned" the two stand turned at the band's ends instead, the
#   twiddle table unturned in its middle, and the edge columns round the
#   band's middle (runs/place_45.rst, form D4).
# * The pass-through strip along the south edge, under the lower tier, which
#   faces it with only the port 1 address edges of the banks.
#
# A trial arrangement (runs/place_45.rst): the turned macros get no supply
# connection from flow/power.tcl, whose met5 straps run parallel to their met4
# ring sides, so a layout in it cannot be signed off as it stands.
#
# Sourced by macros.tcl, which provides place_sram, the sizes and the core box.

# Turned sizes: the macro's height becomes its width
set turned_bank_w   $bank_h
set turned_bank_h   $bank_w
set turned_record_w $record_h
set turned_record_h $record_w

# Data pin centre of a placed macro, for one port or both
proc data_centre {wrapper pattern} {
    set inst [dict get $::macros $wrapper]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Places a macro turned at (x, y), lower left, in the one orientation whose
# port 1 edge faces east (port1_east) or west, and whose data pins lean up
# (lean_up) or down.
proc place_turned {wrapper x y port1_east lean_up} {
    foreach orient {R90 R270 MXR90 MYR90} {
        [dict get $::macros $wrapper] setPlacementStatus NONE
        place_macro -macro_name [[dict get $::macros $wrapper] getName] -location [list [snap_x $x] $y] \
            -orientation $orient -exact
        set box [[dict get $::macros $wrapper] getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        lassign [data_centre $wrapper {dout1*}] px1 -
        lassign [data_centre $wrapper {d*[01]\[*}] - py
        if {($px1 > $cx) == $port1_east && ($py > $cy) == $lean_up} {
            [dict get $::macros $wrapper] setPlacementStatus FIRM
            dict set ::placed $wrapper [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}] $orient]
            return $orient
        }
    }
    error "no turned orientation of $wrapper puts port 1 [expr {$port1_east ? "east" : "west"}]"
}

# ==============================================================================
# Heights
# ==============================================================================

# The lower tier stands on the pass-through strip, the upper tier under the
# north channel, and the middle row in the middle of the lane band between
# them.
set tier1_y [expr {$core_y0 + $pass_strip}]
set tier2_y [expr {$core_y1 - $tier_north_channel - $turned_bank_h}]
set tiers_top [expr {$tier2_y + $turned_bank_h}]
set lane_y0 [expr {$tier1_y + $turned_bank_h}]
set lane_y1 $tier2_y
set row4_y  [expr {($lane_y0 + $lane_y1 - $record_h) / 2.0}]
if {$row4_y - $lane_y0 < 2 * $macro_halo + 40.0} {
    error [format "lane band of %.1f um does not fit around the middle row" [expr {$lane_y1 - $lane_y0}]]
}
# The edge columns start above the pass-through registers at the ends of the
# strip, which need their whole columns beside the pins (runs route_11 and
# route_13).
set column_y [expr {$core_y0 + $pass_pin_span + 10.0 + $macro_halo}]

# ==============================================================================
# Edge columns
# ==============================================================================

set west_x [expr {$core_x0 + $west_street}]
set east_x [expr {$core_x1 - $east_street - $turned_record_w}]
if {$band_macros eq "turned"} {
    # The column pair stands round the middle of the band with a gap for the
    # sample and result pins, well above the pass-through registers, so that
    # the pins at the strip's ends have room beside the register columns.
    set band_middle [expr {($lane_y0 + $lane_y1) / 2.0}]
    set column_y [expr {$band_middle - $column_pin_gap / 2.0 - $turned_record_h}]
    set column_top_y [expr {$band_middle + $column_pin_gap / 2.0}]
    set column_floor [expr {$core_y0 + $pass_pin_span + 10.0 + $macro_halo + $pass_clearance}]
    if {$column_y < $column_floor || $column_top_y + $turned_record_h > $tiers_top} {
        error [format "the edge columns need %.1f um of height, %.1f are free" \
            [expr {2 * $turned_record_h + $column_pin_gap}] [expr {$tiers_top - $column_floor}]]
    }
} else {
    set column_top_y [expr {$tiers_top - $turned_record_h}]
}
place_turned u_record1 $west_x $column_y 1 1
place_turned u_record0 $west_x $column_top_y 1 0
place_turned u_refspec2 $east_x $column_y 0 1
place_turned u_refspec3 $east_x $column_top_y 0 0
set column_gap [expr {$column_top_y - $column_y - $turned_record_h}]
if {$column_gap < 2 * $macro_halo} {
    error [format "edge columns overlap by %.1f um" [expr {2 * $macro_halo - $column_gap}]]
}

# ==============================================================================
# Tiers of banks
# ==============================================================================

# Four banks a tier with five streets between the columns. Port 1 faces
# east, west, east, west, so that the streets alternate: column port 1 and
# bank port 0, read, write, read, bank port 0 and column port 1. Each street
# is at least its settled width (two halos, and capture rows where a read
# port faces it), and the width left over is shared equally.
set span_x0 [expr {$west_x + $turned_record_w}]
set span_x1 $east_x
set spare [expr {$span_x1 - $span_x0 - 4 * $turned_bank_w - [tcl::mathop::+ {*}$column_streets]}]
if {$spare < 0} {
    error [format "the tiers need %.1f um more width" [expr {-$spare}]]
}
set streets [lmap width $column_streets { expr {$width + $spare / 5.0} }]
set bank_xs {}
set x $span_x0
foreach width [lrange $streets 0 3] {
    set x [expr {$x + $width}]
    lappend bank_xs $x
    set x [expr {$x + $turned_bank_w}]
}
foreach lower {u_bank2 u_bank3 u_bank6 u_bank7} upper {u_bank0 u_bank1 u_bank4 u_bank5} \
        x $bank_xs port1_east {1 0 1 0} {
    place_turned $lower $x $tier1_y $port1_east 1
    place_turned $upper $x $tier2_y $port1_east 0
}

# ==============================================================================
# Band macros
# ==============================================================================

if {$band_macros eq "turned"} {
    # u_refspec0 and u_refspec1 turned at the two ends of the band, their
    # port 1 edges towards its middle, and the twiddle table unturned in its
    # middle: the band joins above, below and between all three.
    set band_y [expr {($lane_y0 + $lane_y1 - $turned_record_h) / 2.0}]
    set free [expr {$span_x1 - $span_x0 - 2 * $turned_record_w - $bank_w}]
    set band_gap [expr {$free / 4.0}]
    if {$band_gap < 2 * $macro_halo + $capture_depth} {
        error [format "the band leaves gaps of %.1f um beside its macros" $band_gap]
    }
    if {$lane_y1 - $lane_y0 < $turned_record_h + 2 * $macro_halo + 2 * $band_rows} {
        error [format "the lane band of %.1f um does not hold the turned spectra" [expr {$lane_y1 - $lane_y0}]]
    }
    place_turned u_refspec0 [expr {$span_x0 + $band_gap}] $band_y 1 0
    place_turned u_refspec1 [expr {$span_x1 - $band_gap - $turned_record_w}] $band_y 0 0
    place_sram u_twiddle [expr {($span_x0 + $span_x1 - $bank_w) / 2.0}] \
        [expr {($lane_y0 + $lane_y1 - $bank_h) / 2.0}] [orientation 0 0]
    set north_gap $band_gap
    set south_gap [lindex $streets 1]
    return
}

# ==============================================================================
# Middle row
# ==============================================================================

# u_refspec0 and u_refspec1 unturned in the middle of the lane band between
# the edge columns: port 1 faces the lower half of the band and port 0 the
# upper half, and the band joins round both.
set north_gap [spread_row {u_refspec0 u_refspec1} \
    [expr {$span_x0 + [lindex $streets 0]}] [expr {$span_x1 - [lindex $streets 4]}] $row4_y 0]
set south_gap [lindex $streets 1]

# The twiddle table turned in the gap of the west column, beside the lanes:
# both of its ports read, one into the west street and one into the band.
# The gaps above and below it face only address edges.
set column_gap_y0 [expr {$column_y + $turned_record_h}]
set column_gap_y1 $column_top_y
if {$column_gap_y1 - $column_gap_y0 < $turned_bank_h + 4 * $macro_halo} {
    error [format "the twiddle table does not fit into the %.1f um gap of the west column" \
        [expr {$column_gap_y1 - $column_gap_y0}]]
}
place_turned u_twiddle $west_x [expr {($column_gap_y0 + $column_gap_y1 - $turned_bank_h) / 2.0}] 1 0
