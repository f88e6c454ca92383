# ------------------------------------------------------------------------------
# synth.tcl : pcv_top synthesis at the slow corner
# ------------------------------------------------------------------------------

set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $env(THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# The cell library goes first, since it sets the units.
read_liberty $env(CELL_LIB_SLOW)
foreach lib $env(SRAM_LIBS) { read_liberty $lib }
read_lef $env(TECH_LEF) $env(CELL_LEF) {*}$env(SRAM_LEFS)

# Flops without a scan twin, enable flops (whose twin is slow), both-edge
# resets, latches and the plain clock gate stay out of the netlist, and so
# does and2_0, whose NPC shape broke rule npc.2 beside o21ai and buf_1 cells
# in the first routed layout.
set_dont_use {
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__dlxt* sky130_fd_sc_hd__dlxb* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdfbb*
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
}

# ==============================================================================
# Design rules
# ==============================================================================

# Registers keep their names, their count and the polarity of the source, so
# that the equivalence proof and the sign-off register checks pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The rounding stage stays a module of its own for the ECO.
set_keep_hierarchy -in_place pcv_round*

set_reset_inputs {core_rst_n apb_rst_n}
read_rtl -top pcv_top -parameter LANES=$env(LANES) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

# Clock gates are instantiated in the RTL as u_cell of pcv_clock_gate, and
# one that is always enabled would else be removed.
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates kept: [llength $gates]"

# ==============================================================================
# Synthesis and results
# ==============================================================================

synthesize -effort medium
report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_design_area             > $out_dir/area.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/pcv_top.v
