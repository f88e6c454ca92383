# ------------------------------------------------------------------------------
# route.tcl : global route, antennas, detailed route and fill
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl
source flow/repair.tcl

set out $env(STAGE_DIR)
file mkdir $out

read_db $env(CTS_DB)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
read_wire_values

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# No met4 within 2 um of the west and east die edges over their pin columns.
# The pins lie on every met3 track (0.68 um), and a via up to met4 at one of
# them cannot keep met4's spacing and least area to its neighbours: all 390
# edge violations of route_34 were such met4 pads, which the router does not
# clear. The pins are then entered on met3 alone.
proc keep_met4_off_edge_pins {width} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set met4  [[ord::get_db_tech] findLayer met4]
    foreach side {west east} {
        set ys {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "met3"} continue
                    if {($side eq "west" && [$box xMin] == [$die xMin]) || ($side eq "east" && [$box xMax] == [$die xMax])} {
                        lappend ys [$box yMin] [$box yMax]
                    }
                }
            }
        }
        if {![llength $ys]} continue
        set y0 [expr {[tcl::mathfunc::min {*}$ys] - 2 * $dbu}]
        set y1 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $dbu}]
        set w  [expr {round($width * $dbu)}]
        if {$side eq "west"} {
            odb::dbObstruction_create $block $met4 [$die xMin] $y0 [expr {[$die xMin] + $w}] $y1
        } else {
            odb::dbObstruction_create $block $met4 [expr {[$die xMax] - $w}] $y0 [$die xMax] $y1
        }
        puts [format "met4 kept off the %s pins from %.2f to %.2f um" $side [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}
keep_met4_off_edge_pins 2.0

proc count_markers {file} {
    set count 0
    if {![file exists $file]} { return $count }
    set handle [open $file]
    while {[gets $handle line] >= 0} { if {[string match "violation type*" $line]} { incr count } }
    close $handle
    return $count
}

# Setup is at the slow corner and hold at the fast corner.
proc write_summary {} {
    set summary [open $::out/summary.rpt w]
    puts $summary [format "setup WNS                %10.3f ns" [sta::worst_slack -max]]
    puts $summary [format "setup TNS                %10.1f ns" [sta::total_negative_slack -max]]
    puts $summary [format "hold WNS                 %10.3f ns" [sta::worst_slack -min]]
    puts $summary [format "hold TNS                 %10.1f ns" [sta::total_negative_slack -min]]
    puts $summary [format "global route overflow    %10d" $::total_overflow]
    foreach {name value} $::extra_figures { puts $summary [format "%-24s %10s" $name $value] }
    close $summary
}
set extra_figures {}

# ==============================================================================
# Global route
# ==============================================================================

global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
source flow/congestion.tcl
estimate_parasitics -global_routing

# Detailed routing starts only on a global route without overflow, unless a
# run names a larger limit to see the router's violations on a first pass.
if {[info exists env(OVERFLOW_LIMIT)] && $env(OVERFLOW_LIMIT) ne ""} { set overflow_limit $env(OVERFLOW_LIMIT) }
if {$total_overflow > $overflow_limit} {
    save_stage $out 1_global
    write_summary
    error "global route overflows by $total_overflow tracks, so detailed routing is not started"
}

# ==============================================================================
# Repair on global routes
# ==============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_repair_margin {*}$hold_repair_args
detailed_placement
global_route -end_incremental

# The SRAM views carry a gate area on every input in their run-time copies,
# so the nets into the macros are repaired here as well.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $out/antenna_global.rpt
estimate_parasitics -global_routing
save_stage $out 1_global

# ==============================================================================
# Detailed route
# ==============================================================================

# Arguments of the detailed router that are the place-and-route tool's own
# (tools/tools.mk); OpenROAD's router takes none of them.
set detailed_route_args {}
if {[info exists env(DETAILED_ROUTE_ARGS)]} { set detailed_route_args $env(DETAILED_ROUTE_ARGS) }
detailed_route -output_drc $out/drc.rpt -verbose 1 {*}$detailed_route_args
save_stage $out 2_detailed

# ==============================================================================
# Repair on the extracted routes
# ==============================================================================

# Slew, load, setup and hold are repaired once more on the extracted wires,
# slew and load first so that the timing repair sees the final drivers, and
# the nets that the repair touched are routed again.
# The sign-off extraction reads the wires up to 0.14 ns slower on the longest
# paths and slews higher, so this repair keeps margins, and includes the nets
# of the scan enable, which case analysis holds in the functional mode.
extract_corner_wires $out
global_route -start_incremental
repair_design -case_ports -slew_margin $final_slew_margin -cap_margin $final_cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $final_setup_margin
repair_timing -hold -hold_margin $final_hold_margin {*}$hold_repair_args

# Hold cells at the pass-through inputs drove their flops with slews over the
# limit, so slew and load are repaired once more after them.
repair_design -case_ports -slew_margin $final_slew_margin -cap_margin $final_cap_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/drc_repair.rpt -verbose 1 {*}$detailed_route_args

# A call that ends with violations left goes on from its wires in a further
# call (three shorts at u_bank6's port 0 corner on route_44)
for {set call 1} {$call <= 2 && [count_markers $out/drc_repair.rpt] > 0} {incr call} {
    detailed_route -output_drc $out/drc_repair.rpt -verbose 1 {*}$detailed_route_args
}
save_stage $out 3_repaired

# ==============================================================================
# Fill
# ==============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage $out 4_filled
write_db      $out/pcv_top.odb
write_def     $out/pcv_top.def
write_verilog $out/pcv_top.v

# ==============================================================================
# Reports
# ==============================================================================

check_antennas -report_file $out/antenna.rpt
detailed_route -check_only -output_drc $out/drc_final.rpt
lappend extra_figures "router violations" [count_markers $out/drc_final.rpt]

extract_corner_wires $out
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_summary
