# ------------------------------------------------------------------------------
# clock_report.tcl : clock latency, skew and SRAM clock balance
# ------------------------------------------------------------------------------

source flow/settings.tcl

set out $env(REPORT_DIR)
file mkdir $out

# Slow corner only, on the extracted routes
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }
read_liberty $env(CELL_LIB_SLOW)
foreach lib $env(SRAM_LIBS) { read_liberty $lib }
read_db $env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
extract_parasitics -ext_model_file $env(RCX_RULES) {*}$::env(EXTRACT_ARGS)

set block [ord::get_db_block]

# ==============================================================================
# Latency and skew per clock
# ==============================================================================

report_clock_latency -digits 3 > $out/clock_latency.rpt
report_clock_skew -setup -digits 3 > $out/clock_skew_setup.rpt
report_clock_skew -hold -digits 3 > $out/clock_skew_hold.rpt

# ==============================================================================
# SRAM clock pins and their read capture registers
# ==============================================================================

# Latency of a clock pin: its arrival less the clock edge. A read port is
# timed from its falling edge, on the latest path that starts there; a port
# that only takes writes is timed as the capture clock of its chip select.
proc latency_at {pin {through ""}} {
    set shown [string map {\\ {}} $pin]
    if {$through eq ""} {
        with_output_to_variable text { report_checks -from [get_pins $pin] -path_delay max -format full_clock_expanded -digits 3 }
    } else {
        with_output_to_variable text { report_checks -to [get_pins $through] -path_delay max -format full_clock_expanded -digits 3 }
    }
    set edge ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> increment time]} {
            set edge $time
        }
        if {$edge ne "" && [string first " $shown " "$line "] >= 0 && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s} $line -> increment time]} {
            return [format %.3f [expr {$time - $edge}]]
        }
    }
    return ""
}

# Every SRAM clock pin and every read capture register must be timed. The
# latency of a read port's clock pin is at the falling edge, which launches
# its data, and that of its capture registers at the rising edge.
set missing 0
set report [open $out/sram_clock.rpt w]
puts $report [format "%-20s %-4s %10s %12s %12s" macro port "clock pin" "capture min" "capture max"]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    set wrapper [lindex [split $inst .] 0]
    foreach port {0 1} {
        set clock_latency [latency_at $inst/clk$port]
        if {$clock_latency eq ""} { set clock_latency [latency_at $inst/clk$port $inst/csb$port] }
        set captures {}
        foreach flop [$block getInsts] {
            if {![string match "$wrapper.p${port}_rdata*" [string map {\\ {}} [$flop getName]]]} continue
            set value [latency_at [$flop getName]/CLK]
            if {$value eq ""} { incr missing } else { lappend captures $value }
        }
        if {$clock_latency eq ""} {
            incr missing
            set clock_latency "untimed"
        }
        if {[llength $captures]} {
            puts $report [format "%-20s %-4s %10s %12.3f %12.3f" $inst $port $clock_latency \
                [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
        } else {
            puts $report [format "%-20s %-4s %10s %12s %12s" $inst $port $clock_latency - -]
        }
    }
}
puts $report "clock pins or capture registers not timed: $missing"
close $report
if {$missing} { error "clock_report: $missing clock pins or capture registers are not timed" }
