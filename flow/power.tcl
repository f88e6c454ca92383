# ------------------------------------------------------------------------------
# power.tcl : tap cells and the vccd1 and vssd1 grid
# ------------------------------------------------------------------------------

# ==============================================================================
# Tap cells
# ==============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ==============================================================================
# Supplies
# ==============================================================================

add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# ==============================================================================
# Grid
# ==============================================================================

# met1 rails, met4 straps over the cell area and met5 straps across the whole
# block, which are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe  -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset [expr {$met5_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings have met4 sides, which the met5 straps cross. A turned macro
# (the columns arrangement, a trial only) has its met4 sides parallel to the
# straps and gets no grid here: such a floorplan has unconnected SRAM
# supplies, and the floorplan check fails its orientation.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary \
    -orient {R0 R180 MX MY}
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
