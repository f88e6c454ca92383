# ------------------------------------------------------------------------------
# cts.tcl : clock trees, scan enable tree and timing repair
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl

set out $env(STAGE_DIR)
file mkdir $out

read_db $env(PLACED_DB)
read_sdc $env(FUNC_SDC)
read_wire_values

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==============================================================================
# Scan enable tree
# ==============================================================================

# scan_en is held at 0 by case analysis in the functional mode, and the repair
# leaves such nets unbuffered unless told, with all their loads on one wire.
estimate_parasitics -placement
repair_design -case_ports

# ==============================================================================
# Clock trees
# ==============================================================================

# The SRAM clock pins are sinks of the core_clk tree with the flops, so the
# read capture registers beside each macro are balanced against it.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_sink_slew $clock_sink_slew

# Cells of the tree whose loads all lie in one of the named regions join that
# region's group and move to the middle of their loads; leaves first, then
# the levels above them, until no cell changes.
proc pull_clock_cells_into_regions {region_names} {
    set block [ord::get_db_block]
    set pulled 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match "clkbuf_*" [$inst getName]] || [$inst getGroup] ne "NULL"} continue
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
            }
            if {$output eq ""} continue
            set group ""
            set xs {}
            set ys {}
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set load_group [$load getGroup]
                if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} { set group "NULL"; break }
                set group $load_group
                set box [$load getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$group eq "" || $group eq "NULL"} continue
            if {[$group getRegion] eq "NULL" || [[$group getRegion] getName] ni $region_names} continue
            $group addInst $inst
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            incr pulled
            set changed 1
        }
    }
    puts "clock tree cells pulled into [join $region_names {, }]: $pulled"
}
pull_clock_cells_into_regions $clock_pull_regions
detailed_placement

# ==============================================================================
# Scan chains by clock leaf
# ==============================================================================

source flow/scan_order.tcl
set dbu [$block getDbUnitsPerMicron]
order_scan_chains $env(SCAN_CHAINS) $out/scan_order.rpt $out/scan_chains.txt
save_stage $out 1_tree

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)

# ==============================================================================
# Timing repair: setup at the slow corner, hold at the fast corner
# ==============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_repair_margin {*}$hold_repair_args
repair_design

# The functional mode holds the scan paths still, so hold repair never sees
# the path from a scan_in pin to its chain's first flop, which may be clocked
# after the mean arrival that the pin's budget counts from. Each scan input
# gets a delay cell.
foreach port [get_ports scan_in*] {
    insert_buffer -buffer_cell $scan_in_delay_cell -net [get_nets -of_objects $port] -buffer_name scan_in_delay
}
detailed_placement
check_placement -verbose
save_stage $out 2_repaired
write_db  $out/cts.odb
write_def $out/cts.def

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $out/hold_paths.rpt
report_clock_skew -digits 3 > $out/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Read paths from each SRAM's clock pin to its capture register, with the
# clock arrival on both ends
file delete -force $out/sram_read.rpt
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
foreach name $macros {
    foreach port {0 1} {
        set pins [get_pins -quiet $name/dout${port}\[0\]]
        if {[llength $pins]} {
            report_checks -corner slow -path_delay max -through $pins -format full_clock_expanded \
                -digits 3 >> $out/sram_read.rpt
        }
    }
}

# Setup is at the slow corner and hold at the fast corner.
set summary [open $out/summary.rpt w]
puts $summary [format "setup WNS                %10.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup TNS                %10.1f ns" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS                 %10.3f ns" [sta::worst_slack -min]]
puts $summary [format "hold TNS                 %10.1f ns" [sta::total_negative_slack -min]]
close $summary
