# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl

set out $env(STAGE_DIR)
file mkdir $out

read_verilog $env(NETLIST)
link_design pcv_top
read_sdc $env(FUNC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ==============================================================================
# Macro groups
# ==============================================================================

# Each SRAM is u_macro inside a wrapper named after its use.
proc wrapper_of {inst} {
    if {[regexp {(u_[a-z]+[0-9]*)[./]u_macro$} [$inst getName] -> wrapper]} { return $wrapper }
    return ""
}

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [wrapper_of $inst]
    if {$wrapper eq ""} { error "macro [$inst getName] sits in no SRAM wrapper" }
    dict set macros $wrapper $inst
}
puts "macros: [lsort -dictionary [dict keys $macros]]"

proc macro_size {wrapper} {
    set master [[dict get $::macros $wrapper] getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

lassign [macro_size u_record0] record_w record_h
lassign [macro_size u_bank0]   bank_w bank_h

# ==============================================================================
# Cell area with scan flops
# ==============================================================================

# Every flop is swapped for its scan twin after this stage, so the outline
# counts the twin's area.
proc scan_twin {master_name} {
    if {![regsub {^sky130_fd_sc_hd__df} $master_name {sky130_fd_sc_hd__sdf} twin]} { return "" }
    return $twin
}

set db [ord::get_db]
set cell_area 0.0
set macro_halo_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set w [expr {[$master getWidth] / double($dbu)}]
        set h [expr {[$master getHeight] / double($dbu)}]
        set macro_halo_area [expr {$macro_halo_area + ($w + 2 * $macro_halo) * ($h + 2 * $macro_halo)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && [$db findMaster $twin] ne "NULL"} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# ==============================================================================
# Outline
# ==============================================================================

# By the utilization rule, or a die area (and core aspect) given for a trial
# of a larger outline
set core_rule [expr {$cell_area / $core_utilization + $macro_halo_area}]
if {[info exists env(CORE_ASPECT)] && $env(CORE_ASPECT) ne ""} {
    set core_aspect $env(CORE_ASPECT)
}
if {[info exists env(DIE_AREA)] && $env(DIE_AREA) ne ""} {
    set die_area_um2 [expr {$env(DIE_AREA) * 1e6}]
}
if {$die_area_um2 > 0} {
    set core_rule [expr {pow(sqrt($die_area_um2 / $core_aspect) - 2 * $die_margin, 2) * $core_aspect}]
}
if {[info exists env(ARRANGEMENT)] && $env(ARRANGEMENT) ne ""} {
    set arrangement $env(ARRANGEMENT)
}
# The halos as placed reach the core edge where a macro lies within the
# keep-out, so the core grows until the starting utilization holds.
set extra_area 0.0
while 1 {
    set site_w    0.46
    set row_h     2.72
    set core_w    [expr {ceil(sqrt(($core_rule + $extra_area) * $core_aspect) / $site_w) * $site_w}]
    set core_h    [expr {ceil($core_w / $core_aspect / $row_h) * $row_h}]
    set margin_x  [expr {ceil($die_margin / $site_w) * $site_w}]
    set margin_y  [expr {ceil($die_margin / $row_h) * $row_h}]
    set die_w     [expr {$core_w + 2 * $margin_x}]
    set die_h     [expr {$core_h + 2 * $margin_y}]

    if {$die_w * $die_h > $outline_limit_um2} {
        error [format "outline %.0f x %.0f um exceeds %.2f mm2" $die_w $die_h [expr {$outline_limit_um2 / 1e6}]]
    }

    set report [open $out/outline.rpt w]
    puts $report [format "cell area with scan flops   %12.0f um2" $cell_area]
    puts $report [format "macro area with halos       %12.0f um2" $macro_halo_area]
    puts $report [format "core by %.0f%% utilization    %12.0f um2" [expr {100 * $core_utilization}] $core_rule]
    puts $report [format "arrangement                 %12s" $arrangement]
    puts $report [format "core                        %8.2f x %8.2f um" $core_w $core_h]
    puts $report [format "die                         %8.2f x %8.2f um (%.3f mm2)" $die_w $die_h [expr {$die_w * $die_h / 1e6}]]
    close $report

    initialize_floorplan -site unithd \
        -die_area  [list 0 0 $die_w $die_h] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

    make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
    make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
    make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
    make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
    make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
    make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

    source flow/macros.tcl
    if {$die_area_um2 > 0 || $cell_area / $free_area <= $core_utilization + 0.0005} break
    set extra_area [expr {$extra_area + $cell_area / $core_utilization - $free_area}]
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
    foreach inst [dict values $macros] {
        odb::dbBox_destroy [$inst getHalo]
        $inst setPlacementStatus NONE
    }
}

set report [open $out/outline.rpt a]
puts $report [format "free core area              %12.0f um2" $free_area]
puts $report [format "starting utilization        %12.1f %%" [expr {100.0 * $cell_area / $free_area}]]
close $report

# ==============================================================================
# Later steps
# ==============================================================================

save_stage $out 2_macros

source flow/pins.tcl
save_stage $out 3_pins

source flow/power.tcl
save_stage $out 4_grid

source flow/scan_swap.tcl
save_stage $out 5_scan
