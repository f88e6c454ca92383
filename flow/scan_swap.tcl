# ------------------------------------------------------------------------------
# scan_swap.tcl : every flop to its scan twin
# ------------------------------------------------------------------------------

# The router has no scan insertion, so each flop is rebuilt as its sky130
# scan twin under the same name and nets. SCE joins scan_en; SCD stays open
# until the chains are stitched by location after global placement.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set twins {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "[$inst getName]: no scan twin $twin_name" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend connections [[$iterm getMTerm] getName] $net }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable

    dict incr twins $twin_name
    incr swapped
}

global_connect

puts "scan flops: $swapped"
dict for {twin count} $twins { puts [format "  %-28s %6d" $twin $count] }
