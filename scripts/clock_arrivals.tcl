# ------------------------------------------------------------------------------
# clock_arrivals.tcl : clock arrival at every sink, by tap, one corner
# ------------------------------------------------------------------------------
#
# Settings: DB, OUT, CELL_LIB (one corner), FUNC_SDC, RCX_RULES (routed
# levels are extracted; placed ones are estimated), CLOCK_PORTS.

source flow/settings.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }
read_liberty $env(CELL_LIB)
foreach lib $env(SRAM_LIBS) { read_liberty $lib }
read_db $env(DB)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
} else {
    source $env(RC_SETTINGS)
    estimate_parasitics -placement
}

proc is_tree_cell {master} {
    return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|dlclkp|sdlclkp|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_} [$master getName]]
}

proc arrival_ns {iterm} {
    set pin [get_pins [string map {\\ {}} [$iterm getName]]]
    if {$pin eq ""} { error "clock_arrivals: no timing pin for [$iterm getName]" }
    set rise [sta::Pin_arrival $pin rise max]
    if {$rise eq "" || $rise > 1e-6} { return "" }
    return [expr {$rise * 1e9}]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc summary_line {label values} {
    return [format "%-40s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# ==============================================================================
# Walk each clock from its port
# ==============================================================================

set out [open $env(OUT) w]
puts $out "corner library: [file tail $env(CELL_LIB)], parasitics: [expr {$routed ? {extracted} : {placement estimate}}]"
set untimed 0
foreach port_name [split $env(CLOCK_PORTS)] {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "clock_arrivals: no port $port_name" }

    # Each entry: a net and the tap above it (the last trunk cell passed)
    set queue [list [list [$bterm getNet] "-"]]
    array unset by_tap
    array unset trunk_arrival
    set all {}
    set srams {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net tap
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_tree_cell $master] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next_tap $tap
                if {[string match "trunk_*" [$inst getName]]} {
                    set next_tap [$inst getName]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { set trunk_arrival([$inst getName]) [arrival_ns $output] }
                    }
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $next_tap]
                    }
                }
                continue
            }
            # Antenna diodes on a clock net are loads, not sinks
            if {[string match *__diode_* [$master getName]]} continue
            set value [arrival_ns $iterm]
            if {$value eq ""} { incr untimed; continue }
            lappend all $value
            lappend by_tap($tap) $value
            if {[$master isBlock]} { lappend srams [list [$iterm getName] $value $tap] }
        }
    }
    if {[llength $all] == 0} { error "clock_arrivals: no timed sink on $port_name" }

    puts $out ""
    puts $out "clock $port_name"
    puts $out [format "%-40s %6s %8s %8s %8s %8s" "" sinks min median max spread]
    puts $out [summary_line "all sinks" $all]
    foreach tap [lsort [array names by_tap]] {
        puts $out [summary_line "  below $tap" $by_tap($tap)]
    }
    if {[array size trunk_arrival]} {
        puts $out "trunk cells, arrival at the output (ns)"
        foreach name [lsort [array names trunk_arrival]] {
            puts $out [format "  %-38s %8.3f" $name $trunk_arrival($name)]
        }
    }
    if {[llength $srams]} {
        puts $out "SRAM clock pins (ns)"
        foreach entry [lsort -index 0 $srams] {
            puts $out [format "  %-38s %8.3f  %s" {*}$entry]
        }
    }
}
puts $out ""
puts $out "sinks without a timed arrival: $untimed"
close $out
if {$untimed} { error "clock_arrivals: $untimed sinks have no timed arrival" }
