# ------------------------------------------------------------------------------
# regions.tcl : placement regions by unit and SRAM port
# ------------------------------------------------------------------------------

set core_box [$block getCoreArea]
set core_x0  [expr {[$core_box xMin] / double($dbu)}]
set core_y0  [expr {[$core_box yMin] / double($dbu)}]
set core_x1  [expr {[$core_box xMax] / double($dbu)}]
set core_y1  [expr {[$core_box yMax] / double($dbu)}]

proc to_dbu {value} { expr {round($value * $::dbu)} }

# ==============================================================================
# Macro boxes
# ==============================================================================

set macro_insts {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {(u_[a-z]+[0-9]*)[./]u_macro$} [$inst getName] -> wrapper
    set box [$inst getBBox]
    dict set macro_insts $wrapper $inst
    dict set macro_boxes $wrapper [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
proc edge {wrapper side} { lindex [dict get $::macro_boxes $wrapper] [lsearch {x0 y0 x1 y1} $side] }

set strip_top [expr {$core_y0 + $pass_strip}]

# ==============================================================================
# Unit regions
# ==============================================================================

# The pass-through registers stand at the two ends of the pass-through strip,
# beside their pins.
set pass_top [expr {$core_y0 + $pass_pin_span + 10.0}]
dict set region_boxes pass_west [list [list $core_x0 $core_y0 [expr {$core_x0 + $pass_width}] $pass_top]]
dict set region_boxes pass_east [list [list [expr {$core_x1 - $pass_width}] $core_y0 $core_x1 $pass_top]]

# ==============================================================================
# Read capture regions
# ==============================================================================

# Each read capture register sits beside its port's data pins, in a strip just
# outside the halo, because the read data arrives after the falling edge. A
# strip takes at most half of a channel that it shares with a facing macro.
proc pin_span {inst pattern} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend xs [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    if {![llength $xs]} { return {} }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys]
}

# The same for pins on a west or east edge: y range and x of the pins
proc pin_span_y {inst pattern} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend ys [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    }
    list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [tcl::mathfunc::min {*}$xs]
}

# A port edge is west or east where its data pins share one x
proc port_edge_vertical {inst pattern} {
    lassign [pin_span $inst $pattern] x0 x1
    expr {$x1 - $x0 < 5.0}
}

# Free width beyond a macro's west or east edge, up to the facing macro
# (halved) or the core edge, in um
proc room_side {wrapper eastward} {
    set y0 [edge $wrapper y0]
    set y1 [edge $wrapper y1]
    if {$eastward} {
        set limit [expr {$::core_x1 - [edge $wrapper x1] - $::macro_halo}]
        foreach other [dict keys $::macro_boxes] {
            if {[edge $other y1] <= $y0 || [edge $other y0] >= $y1 || [edge $other x0] < [edge $wrapper x1]} continue
            set gap [expr {([edge $other x0] - [edge $wrapper x1] - 2 * $::macro_halo) / 2.0}]
            if {$gap < $limit} { set limit $gap }
        }
    } else {
        set limit [expr {[edge $wrapper x0] - $::macro_halo - $::core_x0}]
        foreach other [dict keys $::macro_boxes] {
            if {[edge $other y1] <= $y0 || [edge $other y0] >= $y1 || [edge $other x1] > [edge $wrapper x0]} continue
            set gap [expr {([edge $wrapper x0] - [edge $other x1] - 2 * $::macro_halo) / 2.0}]
            if {$gap < $limit} { set limit $gap }
        }
    }
    return $limit
}

# Free height beyond a macro edge, up to the facing macro (halved) or the core
# edge, in um
proc room_beyond {wrapper upward} {
    set x0 [edge $wrapper x0]
    set x1 [edge $wrapper x1]
    if {$upward} {
        set limit [expr {$::core_y1 - [edge $wrapper y1] - $::macro_halo}]
        set shared 0
        foreach other [dict keys $::macro_boxes] {
            if {[edge $other x1] <= $x0 || [edge $other x0] >= $x1 || [edge $other y0] < [edge $wrapper y1]} continue
            set gap [expr {([edge $other y0] - [edge $wrapper y1] - 2 * $::macro_halo) / 2.0}]
            if {$gap < $limit} { set limit $gap }
        }
    } else {
        set limit [expr {[edge $wrapper y0] - $::macro_halo - $::core_y0}]
        foreach other [dict keys $::macro_boxes] {
            if {[edge $other x1] <= $x0 || [edge $other x0] >= $x1 || [edge $other y1] > [edge $wrapper y0]} continue
            set gap [expr {([edge $wrapper y0] - [edge $other y1] - 2 * $::macro_halo) / 2.0}]
            if {$gap < $limit} { set limit $gap }
        }
    }
    return $limit
}

