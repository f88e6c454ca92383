# ------------------------------------------------------------------------------
# unit_area.tcl : cell area by unit of a netlist database
# ------------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }
read_db $env(DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Units by register name, two levels deep for the transform engine
proc unit_of {name} {
    if {[regexp {^u_transform\.(g_lane\[\d+\]|u_[a-z_]+)} $name -> part]} {
        regsub {\[\d+\]} $part {[]} part
        return "u_transform.$part"
    }
    if {[regexp {^u_measure\.(u_[a-z_]+|g_power)} $name -> part]} { return "u_measure.$part" }
    if {[regexp {^(u_[a-z_]+[0-9]*)} $name -> unit]} {
        if {[regexp {^u_(bank|record|refspec)\d} $unit]} { return "sram wrappers" }
        return $unit
    }
    return "top"
}

set member {}
set level {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] || [string match *sdlclkp* [$master getName]]} {
        dict set member $inst [unit_of [$inst getName]]
        lappend level $inst
    }
}

# Logic cells take the unit of the nearest register that they feed
while {[llength $level]} {
    set next {}
    foreach inst $level {
        set unit [dict get $member $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $member $source]} continue
                if {[[$source getMaster] isBlock]} continue
                dict set member $source $unit
                lappend next $source
            }
        }
    }
    set level $next
}

set area {}
set count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set unit [expr {[dict exists $member $inst] ? [dict get $member $inst] : "unreached"}]
    dict incr count $unit
    set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $cell}]
}

set total 0.0
puts [format "%-28s %8s %10s" unit cells "area um2"]
foreach unit [lsort [dict keys $area]] {
    puts [format "%-28s %8d %10.0f" $unit [dict get $count $unit] [dict get $area $unit]]
    set total [expr {$total + [dict get $area $unit]}]
}
puts [format "%-28s %8s %10.0f" total "" $total]
