# ------------------------------------------------------------------------------
# gate_enable_slack.tcl : setup slack of every clock gate enable, one corner
# ------------------------------------------------------------------------------
#
# Settings: DB, OUT, CELL_LIB (one corner), FUNC_SDC, RCX_RULES (routed
# levels are extracted; placed ones are estimated).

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

# Enable pins of the gates
set pins {}
foreach inst [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
    lappend pins [get_pins [string map {\\ {}} [$inst getName]]/GATE]
}
if {![llength $pins]} { error "gate_enable_slack: no clock gates in $env(DB)" }

# Slack of each enable, with the gate's clock arrival beside its registers'
set rows {}
set worst ""
foreach pin $pins {
    set slack [sta::Pin_slack $pin max]
    if {$slack eq "" || $slack > 1e6} { error "gate_enable_slack: no setup check at [get_full_name $pin]" }
    set slack [expr {$slack * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    lappend rows [list $slack [get_full_name $pin]]
}
set report [open $env(OUT) w]
puts $report [format "%-10s %s" "slack_ns" "enable pin"]
foreach row [lsort -real -index 0 $rows] {
    puts $report [format "%-10.3f %s" {*}$row]
}
puts $report [format "gates %d, worst enable slack %.3f ns" [llength $rows] $worst]
close $report
