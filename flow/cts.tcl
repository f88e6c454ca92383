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
# SRAM clock pins on their capture registers' leaves
# ==============================================================================

# A macro holds dout only until its next rising edge, and its read arcs start
# at the falling edge, so no timing check sees a capture register clocked
# after the macro. The tree builder balances the macro pins as sinks of their
# own, up to 0.29 ns before the capture registers at ff, so each clock pin
# moves to the leaf net of its port's latest capture register at ss.
proc capture_leaves {macro port} {
    set leaves [dict create]
    foreach iterm [$macro getITerms] {
        if {![string match "dout${port}*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        # Through the hold multiplexer and buffers, at most three cells deep
        set nets [list [list [$iterm getNet] 0]]
        while {[llength $nets]} {
            lassign [lindex $nets 0] net depth
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        set clock_iterm [$inst findITerm CLK]
                        set arrival [sta::Pin_arrival [get_pins [string map {\\ {}} [$clock_iterm getName]]] rise max]
                        set leaf [[$clock_iterm getNet] getName]
                        lassign [expr {[dict exists $leaves $leaf] ? [dict get $leaves $leaf] : {0 0.0}}] count latest
                        dict set leaves $leaf [list [expr {$count + 1}] [expr {max($latest, $arrival)}]]
                    }
                } elseif {$depth < 3 && ![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [list [$output getNet] [expr {$depth + 1}]]
                        }
                    }
                }
            }
        }
    }
    return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_leaves [open $out/sram_leaves.rpt w]
puts $sram_leaves "clock pins and the latest capture register's leaf, arrivals at ss on placement estimates (ns)"
puts $sram_leaves [format "%-28s %-5s %9s %9s %9s %9s  %s" macro port captures "on leaf" "pin" "capture" leaf]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    foreach port {0 1} {
        set leaves [capture_leaves $macro $port]
        if {![dict size $leaves]} continue
        set best ""
        set total 0
        dict for {name entry} $leaves {
            incr total [lindex $entry 0]
            if {$best eq "" || [lindex $entry 1] > [lindex [dict get $leaves $best] 1]} { set best $name }
        }
        set clock_pin [$macro findITerm clk$port]
        set pin_arrival [sta::Pin_arrival [get_pins [string map {\\ {}} [$clock_pin getName]]] rise max]
        set old_net [$clock_pin getNet]
        if {[$old_net getName] ne $best} {
            $clock_pin disconnect
            $clock_pin connect [$block findNet $best]
            # A leaf buffer left without loads goes
            set loads 0
            foreach iterm [$old_net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
            if {$loads == 0 && ![llength [$old_net getBTerms]]} {
                foreach iterm [$old_net getITerms] {
                    set driver [$iterm getInst]
                    set input [$driver findITerm A]
                    if {$input ne "NULL"} { $input disconnect }
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $old_net
            }
        }
        # The macro pin may lie far from the leaf buffer, so a buffer of its
        # own beside the leaf buffer, on the leaf buffer's input net, drives
        # the way to it. The leaf's wire to its registers stays as it was,
        # and the macro is clocked one stage deep like its registers.
        foreach iterm [[$block findNet $best] getITerms] {
            if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
        }
        set box [$leaf_buffer getBBox]
        $clock_pin disconnect
        $clock_pin connect [[$leaf_buffer findITerm A] getNet]
        insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [string map {\\ {}} [$clock_pin getName]]] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name clkbuf_sram -net_name clknet_sram
        lassign [dict get $leaves $best] count latest
        puts $sram_leaves [format "%-28s %-5s %9d %9d %9.3f %9.3f  %s" [$macro getName] clk$port $total $count \
            [expr {$pin_arrival * 1e9}] [expr {$latest * 1e9}] $best]
    }
}
close $sram_leaves
detailed_placement

# ==============================================================================
# Scan chains by clock leaf
# ==============================================================================

source flow/scan_order.tcl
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
