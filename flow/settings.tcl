# ------------------------------------------------------------------------------
# settings.tcl : pcv_top layout settings by flow stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Floorplan
# ==============================================================================

set arrangement          blocks
set core_utilization     0.55
# On met1 to met4 a final 68% routed clean on this kit and 74% did not
set final_utilization_limit 0.72
set core_aspect          1.334
# The die is the smallest at which the blocks arrangement routes (runs
# place_24 to place_40), above the 55% outline of 5.50 mm2.
set die_area_um2         6600000
set outline_limit_um2    7000000
set die_margin           10.0

# Keep-outs and channels in um. A channel between macro rows has 20 um of
# cell rows between the two halos.
set macro_halo           20.0
set edge_keepout         30.0
set macro_gap            60.0
set row_channel          60.0
set north_channel        50.0

# Columns arrangement: the streets between the west and east core edges and
# the edge columns, and the street between the upper tier and the north row
set west_street          60.0
set east_street          30.0
set upper_street         80.0
# The upper tier faces the north edge with address edges only, so its
# channel keeps the 30 um keep-out and no more
set tier_north_channel   50.0
# Least widths of the five streets between the columns and the banks, west
# to east: two halos, and 20 um of capture rows for each read port edge
set column_streets       {60.0 80.0 40.0 80.0 60.0}
# Where the two spectra and the twiddle table stand: "row" puts the spectra
# unturned in the middle of the lane band and the table in the west column's
# gap, "turned" the spectra turned at the band's ends and the table in its
# middle, with the edge columns round the band's middle and a gap of
# column_pin_gap between their macros, and at least band_rows of rows above
# and below the turned spectra.
set band_macros          row
set column_pin_gap       100.0
set band_rows            60.0

# Pass-through strip along the south edge. Its 265 wires and the 40 port 0
# pins of each south row macro need 305 tracks, about 127 um at 2.4 usable
# tracks per um (met3 and part of met1). The pins take 181 um at the met3
# pitch beside the register columns.
set pass_strip           127.0
set pass_strip_density   0.20
set pass_pin_span        181.0
# The south row keeps this much more room beside the register columns, where
# the pass-through pins turn into the strip
set pass_clearance       40.0

# The gaps between the south row's macros keep this cell density at most
# during global placement, so that less of their logic talks to the centre
# column through the one mouth at u_bank6's south-west corner
set south_gap_density    0.30

# The mouths of the centre column beside the middle south row macro keep
# this cell density at most during global placement
set mouth_density        0.20

# Macro top edges sit about 0.8 um above a multiple of 6.9 um, which routed
# clean on this kit; other offsets overflowed at the pin edge.
set macro_row_step       6.9
set macro_row_offset     0.82

# ==============================================================================
# Pins and layers
# ==============================================================================

set pin_order_file       flow/pin_order
if {[info exists env(PIN_ORDER)] && $env(PIN_ORDER) ne ""} { set pin_order_file $env(PIN_ORDER) }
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

# Cells that synthesis leaves out as well. The probe cells drive their output
# on met3 to met5, under the power straps; timing repair once took two of them
# as buffers, and the sign-off extraction could not order their nets. The
# low-power cells want supplies that the grid does not have.
set dont_use_cells       {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
                          sky130_fd_sc_hd__lpflow_*}

set place_density        0.62
set routing_adjustment   {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# ==============================================================================
# Placement regions
# ==============================================================================

# Regions made for placement (the others are budgets only), the width of the
# pass-through register strips at the ends of the pass-through strip, and the
# strips that hold the read capture registers beside each port's data pins
# (um).
set placement_regions    {pass_west pass_east u_*_p?}
set pass_width           130.0
set capture_margin       10.0
set capture_depth        20.0
set capture_room         2400.0

# ==============================================================================
# Clock tree and timing repair
# ==============================================================================

# clkbuf_4 is left out: on the long branches around the macros it gave stages
# of 0.6 to 0.7 ns and most of the skew.
set clock_root_buffer    sky130_fd_sc_hd__clkbuf_16
set clock_buffers        {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The tree builder keeps back a reserve for what legalizing and routing may
# add (443 to 519 ps on this level). With a limit of 0.25 ns, below that
# reserve, it balanced by padding, with stacks of up to eleven clkbuf_8 on a
# branch, and core_clk's latency was 6.5 ns at ss; with 0.40 ns it was 3.4 to
# 3.7 ns on release 1.0's placement and 4.8 to 5.1 ns on this one, the same
# tree as with 0.60 ns (runs/cts_10.rst).
set clock_max_skew       0.40
# The tree builder leaves its cells outside the placement regions, so the
# leaves of the pass-through strips stood at the strips' edges, 60 to 100 um
# from their registers, and one clkbuf_16 drove 23 of them along two edges of
# the west strip (0.195 ns at tt, and 34 register clock pins at 163 to 193 ps
# against the 150 ps limit). Cells of the tree whose loads all lie in one of
# these regions join it and stand at the middle of their loads.
set clock_pull_regions   {pass_west pass_east}
set clock_cluster_size   24
set sram_clock_buffer    sky130_fd_sc_hd__clkbuf_8
# Clock pins must see at most 150 ps at the typical corner. The tree is built
# at the slow corner, about 1.5 times slower, and leaves of short span keep
# the wire behind each leaf buffer short.
set clock_cluster_diameter 60
set clock_sink_slew      0.22
set hold_repair_margin   0.10
# The sign-off extraction reads hold 13 to 15 ps below the flow's own at the
# worst end and up to 29 ps below it at ends near the margin (release 1.3 and
# route_41), so the repairs on extracted wires aim higher
set final_hold_margin    0.135
set final_setup_margin   0.15
set final_slew_margin    10
set final_cap_margin     10
set scan_in_delay_cell   sky130_fd_sc_hd__dlygate4sd3_1

# ==============================================================================
# Routing and fill
# ==============================================================================

# The layer adjustments hold back 45% of met1 and 35% of met2 from the global
# router, while the detailed router has whole layers: at four lanes it
# cleared 12,496 tracks of overflow at 6.99 mm2 and about 23,000 at 6.6 mm2
# (place_24.rst). Detailed routing starts below this limit, and its own
# violations are what the flow's checks judge.
set overflow_limit       30000
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_margin       30
set antenna_repeater     sky130_fd_sc_hd__buf_8
set fill_cells           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
