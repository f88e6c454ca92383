# ------------------------------------------------------------------------------
# repair_count.tcl : cells added by repair and the tree, by stage
# ------------------------------------------------------------------------------

# Kinds of added cells by instance name, first match wins
set kinds {
    clock     {^(clkbuf|trunk)_}
    rebuffer  {^rebuffer\d+$}
    hold      {^hold\d+$}
    slew_load {^(load_slew|max_cap)\d+$}
    port      {^(input|output)\d+$}
    antenna   {^(antbuf|antload|antenna_repeater)\d+$}
    scan      {^(scan_in_delay|scan_out_buffer)\d+$}
}
set columns [concat [dict keys $kinds] diode other added std_cells tap fill decap sram]

# Databases
set stages {}
foreach pair $env(DBS) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> label path]} {
        error "repair_count: DBS entry '$pair' is not label=path"
    }
    if {![file isfile $path]} {
        error "repair_count: no database $path ($label)"
    }
    lappend stages $label $path
}
if {![llength $stages]} { error "repair_count: DBS names no database" }
if {![info exists env(OUT)]} { error "repair_count: OUT is not set" }

# ==============================================================================
# Counting
# ==============================================================================

set rows {}
foreach {label path} $stages {
    read_db $path
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    foreach column $columns {
        dict set count $column 0
        dict set area  $column 0.0
    }
    set master_kind {}
    set master_area {}

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $master_kind $master_name]} {
            set type [$master getType]
            if {[string match *decap* $master_name]} {
                set kind decap
            } elseif {$type eq "CORE_SPACER"} {
                set kind fill
            } elseif {$type eq "CORE_WELLTAP"} {
                set kind tap
            } elseif {[$master isBlock]} {
                set kind sram
            } elseif {$type eq "CORE_ANTENNACELL"} {
                set kind diode
            } else {
                set kind logic
            }
            dict set master_kind $master_name $kind
            dict set master_area $master_name \
                [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        set kind      [dict get $master_kind $master_name]
        set cell_area [dict get $master_area $master_name]

        if {$kind ni {tap fill decap sram}} {
            dict incr count std_cells
            dict set area std_cells [expr {[dict get $area std_cells] + $cell_area}]
        }
        if {$kind eq "logic"} {
            set name [$inst getName]
            foreach {candidate pattern} $kinds {
                if {[regexp $pattern $name]} {
                    set kind $candidate
                    break
                }
            }
            # Synthesis names flat cells _N_ and keeps the hierarchy in the rest
            if {$kind eq "logic" && ![regexp {^_\d+_$|[./]} $name]} {
                set kind other
            }
        }
        if {$kind eq "logic"} continue
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
        if {$kind ni {tap fill decap sram}} {
            dict incr count added
            dict set area added [expr {[dict get $area added] + $cell_area}]
        }
    }

    lappend rows [list $label $count $area]
    puts [format "repair_count: %-12s %7d cells %10.1f um2, added %6d" $label \
        [dict get $count std_cells] [dict get $area std_cells] [dict get $count added]]
    ord::clear
}

# ==============================================================================
# Table
# ==============================================================================

file mkdir [file dirname $env(OUT)]
set out [open $env(OUT) w]

set line1 [format "%-12s" stage]
set line2 [format "%-12s" ""]
foreach column $columns {
    append line1 [format " %18s" $column]
    append line2 [format " %7s %10s" cells um2]
}
puts $out $line1
puts $out $line2
foreach row $rows {
    lassign $row label count area
    set line [format "%-12s" $label]
    foreach column $columns {
        append line [format " %7d %10.1f" [dict get $count $column] [dict get $area $column]]
    }
    puts $out $line
}

puts $out ""
puts $out "Kinds by instance name:"
foreach {kind pattern} $kinds {
    puts $out [format "  %-10s %s" $kind $pattern]
}
puts $out [format "  %-10s %s" diode "antenna cell master"]
puts $out [format "  %-10s %s" other "any other name outside synthesis"]
puts $out [format "  %-10s %s" added "sum of the kinds above"]
puts $out [format "  %-10s %s" std_cells "standard cells without tap, fill and decap"]
close $out
puts "repair_count: wrote $env(OUT)"
