# ------------------------------------------------------------------------------
# congestion.tcl : global route overflow and cell density by region
# ------------------------------------------------------------------------------

set core_box [$block getCoreArea]
set core_x0  [expr {[$core_box xMin] / double($dbu)}]
set core_y0  [expr {[$core_box yMin] / double($dbu)}]
set core_x1  [expr {[$core_box xMax] / double($dbu)}]
set core_y1  [expr {[$core_box yMax] / double($dbu)}]

# Macro boxes by wrapper
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {(u_[a-z]+[0-9]*)[./]u_macro$} [$inst getName] -> wrapper
    set box [$inst getBBox]
    dict set boxes $wrapper [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
proc box {wrapper side} { lindex [dict get $::boxes $wrapper] [lsearch {x0 y0 x1 y1} $side] }

set band_top     [expr {$core_y0 + $band_height}]
set stack_bottom [tcl::mathfunc::min {*}[lmap wrapper [dict keys $boxes] { box $wrapper y0 }]]
set stack_top    [tcl::mathfunc::max {*}[lmap wrapper [dict keys $boxes] { box $wrapper y1 }]]
set columns [dict create \
    "west column"  [list [box u_record0 x0] [box u_record0 x1]] \
    "bank columns" [list [box u_bank0 x0] [box u_bank4 x1]] \
    "east column"  [list [box u_refspec2 x0] [box u_refspec2 x1]]]

# The named region of a point, in um
proc region_of {x y} {
    if {$y < $::band_top}     { return "band" }
    if {$y < $::stack_bottom} { return "band channel" }
    if {$y > $::stack_top}    { return "north strip" }
    if {$x > [box u_bank0 x1] && $x < [box u_bank4 x0]} { return "spine" }
    if {$x > [box u_record0 x1] && $x < [box u_bank0 x0]} { return "west column channel" }
    if {$x > [box u_bank4 x1] && $x < [box u_refspec2 x0]} { return "east column channel" }
    if {$x > [box u_refspec2 x0] && $y > [box u_refspec3 y1] && $y < [box u_twiddle y0]} { return "measurement slot" }
    dict for {column span} $::columns {
        lassign $span left right
        if {$x >= $left && $x <= $right} {
            foreach wrapper [dict keys $::boxes] {
                if {$x >= [box $wrapper x0] && $x <= [box $wrapper x1] && $y >= [box $wrapper y0] && $y <= [box $wrapper y1]} {
                    return "over macros"
                }
            }
            return "row channels, $column"
        }
    }
    return "edge strips"
}

proc value_or {values key default} {
    if {[dict exists $values $key]} { return [dict get $values $key] }
    return $default
}

# ==============================================================================
# Overflow by region
# ==============================================================================

set overflow {}
set gcells {}
set total_overflow 0
set report [open $out/congestion.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        set excess [expr {$usage - $capacity}]
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        dict incr overflow $region $excess
        dict incr gcells $region
        incr total_overflow $excess
    }
}
close $report

# ==============================================================================
# Cell density by region
# ==============================================================================

set cell_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set cell_area $region [expr {[value_or $cell_area $region 0.0] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set spine_area [expr {([box u_bank4 x0] - [box u_bank0 x1] - 2 * $macro_halo) * ($stack_top - $stack_bottom)}]
set band_area  [expr {($core_x1 - $core_x0) * $band_height}]

set summary [open $out/regions.rpt w]
puts $summary [format "%-32s %10s %10s %12s" region "overflow" "gcells" "cell um2"]
foreach region [lsort [dict keys [dict merge $overflow $cell_area]]] {
    puts $summary [format "%-32s %10d %10d %12.0f" $region [value_or $overflow $region 0] \
        [value_or $gcells $region 0] [value_or $cell_area $region 0.0]]
}
puts $summary [format "%-32s %10d" "total" $total_overflow]
puts $summary [format "spine density (rows)             %9.1f %%" [expr {100.0 * [value_or $cell_area spine 0.0] / $spine_area}]]
puts $summary [format "band density                     %9.1f %%" [expr {100.0 * [value_or $cell_area band 0.0] / $band_area}]]
close $summary
