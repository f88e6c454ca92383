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

# The columns arrangement has turned banks (taller than wide)
set columns [expr {[box u_bank0 y1] - [box u_bank0 y0] > [box u_bank0 x1] - [box u_bank0 x0]}]

if {$columns} {
    set tier1_y0 [box u_bank2 y0]
    set tier1_y1 [box u_bank2 y1]
    set tier2_y0 [box u_bank0 y0]
    set span_x0  [box u_record1 x1]
    set span_x1  [box u_refspec2 x0]
} else {
    # Row heights from the macro rows, south to north
    set row1_top [box u_record1 y1]
    set row2_y0  [box u_bank6 y0]
    set row2_top [box u_bank6 y1]
    set row3_y0  [box u_bank0 y0]
    set row3_top [box u_bank0 y1]
    set row4_y0  [box u_record0 y0]
    set banks_x0 [tcl::mathfunc::min {*}[lmap wrapper {u_bank0 u_bank2 u_bank4 u_bank6} { box $wrapper x0 }]]
    set banks_x1 [tcl::mathfunc::max {*}[lmap wrapper {u_bank1 u_bank3 u_bank5 u_bank7} { box $wrapper x1 }]]
}

# The named region of a point, in um
proc region_of {x y} {
    foreach wrapper [dict keys $::boxes] {
        if {$x >= [box $wrapper x0] && $x <= [box $wrapper x1] && $y >= [box $wrapper y0] && $y <= [box $wrapper y1]} {
            return "over macros"
        }
    }
    if {$::columns} {
        if {$y < $::tier1_y0}  { return "pass-through strip" }
        if {$x < $::span_x0}   { return "west column" }
        if {$x > $::span_x1}   { return "east column" }
        if {$y < $::tier1_y1}  { return "lower tier streets" }
        if {$y > $::tier2_y0}  { return "upper tier streets" }
        return "lane band"
    }
    if {$y < [box u_record1 y0]} { return "pass-through strip" }
    if {$y < $::row1_top}        { return "south row gaps" }
    if {$y < $::row2_y0}         { return "south row channel" }
    if {$y > $::row4_y0 + 1.0}   { return [expr {$y > [box u_record0 y1] ? "north channel" : "north row gaps"}] }
    if {$y > $::row3_top}        { return "north row channel" }
    if {$x < $::banks_x0 || $x > $::banks_x1} { return "lane band ends" }
    if {$x > [box u_bank1 x1] && $x < [box u_bank4 x0]} { return "centre column" }
    if {$y > $::row2_top && $y < $::row3_y0} { return "lane rows" }
    return "between banks"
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

set summary [open $out/regions.rpt w]
puts $summary [format "%-32s %10s %10s %12s" region "overflow" "gcells" "cell um2"]
foreach region [lsort [dict keys [dict merge $overflow $cell_area]]] {
    puts $summary [format "%-32s %10d %10d %12.0f" $region [value_or $overflow $region 0] \
        [value_or $gcells $region 0] [value_or $cell_area $region 0.0]]
}
puts $summary [format "%-32s %10d" "total" $total_overflow]
close $summary
