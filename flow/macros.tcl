# ------------------------------------------------------------------------------
# macros.tcl : SRAM columns, orientations, halos and blockages
# ------------------------------------------------------------------------------

# Pins of the SRAM views, as drawn (orientation N): port 0 (read-write) on the
# south edge with its address on the west edge, port 1 (read) on the north
# edge with its address on the east edge. Data pins lie left of centre. The
# 2 kB view has 10 pins on its west edge and 6 on its east edge.
#
# A column flipped left to right turns its west side east. Rows alternate
# between port 1 up and port 1 down, so that two port 0 edges share a write
# channel and two port 1 edges share a read channel.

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

# Macro tops stay below the north keep-out, bottoms above the band channel
set stack_top    [expr {$core_y1 - $north_keepout}]
set stack_bottom [expr {$core_y0 + $band_height + $band_channel}]

# A macro's bottom edge with its top edge on the routing-friendly grid, moved
# inwards if the grid would put it past the stack limits.
proc snap_bottom {y height} {
    set step $::macro_row_step
    set off  $::macro_row_offset
    set top  [expr {round(($y + $height - $off) / $step) * $step + $off}]
    if {$top > $::stack_top + 1e-6}                  { set top [expr {$top - $step}] }
    if {$top - $height < $::stack_bottom - 0.005}    { set top [expr {$top + $step}] }
    expr {$top - $height}
}

proc snap_x {x} { expr {round($x / 0.46) * 0.46} }

proc place_sram {wrapper x y orient} {
    set inst [dict get $::macros $wrapper]
    lassign [macro_size $wrapper] w h
    set x [snap_x $x]
    set y [snap_bottom $y $h]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set ::placed $wrapper [list $x $y [expr {$x + $w}] [expr {$y + $h}] $orient]
}

# Stacks wrappers from the top down, evenly spread between the stack limits;
# the first has port 1 up unless told, and each next one is mirrored in y.
proc place_column {wrappers x flip_x {first_up 1}} {
    set heights [lmap wrapper $wrappers { lindex [macro_size $wrapper] 1 }]
    set gap [expr {($::stack_top - $::stack_bottom - [tcl::mathop::+ {*}$heights]) / ([llength $wrappers] - 1)}]
    set top $::stack_top
    set port1_up $first_up
    foreach wrapper $wrappers height $heights {
        place_sram $wrapper $x [expr {$top - $height}] [orientation $flip_x $port1_up]
        set top [expr {$top - $height - $gap}]
        set port1_up [expr {!$port1_up}]
    }
    return $gap
}

set placed {}

# ==============================================================================
# Columns, west to east
# ==============================================================================

# West: pulse records between the two reference spectra, next to the capture
# writer and the reference builder; flipped so the 6-pin side faces the edge.
set west_x   [expr {ceil(($core_x0 + $edge_keepout) / 0.46) * 0.46}]
set west_gap [place_column {u_refspec0 u_record0 u_record1 u_refspec1} $west_x 1]

# Bank block: data pins lean towards the lane spine between the two columns.
set bank_west_x [expr {$west_x + $record_w + $column_channel}]
set east_x      [expr {floor(($core_x1 - $edge_keepout - $record_w) / 0.46) * 0.46}]
set bank_east_x [expr {$east_x - $column_channel - $bank_w}]
set bank_gap    [place_column {u_bank0 u_bank1 u_bank2 u_bank3} $bank_west_x 1]
place_column {u_bank4 u_bank5 u_bank6 u_bank7} $bank_east_x 0
set spine_w [expr {$bank_east_x - $bank_west_x - $bank_w}]

# East: reference spectra at the bottom, the measurement slot above them, and
# the twiddle table at the top, aligned to the spine side of the column.
place_sram u_refspec2 $east_x $stack_bottom [orientation 0 0]
place_sram u_refspec3 $east_x [expr {$stack_bottom + $record_h + $west_gap}] [orientation 0 1]
place_sram u_twiddle  $east_x [expr {$stack_top - $bank_h}] [orientation 0 1]