# Row edges at or beyond a height, in um
proc row_above {y} { expr {$::core_y0 + ceil(($y - $::core_y0) / 2.72 - 1e-6) * 2.72} }
proc row_below {y} { expr {$::core_y0 + floor(($y - $::core_y0) / 2.72 + 1e-6) * 2.72} }

foreach wrapper [dict keys $macro_insts] {
    set inst [dict get $macro_insts $wrapper]
    foreach port {0 1} {
        set span [pin_span $inst "dout${port}*"]
        if {![llength $span]} continue
        if {[port_edge_vertical $inst "dout${port}*"]} {
            # A turned macro: the strip stands beside a west or east edge, of
            # whole sites, and is made taller where narrow.
            lassign [pin_span_y $inst "dout${port}*"] pin_y0 pin_y1 pin_x
            set y0 [expr {max($core_y0, $pin_y0 - $capture_margin)}]
            set y1 [expr {min($core_y1, $pin_y1 + $capture_margin)}]
            set eastward [expr {abs($pin_x - [edge $wrapper x1]) < abs($pin_x - [edge $wrapper x0])}]
            set depth [expr {min($capture_depth, [room_side $wrapper $eastward] - 0.5)}]
            if {$eastward} {
                set x0 [expr {ceil(([edge $wrapper x1] + $macro_halo) / 0.46) * 0.46}]
                set x1 [expr {floor(([edge $wrapper x1] + $macro_halo + $depth) / 0.46) * 0.46}]
            } else {
                set x1 [expr {floor(([edge $wrapper x0] - $macro_halo) / 0.46) * 0.46}]
                set x0 [expr {ceil(([edge $wrapper x0] - $macro_halo - $depth) / 0.46) * 0.46}]
            }
            set widen [expr {max(0.0, ($capture_room / max($x1 - $x0, 0.46) - ($y1 - $y0)) / 2.0)}]
            set y0 [row_above [expr {max($core_y0, $y0 - $widen)}]]
            set y1 [row_below [expr {min($core_y1, $y1 + $widen)}]]
            dict set region_boxes "${wrapper}_p$port" [list [list $x0 $y0 $x1 $y1]]
            continue
        }
        lassign $span pin_x0 pin_x1 pin_y
        set x0 [expr {max($core_x0, $pin_x0 - $capture_margin)}]
        set x1 [expr {min($core_x1, $pin_x1 + $capture_margin)}]
        set upward [expr {abs($pin_y - [edge $wrapper y1]) < abs($pin_y - [edge $wrapper y0])}]
        # The strip holds whole rows only, and a shallow strip is made wider
        # so that it keeps room for about twice its cells.
        set depth [expr {min($capture_depth, [room_beyond $wrapper $upward] - 0.2)}]
        if {$upward} {
            set y0 [row_above [expr {[edge $wrapper y1] + $macro_halo}]]
            set y1 [row_below [expr {[edge $wrapper y1] + $macro_halo + $depth}]]
        } else {
            set y1 [row_below [expr {[edge $wrapper y0] - $macro_halo}]]
            set y0 [row_above [expr {[edge $wrapper y0] - $macro_halo - $depth}]]
        }
        set widen [expr {max(0.0, ($capture_room / max($y1 - $y0, 2.72) - ($x1 - $x0)) / 2.0)}]
        set x0 [expr {max($core_x0, $x0 - $widen)}]
        set x1 [expr {min($core_x1, $x1 + $widen)}]
        dict set region_boxes "${wrapper}_p$port" [list [list $x0 $y0 $x1 $y1]]
    }
}

# ==============================================================================
# Cells by unit
# ==============================================================================

# Registers keep their RTL path. Logic cells carry made-up names, so each one
# takes the region of the nearest register or macro input that it feeds.
proc region_of_name {name} {
    switch -regexp -matchvar match -- $name {
        {^u_passthru\.(stage1_|u_stage1_gate)}                     { return pass_west }
        {^u_passthru\.}                                            { return pass_east }
        {^(u_bank[0-7]|u_record[01]|u_refspec[0-3]|u_twiddle)\.p([01])_r} {
            return "[lindex $match 1]_p[lindex $match 2]"
        }
    }
    return free
}

