=======================
Cavaillon-PCV floorplan
=======================

The pcv_top level is one flat block in sky130hd with four butterfly lanes and
15 SRAM macros in four rows: the 2 kB memories along the south and north
edges, and between them two blocks of 2 x 2 banks, each around its own lane
strip, with a column between the blocks for the crossbars and the
measurement. A pass-through strip runs along the south edge. The layout
scripts in ``flow/`` build it from the synthesized netlist by query: macros
are found by master and wrapper name, and every coordinate below follows from
the macro views, the settings in ``flow/settings.tcl`` and the cell area.

.. image:: images/placed.png
   :width: 600

1. Macros
=========

The macro sizes are those of the kit's LEF views. The table lists the two
masters.

================================== ===================== =========== ====== ==========================
Master                             Size (um)             Area (mm2)  Count  Instances
================================== ===================== =========== ====== ==========================
sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50       0.1907      9      u_bank0 to u_bank7, u_twiddle
sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54       0.2845      6      u_record0, u_record1, u_refspec0 to u_refspec3
================================== ===================== =========== ====== ==========================

The 15 macros cover 3.424 mm2, and 4.027 mm2 with a 20 um halo on every
side. In orientation N both views have port 0 (read-write) on the south edge
with its address on the west edge, and port 1 (read) on the north edge with
its address on the east edge. Data pins lie left of the centre. The 2 kB view
has 10 pins on its west edge and 6 on its east edge.

2. Outline
==========

2.1 Derivation
--------------

The starting utilization is the synthesized cell area, with every flop
counted at the area of its scan twin, over the core less the macros and
their halos as placed. A halo is 20 um, or reaches the core edge where a
macro lies within the 30 um keep-out. At 55% the outline would follow from
the cell area A as

    core area = A / 0.55 + 4.027 mm2 + the halo area at the core edges

which the floorplan script solves by growing the core until the starting
utilization holds. At four lanes A is 0.743 mm2, which gives a die of
2702.5 x 2034.6 um (5.498 mm2, core aspect 1.333).

No arrangement routes at that outline. Four macro rows take 1,628 um of the
2,013 um core height, and the crossbars of four lanes need about twice the
tracks that the lane rows left between the bank rows give (runs place_24 to
place_43). With the macros turned into columns and two tiers (arrangement D,
runs place_45 to place_65) the macros and their streets need 2,833 um of
the 2,682 um core width. The outline is therefore the smallest at which the chosen
arrangement routes: 6.6 mm2 at the same aspect. At 6.3 mm2 it overflowed by
60,517 tracks at global route, and at 6.6 mm2 the router finished with no
violation.

2.2 Result
----------

The table gives the frozen outline.

=================================== ==================================
Figure                              Value
=================================== ==================================
Cell area with scan flops (A)       0.743 mm2
Die by the 55% rule                 5.498 mm2
Core                                2940.78 x 2205.92 um (6.487 mm2)
Core aspect                         1.333
Die                                 2961.02 x 2227.68 um (6.596 mm2)
Free core area                      2.433 mm2
Starting utilization                30.5%
=================================== ==================================

The die exceeds the locked limit of 5.65 mm2 by 0.946 mm2, and the starting
utilization misses 55%. Both misses are listed in the pending items.

3. Rows and channels
====================

3.1 Heights
-----------

The macro rows follow the data flow. The table lists them from south to
north with their heights in the frozen outline.

====================== ========== ======================================================
Row                    Height     Contents
====================== ========== ======================================================
Pass-through strip     125.4      265 pass-through wires, the south row's port 0 pins,
                                  register columns of 130 um at both ends
South row              416.54     u_record1, u_refspec2, u_refspec3, port 1 up
South row channel      64.8       bank port 0 of the lower rows, south row port 1
Lower bank rows        397.5      u_bank2, u_bank3 (west), u_bank6, u_bank7 (east),
                                  port 1 up
Lane strips            278.7      two strips of 1,020 um, one in each bank block
Upper bank rows        397.5      u_bank0, u_bank1 (west), u_bank4, u_bank5 (east),
                                  port 1 down
North row channel      59.6       bank port 0 of the upper rows, north row port 1
North row              416.54     u_record0, u_refspec0, u_twiddle, u_refspec1,
                                  port 1 down
