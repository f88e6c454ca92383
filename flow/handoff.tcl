# ------------------------------------------------------------------------------
# handoff.tcl : block views for chip integration, one corner a session
# ------------------------------------------------------------------------------

source flow/settings.tcl

set out    $env(STAGE_DIR)
set corner $env(VIEW_CORNER)
file mkdir $out

# One corner's Liberty only. With several corners loaded the fast model takes
# the slow clock-to-output and hides hold misses at the top.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }
read_liberty $env(CELL_LIB)
foreach lib $env(SRAM_LIBS) { read_liberty $lib }

read_db $env(ROUTED_DB)
set ::clock_tree_built 1
# VIEW_NO_DRIVERS=1 reads the constraints without their input drivers, to
# show that the models hold no driver delay (make views-driver-check).
if {[info exists env(VIEW_NO_DRIVERS)] && $env(VIEW_NO_DRIVERS)} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}
read_sdc $env(VIEW_SDC)

# The shift mode's session writes its constraints only
if {$corner eq "shift"} {
    write_sdc -map_hpins $out/pcv_top_shift.sdc
    exit
}

# ==============================================================================
# Parasitics and timing model
# ==============================================================================

extract_parasitics -ext_model_file $env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
write_timing_model -library_name pcv_top_$corner -cell_name pcv_top $out/pcv_top_$corner.lib

# ==============================================================================
# Corner-free views, from the slow session
# ==============================================================================

if {$corner eq "slow"} {
    write_spef $out/pcv_top.spef
    # flow/lef_obstructions.py turns this into the hand-off LEF, with met1 to
    # met4 blocked over the whole outline and met5 only on the supply straps.
    write_abstract_lef $out/pcv_top_abstract.lef
    write_verilog $out/pcv_top.v
    write_sdc -map_hpins $out/pcv_top_func.sdc
}
