# ------------------------------------------------------------------------------
# hold_classes.tcl : hold paths by launch and capture clock branch
# ------------------------------------------------------------------------------
#
# Settings: DB, OUT (folder), CELL_LIB (one corner), SRAM_LIBS, MODE_SDC, MODE,
# and SPEF (routed levels), or RC_SETTINGS for a placement estimate.

foreach name {DB OUT CELL_LIB MODE_SDC MODE} {
    if {![info exists env($name)] || $env($name) eq ""} { error "hold_classes: $name is not set" }
}
source flow/settings.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }
read_liberty $env(CELL_LIB)
foreach lib $env(SRAM_LIBS) { read_liberty $lib }
read_db $env(DB)
set ::clock_tree_built 1
read_sdc $env(MODE_SDC)

if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    read_spef $env(SPEF)
    set parasitics "SPEF [file tail $env(SPEF)]"
} else {
    source $env(RC_SETTINGS)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
file mkdir $env(OUT)
set mode $env(MODE)

# ==============================================================================
# Clock trees: branch of every sink, cells above and below each gate
# ==============================================================================

proc is_gate {master} { return [regexp {__s?dlclkp_} [$master getName]] }
proc is_tree_cell {master} {
    return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_} [$master getName]]
}

# sink_gate(inst) is the gate above the instance's clock pin, or "free";
# tree cells are counted by the gate above them and, for each gate, by
# the cells on its way from the port
array set sink_gate {}
array set below {}
array set above {}
array set gate_clock {}
set free_cells 0
foreach port_name {core_clk apb_clk} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "hold_classes: no port $port_name" }
    set queue [list [list [$bterm getNet] free 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gate depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match *__diode_* [$master getName]]} continue
            if {[is_gate $master] && $pin eq "CLK"} {
                set gate_name [$inst getName]
                set below($gate_name) 0
                set above($gate_name) $depth
                set gate_clock($gate_name) $port_name
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $gate_name 0]
                    }
                }
                continue
            }
            if {[is_tree_cell $master] && $pin eq "A"} {
                if {$gate eq "free"} { incr free_cells } else { incr below($gate) }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $gate [expr {$depth + 1}]]
                    }
                }
                continue
            }
            set sink_gate([string map {\\ {}} [$inst getName]]) $gate
        }
    }
}

set tree [open $env(OUT)/gates.tsv w]
puts $tree "gate\tclock\tcells_above\tcells_below\tsinks"
array set gate_sinks {}
foreach {inst gate} [array get sink_gate] {
    if {$gate ne "free"} { incr gate_sinks($gate) }
}
foreach gate [lsort [array names below]] {
    set sinks [expr {[info exists gate_sinks($gate)] ? $gate_sinks($gate) : 0}]
    puts $tree "$gate\t$gate_clock($gate)\t$above($gate)\t$below($gate)\t$sinks"
}
puts $tree "free\t-\t-\t$free_cells\t[llength [lsearch -all [array get sink_gate] free]]"
close $tree

# ==============================================================================
# Hold cells and the endpoints that each one delays
# ==============================================================================

proc is_hold_cell {name} { return [regexp {^hold[0-9]+$} $name] }
proc is_sequential {master} {
    return [expr {[$master isBlock] || [regexp {__(s?df|s?edf|dl[a-z]*|s?dlclkp)} [$master getName]]}]
}

# Endpoints: the register, SRAM and port pins that forward tracing from the
# cell reaches through combinational cells
proc endpoints_of {inst} {
    set found {}
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue] && [dict size $seen] < 400} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[is_sequential $master]} {
                    lappend found [$iterm getName]
                    continue
                }
                if {[dict exists $seen [$load getName]]} continue
                dict set seen [$load getName] 1
                lappend queue $load
            }
        }
    }
    return [lsort -unique $found]
}

set hold_cells {}
set cells_file [open $env(OUT)/hold_cells.tsv w]
puts $cells_file "cell\tmaster\tendpoints"
array set endpoint_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_hold_cell $name]} continue
    set ends [endpoints_of $inst]
    puts $cells_file "$name\t[[$inst getMaster] getName]\t[join $ends { }]"
    foreach end $ends { lappend endpoint_cells($end) $name }
}
close $cells_file

# ==============================================================================
# Endpoint classes
# ==============================================================================

# Launch and capture: port, SRAM read, or the branches of the two clock pins
proc branch_of {inst_name} {
    set inst_name [string map {\\ {}} $inst_name]
    if {[info exists ::sink_gate($inst_name)]} { return $::sink_gate($inst_name) }
    return "unclocked"
}

proc classify {path_end} {
    set start [sta::PathEnd_startpoint $path_end]
    set end   [sta::PathEnd_pin $path_end]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_inst [expr {[sta::Pin_is_top_level_port $start] ? "" : [get_full_name [sta::Pin_instance $start]]}]
    set end_inst   [expr {[sta::Pin_is_top_level_port $end]   ? "" : [get_full_name [sta::Pin_instance $end]]}]
    set end_port   [expr {$end_inst eq "" ? "" : [sta::Pin_port_name $end]}]

    set launch  [expr {$start_inst eq "" ? "port" : [branch_of $start_inst]}]
    set capture [expr {$end_inst eq "" ? "port" : [branch_of $end_inst]}]
    set start_master ""
    if {$start_inst ne ""} {
        set start_master [[[$::block findInst [string map {\\ {}} $start_inst]] getMaster] getName]
    }
    set end_master ""
    if {$end_inst ne ""} {
        set end_master [[[$::block findInst [string map {\\ {}} $end_inst]] getMaster] getName]
    }

    if {$start_inst eq "" || $end_inst eq ""} {
        set pair "port"
    } elseif {[string match sky130_sram_* $start_master] || [string match sky130_sram_* $end_master]} {
        set pair "SRAM"
    } elseif {$launch eq "free" && $capture eq "free"} {
        set pair "free to free"
    } elseif {$launch eq $capture} {
        set pair "same gate"
    } elseif {$launch eq "free"} {
        set pair "free to gated"
    } elseif {$capture eq "free"} {
        set pair "gated to free"
    } else {
        set pair "gated to other gate"
    }
    if {$start_inst eq ""} {
        set class "input port"
    } elseif {[string match sky130_sram_* $start_master]} {
        set class "SRAM read capture"
    } elseif {$end_inst eq ""} {
        set class "output port"
    } elseif {[string match sky130_sram_* $end_master]} {
        set class "into SRAM"
    } elseif {$end_port eq "SCD"} {
        set class "scan shift hop, $pair"
    } else {
        set class $pair
    }
    return [list $class $start_name $end_name $launch $capture $end_port]
}