North channel          49.4       north row port 0, APB pins and logic
====================== ========== ======================================================

The column between the two bank blocks is 841 um wide between the macros and
runs from the south row channel to the north row channel. Each bank's port 1
edge faces its block's lane strip, and its port 0 edge the row channel that
joins the column.

3.2 Arrangements tried
----------------------

Three arrangements were run at the 55% outline and at 6.99 mm2 before the
choice (runs place_24 to place_29): one lane band between two rows of four
banks (A), the two bank blocks (B), and one logic column along the east
edge with all rows packed west (C). Only B kept the bank reads and writes
short enough to route. The table gives the global route overflow at
placement.

=========== =========== =========== ===========
Die (mm2)   A           B           C
=========== =========== =========== ===========
5.50        146,765     not legal   189,234
6.99        75,765      9,046       81,581
=========== =========== =========== ===========

A fourth arrangement, D (columns), was run after release 1.0 (runs place_45
to place_65 and route_22 and route_23): the macros turned so that their port
edges face west and east, the records and two spectra in edge columns, the
banks in two tiers of four whose port edges face vertical streets that open
into one lane band, and the other two spectra in the middle of the band. Its
width does not fit the 55% outline or 5.65 mm2 (2,833 um of core against
2,682 and 2,725). Its best placement overflows by 18,868 tracks at 6.50 mm2,
but its route trials at 6.39 and 6.50 mm2 end with thousands of router
violations at the pass-through corners, where the edge columns meet the
register columns. Below 6.5 mm2 at the 4:3 aspect the twiddle table has no
room outside those corners, and at an aspect of 1.29 it places no better.
B at 6.6 mm2 stays. The columns arrangement remains in the
scripts (``ARRANGEMENT=columns``) for trials only: its turned macros get no
supply connection from the grid.

3.3 Keep-outs and blockages
---------------------------

Every macro has a 20 um halo, in which no rows are made. A macro side that
faces a core edge closer than 31 um takes its halo up to that edge. The
pass-through strip carries a partial blockage of 20% density during global
placement, so that the wires keep their tracks. The gaps between the south
row's macros (u_record1 to u_refspec2 and u_refspec2 to u_refspec3) carry a
partial blockage of 30% density during global placement (release 1.3): the
placer had filled them with logic whose wires to the centre column all pass
the one mouth between u_refspec2's north-east corner and u_bank6's
south-west corner, and the gated layout's detailed route stopped with 669
violations there (route_34). With the blockage, global route overflow fell
from 17,243 to 12,182 tracks, the tightest gcells from 140% to 130% of their
capacity, and the route closed (route_38). A density of 10%
closed too but moved the tightest gcells to u_bank4's north-west corner and
left setup at -0.223 ns after routing (route_37). The two mouths of the
centre column, where the channel between the south row and the bank row
meets the column at the corners of u_refspec2 and of u_bank3 and u_bank6,
carry a partial blockage of 20% density during global placement (release
1.5), 119 by 105 um each, one macro halo beyond the channel and the column.
Release 1.5's RTL moved the placement, and the routes between the column and
the south row, with the crossbar and lane logic placed in the mouths, filled
the gcells beside u_bank6's south-west corner to 147% of their capacity at
global route, where the detailed router stopped with 1,992 violations, 1,957
of them within 200 um of that corner (route_49). With the mouths blockage the
placer's own routing estimate fell from 1.35 to 1.20 of its target, the
tightest gcells moved to u_bank4's north-west corner at 133%, and the route
closed with no violation (route_50). A blockage of the whole channel across
the column at 20% or 30% moved the overflow into the lane rows and the
pass-through strip (17,688 and 18,423 tracks at placement against 12,002),
and one at the two north mouths as well raised it to 19,347. The macro tops
lie 0.82 um above a multiple of 6.9 um, which routed clean on this kit.

The router keeps met4 2 um off the west and east die edges over their pin
columns (``flow/route.tcl``). The pins lie on every met3 track (0.68 um), so
a via up to met4 at a pin cannot keep met4's spacing and least area to its
neighbours; all 390 edge violations of route_34 were such pads.

4. Regions
==========

