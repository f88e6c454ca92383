# ------------------------------------------------------------------------------
# settings.tcl : pcv_top layout settings by flow stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Floorplan
# ==============================================================================

set core_utilization     0.55
set core_aspect          [expr {4.0 / 3.0}]
set outline_limit_um2    7000000
set die_margin           10.0

# Keep-outs in um
set macro_halo           20.0
set edge_keepout         30.0
set column_channel       70.0
set row_channel_least    60.0
set spine_least          450.0

# Pass-through band along the south edge, and the channel above it
set band_height          300.0
set band_channel         60.0
set band_density         0.60
set row_channel_density  0.50

# Macro top edges sit 0.8 um above a multiple of 6.9 um, which routed clean on
# this kit; other offsets overflowed at the pin edge.
set macro_row_step       6.9
set macro_row_offset     0.8

# ==============================================================================
# Pins and layers
# ==============================================================================

set pin_order_file       flow/pin_order
set pin_layer_hor        met3
set pin_layer_ver        met2
set signal_layers        met1-met4
set clock_layers         met3-met4

# ==============================================================================
# Power grid
# ==============================================================================

set rail_width           0.48
set met4_strap_width     1.60
set met4_strap_pitch     54.40
set met5_strap_width     3.20
set met5_strap_pitch     68.00

# ==============================================================================
# Taps and scan
# ==============================================================================

set tap_master           sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance         14
set scan_chains_core     15
set scan_chains_apb      1

# ==============================================================================
# Placement
# ==============================================================================

set place_density        0.62
set routing_adjustment   {met1 0.45 met2 0.35 met3 0.20 met4 0.15}