# Clock figures of a hold path in ns: launch latency (early), capture
# latency (late), the common path pessimism removed, the nominal common
# latency (derates 0.95 and 1.05 leave 0.10 of it as pessimism), and the
# nominal latency of the two branches below the common point
proc clock_figures {path_end} {
    set start [sta::PathEnd_startpoint $path_end]
    set launch 0.0
    if {![sta::Pin_is_top_level_port $start]} {
        set inst [get_full_name [sta::Pin_instance $start]]
        set clock_pin [get_pins -quiet $inst/CLK]
        if {[regexp {dout([01])} [get_full_name $start] -> port]} { set clock_pin [get_pins $inst/clk$port] }
        if {$clock_pin eq ""} { error "hold_classes: no clock pin on $inst" }
        set launch [expr {[sta::Pin_arrival $clock_pin rise min] * 1e9}]
    }
    set capture [expr {[sta::PathEnd_target_clk_delay $path_end] * 1e9}]
    set crpr    [expr {abs([sta::PathEnd_check_crpr $path_end]) * 1e9}]
    set common  [expr {$crpr / 0.10}]
    set noncommon [expr {$launch / 0.95 + $capture / 1.05 - 2.0 * $common}]
    return [list $launch $capture $crpr $common $noncommon]
}

set ends_file [open $env(OUT)/endpoints_$mode.tsv w]
puts $ends_file "endpoint\tclass\tstart\tlaunch\tcapture\tslack\tlaunch_latency\tcapture_latency\tcrpr\tcommon\tnoncommon\thold_cells"

proc write_endpoint {channel pin_name cells} {
    set pins [get_pins -quiet $pin_name]
    if {$pins eq ""} { set pins [get_ports -quiet $pin_name] }
    if {$pins eq ""} { error "hold_classes: no pin $pin_name" }
    set path_ends [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        puts $channel "$pin_name\tuntimed\t-\t-\t-\t-\t-\t-\t-\t-\t-\t$cells"
        return ""
    }
    set path_end [lindex $path_ends 0]
    lassign [classify $path_end] class start_name end_name launch capture end_port
    lassign [clock_figures $path_end] launch_latency capture_latency crpr common noncommon
    set slack [expr {[sta::PathEnd_slack $path_end] * 1e9}]
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%d" \
        $pin_name $class $start_name $launch $capture $slack $launch_latency $capture_latency \
        $crpr $common $noncommon $cells]
    return [list $class $slack $pins]
}

# Endpoints behind hold cells
array set example {}
foreach pin_name [lsort [array names endpoint_cells]] {
    set result [write_endpoint $ends_file $pin_name [llength $endpoint_cells($pin_name)]]
    if {$result eq ""} continue
    lassign $result class slack pins
    if {![info exists example($class)] || $slack < [lindex $example($class) 0]} {
        set example($class) [list $slack $pin_name]
    }
}

# Endpoints without a hold cell whose slack is below the repair's target
set target [expr {$hold_repair_margin + 0.0}]
foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    set pin_name [get_full_name [sta::PathEnd_pin $path_end]]
    if {[info exists endpoint_cells($pin_name)]} continue
    set result [write_endpoint $ends_file $pin_name 0]
    if {$result eq ""} continue
    lassign $result class slack pins
    set key "$class, no hold cell"
    if {![info exists example($key)] || $slack < [lindex $example($key) 0]} {
        set example($key) [list $slack $pin_name]
    }
}
close $ends_file

# Ends by hold slack
set bands [open $env(OUT)/bands_$mode.txt w]
puts $bands "mode $mode, [file tail $env(CELL_LIB)], $parasitics, worst hold [format %.3f [sta::worst_slack -min]] ns"
foreach limit {0.0 0.05 0.10 0.125 0.15 0.20 0.25 0.30} {
    set count [llength [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]]
    puts $bands [format "ends under %5.3f ns %7d" $limit $count]
}
close $bands

# One worst path of each class, clock paths expanded
set reports [open $env(OUT)/examples_$mode.rpt w]
puts $reports "mode $mode, [file tail $env(CELL_LIB)], $parasitics"
close $reports
foreach class [lsort [array names example]] {
    set reports [open $env(OUT)/examples_$mode.rpt a]
    puts $reports "\n==== $class: [lindex $example($class) 1]"
    close $reports
    set pins [get_pins -quiet [lindex $example($class) 1]]
    if {$pins eq ""} { set pins [get_ports [lindex $example($class) 1]] }
    report_checks -path_delay min -to $pins -format full_clock_expanded -digits 3 >> $env(OUT)/examples_$mode.rpt
}
puts "hold_classes: [llength [array names endpoint_cells]] endpoints behind hold cells, written to $env(OUT)"