set slot_y0 [expr {[lindex [dict get $placed u_refspec3] 3] + $macro_halo}]
set slot_y1 [expr {[lindex [dict get $placed u_twiddle] 1] - $macro_halo}]

# The slot below the twiddle table holds no rows. The magnitude units, the
# walk and the reduction then stay beside the banks that they read, and only
# the result stream crosses the east bank column. Its top keeps rows for the
# twiddle table's port 0 capture strip and its bottom that of the spectrum
# memory's port 1.
set slot_rows_y0 [expr {$slot_y0 + $slot_open}]
set slot_rows_y1 [expr {$slot_y1 - $slot_open}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [expr {[$box yMin] / double($dbu)}]
    set row_y1 [expr {[$box yMax] / double($dbu)}]
    if {$row_y1 <= $slot_rows_y0 || $row_y0 >= $slot_rows_y1} continue
    set row_x0 [expr {[$box xMin] / double($dbu)}]
    set row_x1 [expr {[$box xMax] / double($dbu)}]
    if {$row_x1 <= $east_x} continue
    set site    [$row getSite]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set name    [$row getName]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$row_x0 < $east_x} {
        set sites [expr {int(floor(([to_dbu $east_x] - [lindex $origin 0]) / double($spacing)))}]
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
    }
}

set report [open $out/macros.rpt w]
puts $report [format "spine width           %8.1f um" $spine_w]
puts $report [format "west row channel      %8.1f um" $west_gap]
puts $report [format "bank row channel      %8.1f um" $bank_gap]
puts $report [format "measurement slot      %8.1f x %.1f um" $record_w [expr {$slot_y1 - $slot_y0}]]
puts $report [format "slot without rows     %8.1f to %.1f um" $slot_rows_y0 $slot_rows_y1]
foreach wrapper [lsort -dictionary [dict keys $placed]] {
    lassign [dict get $placed $wrapper] x0 y0 x1 y1 orient
    puts $report [format "%-12s %-5s %9.2f %9.2f %9.2f %9.2f" $wrapper $orient $x0 $y0 $x1 $y1]
}
close $report
if {$spine_w < $spine_least - 1.0} { puts "Warning: spine of $spine_w um is below $spine_least um" }

# ==============================================================================
# Blockages
# ==============================================================================

# Halos: 20 um, but a macro side that faces a core edge within the keep-out
# takes its halo up to that edge, so that no rows lie between them.
foreach wrapper [dict keys $placed] {
    lassign [dict get $placed $wrapper] x0 y0 x1 y1
    set reach [expr {$edge_keepout + 1.0}]
    set left   [expr {$x0 - $core_x0 < $reach ? $x0 - $core_x0 : $macro_halo}]
    set right  [expr {$core_x1 - $x1 < $reach ? $core_x1 - $x1 : $macro_halo}]
    set top    [expr {$core_y1 - $y1 < $reach ? $core_y1 - $y1 : $macro_halo}]
    odb::dbBox_create [dict get $macros $wrapper] [to_dbu $left] [to_dbu $macro_halo] [to_dbu $right] [to_dbu $top]
}

# Partial: the band and the channels between stacked macros keep room for the
# pass-through, the read capture registers and their wires.
proc partial_blockage {x0 y0 x1 y1 density} {
    set blockage [odb::dbBlockage_create $::block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $blockage setMaxDensity [expr {100.0 * $density}]
}

partial_blockage $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $band_height}] $band_density

foreach {upper lower} {u_refspec0 u_record0 u_record0 u_record1 u_record1 u_refspec1
                       u_bank0 u_bank1 u_bank1 u_bank2 u_bank2 u_bank3
                       u_bank4 u_bank5 u_bank5 u_bank6 u_bank6 u_bank7 u_refspec3 u_refspec2} {
    lassign [dict get $placed $upper] ux0 uy0 ux1
    lassign [dict get $placed $lower] lx0 ly0 lx1 ly1
    partial_blockage [expr {min($ux0, $lx0)}] $ly1 [expr {max($ux1, $lx1)}] $uy0 $row_channel_density
}
