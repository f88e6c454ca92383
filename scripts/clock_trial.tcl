# ------------------------------------------------------------------------------
# clock_trial.tcl : one clock tree on the placed level, for comparing trees
# ------------------------------------------------------------------------------
#
# Builds the clock trees as flow/cts.tcl does (the scan enable tree first),
# with CLOCK_TREE_ARGS added to the tree builder's options, and saves the
# result for scripts/clock_depth.tcl. No timing repair: the tree builder's
# own latency and skew lines (CTS-0901) and setup and hold on placement
# estimates before repair are what a trial compares. The flow's stage is
# flow/cts.tcl; this script changes no build result.

source flow/settings.tcl
source flow/views.tcl

set out $env(STAGE_DIR)
file mkdir $out

read_db $env(PLACED_DB)
read_sdc $env(FUNC_SDC)
read_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

estimate_parasitics -placement
repair_design -case_ports

set extra {}
if {[info exists env(CLOCK_TREE_ARGS)]} { set extra $env(CLOCK_TREE_ARGS) }
puts "clock trial: extra options {$extra}"
# A fanout limit that the tree builder heeds, set for the tree alone
if {[info exists env(CLOCK_TREE_FANOUT)] && $env(CLOCK_TREE_FANOUT) ne ""} {
    set_max_fanout $env(CLOCK_TREE_FANOUT) [current_design]
    lappend extra "(fanout $env(CLOCK_TREE_FANOUT))"
}
# With CLOCK_TRUNK=1 the planned trunk is built first, and the tree builder
# builds below its taps only
set tree_nets {}
if {[info exists env(CLOCK_TRUNK)] && $env(CLOCK_TRUNK) eq "1"} {
    source flow/clock_trunk.tcl
    set tree_nets [list -clk_nets $clock_trunk_nets]
    lappend extra "(trunk)"
}
clock_tree_synthesis {*}$tree_nets \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_sink_slew $clock_sink_slew \
    {*}[lsearch -all -inline -not -glob $extra (*]
if {[llength $tree_nets]} {
    set ::clock_tree_built 1
    read_sdc $env(FUNC_SDC)
    estimate_parasitics -placement
    balance_clock_taps
}
detailed_placement
write_db $out/tree.odb

set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3 > $out/clock_latency.rpt
set summary [open $out/summary.rpt w]
puts $summary "extra options            {$extra}"
puts $summary [format "setup WNS before repair  %10.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup TNS before repair  %10.1f ns" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS before repair   %10.3f ns" [sta::worst_slack -min]]

# Hold repair as the clock tree stage makes it, counted; the tree's database
# above is saved without it
set block [ord::get_db_block]
set before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold[0-9]+$}]]
repair_timing -hold -hold_margin $hold_repair_margin
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr hold_cells
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $summary [format "hold cells after repair  %10d" [expr {$hold_cells - $before}]]
puts $summary [format "hold cell area           %10.0f um2" $hold_area]
puts $summary [format "hold WNS after repair    %10.3f ns" [sta::worst_slack -min]]
close $summary
