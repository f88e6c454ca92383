# ------------------------------------------------------------------------------
# place.tcl : placement, scan stitch, timing and global route
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl

set out $env(STAGE_DIR)
file mkdir $out

read_db $env(FLOORPLAN_DB)
read_sdc $env(FUNC_SDC)
read_wire_values

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers

# tie cells beside some cells break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==============================================================================
# Regions and global placement
# ==============================================================================

source flow/regions.tcl

# The placer reads the routing layer adjustments as well and then swells the
# cells, so they are set only for the global route below.
global_placement -density $place_density -timing_driven -routability_driven
place_capture_registers
save_stage $out 1_global

# ==============================================================================
# Scan chains
# ==============================================================================

source flow/scan_stitch.tcl
save_stage $out 2_stitched

# ==============================================================================
# Repair and detailed placement
# ==============================================================================

# The partial blockages steer global placement only. The taps inside them
# would fail the placement check, so they go before legalization.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# Every port meets a buffer, so that the cells behind it see a known load and
# the ports a known driver.
buffer_ports -inputs -outputs

# A net that keeps a port's name after the port moved to its buffer would
# read as that port in the written netlist, so it is renamed.
foreach net [$block getNets] {
    if {![llength [$net getBTerms]] && [$block findBTerm [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_core"
    }
}

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at the placement, so that the paths left are the RTL's own
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
save_stage $out 3_detailed
write_db  $out/placed.odb
write_def $out/placed.def

# ==============================================================================
# Timing at the slow corner, ideal clocks
# ==============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 400 -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]

# ==============================================================================
# Global route for congestion
# ==============================================================================

foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/route.guide
source flow/congestion.tcl

# ==============================================================================
# Summary
# ==============================================================================

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set summary [open $out/summary.rpt w]
puts $summary [format "cells (no taps)          %10d" $cells]
puts $summary [format "cell area                %10.0f um2" $cell_area]
puts $summary [format "setup WNS                %10.3f ns" $setup_wns]
puts $summary [format "setup TNS                %10.1f ns" $setup_tns]
puts $summary [format "hold WNS (ideal clocks)  %10.3f ns" $hold_wns]
puts $summary [format "global route overflow    %10d" $total_overflow]
close $summary