Only two kinds of regions are made. The pass-through registers stand in
columns 130 um wide and 191 um high at the two ends of the strip, beside
their pins, stage 1 at the west and stage 2 at the east. Each read port's
capture registers stand in a strip beside its data pins, outside the halo,
10 um wider than the pins on each side, of whole rows, up to 20 um deep but
never more than half of a channel shared with a facing macro, and widened
where shallow so that it keeps room for about twice its cells. After global
placement each capture register is moved under its own data pin, because the
pin's load limit is about 30 fF. The crossbars, the lanes and the
measurement are placed freely, and the placement puts most of them into the
column and the lane strips.

5. Macro placement
==================

Only N, S, FN and FS are used. Down the block the rows alternate so that
every bank's port 1 faces lane rows and every 2 kB macro's port 1 faces the
row channel next to the banks. A macro is flipped in x (FN or S) where its
centre lies west of the middle of its row or block, so that its data pins,
left of centre in the view, lean towards the middle. The south row starts
40 um east of the west register column and ends as far from the east one.

6. Pins
=======

Pins follow the written order in ``flow/pin_order``: one group a line, with
its edge, its span and its ports. West and east groups run from south to
north, north and south groups from west to east, each spread evenly over its
span and snapped to the track grid (met3 on west and east, met2 on north and
south).

The pass-through groups share a span of 181 um above the south corner, 5 um
from the core edge, and list their bits in the same order (data 0 to 255,
side 0 to 7, then valid), so each ``pt_out_*`` bit leaves at the height of
its ``pt_in_*`` bit and the bus runs straight across the strip. The table
lists the groups.

====== ============== =====================================================
Edge   Span           Ports
====== ============== =====================================================
West   strip          pt_in_data, pt_in_side, pt_in_valid
West   0.52 to 0.62   samples (s_axis_*)
East   strip          pt_out_data, pt_out_side, pt_out_valid
East   0.60 to 0.72   results (res_*)
North  0.64 to 0.73   irq and APB
South  0.30 to 0.42   scan_in
South  0.44 to 0.56   scan_en, core_rst_n, core_clk, apb_clk, apb_rst_n, scan_mode
South  0.58 to 0.70   scan_out
====== ============== =====================================================

7. Power grid
=============

The grid has met1 rails (0.48 um), met4 straps of 1.6 um at a 54.4 um pitch
over the cell area, and met5 straps of 3.2 um at a 68 um pitch across the
whole block, which are the block's vccd1 and vssd1 pins. The met5 straps
cross each SRAM's met4 ring and connect to it there. Signals stay on met1 to
met4.

8. Scan
=======

Every flop is swapped for its sky130 scan twin after the floorplan, with SCE
on scan_en. After global placement the flops are stitched by location into
16 chains: 15 on core_clk, each a vertical strip of the block run north on
its west half and south on its east half, and one on apb_clk. No chain mixes
clocks, and a chain that would end on a synchronizer's first stage ends one
flop earlier. ``scripts/check_floorplan.py`` traces every chain from
``scan_in[k]`` to ``scan_out[k]`` in the placed DEF.

9. Placement results
====================

The figures below are at the slow corner (ss, 100 C, 1.60 V) with scan
flops, 5% derates, 10% on the SRAMs and 0.30 ns of setup uncertainty, from
the placement of the release flow (place_44, equal to place_40). The SRAM
timing is typical-only, so all figures on SRAM paths are estimates. The
table gives the cell area (taps included) and the global route overflow by
region.

====================== ============ ==============
Region                 Cells (mm2)  Overflow
====================== ============ ==============
Centre column          0.481        552
Lane strips            0.219        5,753
South row gaps         0.082        743
Pass-through strip     0.038        12,512
South row channel      0.036        1,353
North row channel      0.027        971
North channel          0.028        446
Other                  0.028        58
Total                  0.939        22,388
====================== ============ ==============

Setup with ideal clocks is +0.577 ns. The global router keeps 45% of met1
and 35% of met2 back, and the detailed router cleared the overflow with no
violation.

.. image:: images/congestion.png
   :width: 600

The laid-out level of release 1.2, routing layers met1 to met5 from its
final GDS:

.. image:: images/layout.png
   :width: 600

The pictures are written by ``make images``, the first two from the placed
layout and the last from the final GDS.