# Pins that no data cone runs through
set skipped_pins {CLK CLK_N GATE SCD SCE clk0 clk1}

set member {}
set level {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set wrapper [lindex [split [$inst getName] .] 0]
        dict set member $inst free
        lappend level $inst
    } elseif {[$master isSequential] || [string match *sdlclkp* [$master getName]]} {
        dict set member $inst [region_of_name [$inst getName]]
        lappend level $inst
    }
}

# Breadth first from the registers and macros towards their drivers. Capture
# regions take only the cells right at their registers, since the enable cones
# behind them belong to the sequencer.
while {[llength $level]} {
    set next {}
    foreach inst $level {
        set region [dict get $member $inst]
        if {[string match *_p? $region] && ![[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in $skipped_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $member $source]} continue
                if {[[$source getMaster] getType] ne "CORE"} continue
                dict set member $source $region
                lappend next $source
            }
        }
    }
    set level $next
}

# Logic that reads a data pin joins the capture strip of its port as well,
# since the enable multiplexer of a capture register takes the pin first.
foreach wrapper [dict keys $macro_insts] {
    foreach port {0 1} {
        set region "${wrapper}_p$port"
        if {![dict exists $region_boxes $region]} continue
        foreach iterm [[dict get $macro_insts $wrapper] getITerms] {
            if {![string match "dout${port}*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isSequential]} continue
                if {[[$inst getMaster] getType] eq "CORE"} { dict set member $inst $region }
            }
        }
    }
}

# ==============================================================================
# Regions and groups
# ==============================================================================

set region_insts {}
set region_area {}
dict for {inst region} $member {
    if {$region eq "free" || [[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    dict lappend region_insts $region $inst
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict set region_area $region [expr {([dict exists $region_area $region] ? [dict get $region_area $region] : 0.0) + $area}]
}

# Only the regions named in the settings are made; the units of the others
# are placed freely, and their budget is reported all the same.
proc region_enabled {region} {
    foreach pattern $::placement_regions { if {[string match $pattern $region]} { return 1 } }
    return 0
}

set report [open $out/regions_budget.rpt w]
puts $report [format "%-16s %8s %10s %10s %7s %5s" region cells "cell um2" "room um2" "fill" "made"]
foreach region [lsort -dictionary [dict keys $region_boxes]] {
    if {![dict exists $region_insts $region]} continue
    set insts [dict get $region_insts $region]
    set room 0.0
    foreach box [dict get $region_boxes $region] {
        lassign $box x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set area [dict get $region_area $region]
    set made [region_enabled $region]
    puts $report [format "%-16s %8d %10.0f %10.0f %6.1f%% %5s" $region [llength $insts] $area $room \
        [expr {100.0 * $area / $room}] [expr {$made ? "yes" : "no"}]]
    if {!$made} continue

    set db_region [odb::dbRegion_create $block $region]
    $db_region setRegionType INCLUSIVE
    foreach box [dict get $region_boxes $region] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $db_region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
    set group [odb::dbGroup_create $db_region $region]
    foreach inst $insts { $group addInst $inst }
}
close $report

# ==============================================================================
# Read capture registers at their pins
# ==============================================================================

# After global placement each capture register is moved right under or over
# its own data pin, inside its strip, and legalization takes it from there.
# The pin's load limit is a few tens of fF, so the register must not drift
# along the strip towards its readers.
proc place_capture_registers {} {
    foreach wrapper [dict keys $::macro_insts] {
        set macro [dict get $::macro_insts $wrapper]
        foreach port {0 1} {
            set region "${wrapper}_p$port"
            set group [$::block findGroup $region]
            if {$group eq "NULL"} continue
            lassign [lindex [dict get $::region_boxes $region] 0] x0 y0 x1 y1
            foreach flop [$group getInsts] {
                if {![regexp {_rdata\\?\[([0-9]+)\\?\]} [$flop getName] -> bit]} continue
                set pin [$macro findITerm "dout${port}\[$bit\]"]
                if {$pin eq "NULL"} continue
                set box   [$pin getBBox]
                set width [[$flop getMaster] getWidth]
                set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
                set x [expr {max(round($x0 * $::dbu), min(round($x1 * $::dbu) - $width, $x))}]
                $flop setLocation $x [expr {round(($y0 + $y1) / 2.0 * $::dbu)}]
                $flop setPlacementStatus PLACED
            }
        }
    }
}
