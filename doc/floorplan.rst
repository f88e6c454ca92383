=======================
Cavaillon-PCV floorplan
=======================

The pcv_top level is one flat block in sky130hd with 15 SRAM macros in four
columns, a lane spine between the two bank columns and a pass-through band
along the south edge. The layout scripts in ``flow/`` build it from the
synthesized netlist by query: macros are found by master and wrapper name,
and every coordinate below follows from the macro views, the settings in
``flow/settings.tcl`` and the cell area.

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
counted at the area of its scan twin, over the core less the macros and their
halos. At 55% the outline follows from the cell area A as

    core area = A / 0.55 + 4.027 mm2

The macro columns set a second bound. Across the core they need

    2 x 30 (edge keep-outs) + 2 x 683.10 (2 kB columns) + 2 x 479.78 (bank columns)
    + 2 x 70 (column channels) + 549 (spine) = 3074.8 um

and from south to north the west column needs

    279.3 (band) + 60 (band channel) + 4 x 416.54 + 3 x 60 (row channels) + 50.7 (north keep-out) = 2236.2 um

The spine width is the one that the 7 mm2 limit leaves at the height of the
west column. At 455 um the spine overflowed at both lane counts (runs
place_12 to place_16); at 549 um two lanes route (place_17 and route_05).
The core takes both bounds, which gives a core aspect of 1.374, within 5% of
4:3, with its width rounded up to the 0.46 um site and its height to the
2.72 um row. The die adds 10.12 um in x and 10.88 um in y on each side.

2.2 Result
----------

The synthesis at LANES = 2 gives the figures below. The outline is set by
the macro columns, not by the 55% rule, because the cell area is far smaller
than planned.

=================================== ==================
Figure                              Value
=================================== ==================
Cell area with scan flops (A)       0.584 mm2
Core by the 55% rule                5.090 mm2
Core                                3075.10 x 2238.56 um (6.884 mm2)
Die                                 3095.34 x 2260.32 um (6.996 mm2)
Starting utilization                20.5%
=================================== ==================

The planned 55% outline (about 2830 x 2120 um) cannot hold the columns: its
width leaves about 324 um for the spine after the keep-outs and channels, and
its height is 116 um short of the west column above the band. The starting
utilization therefore misses 55%, and the miss is listed in the pending
items.

3. Regions
==========

3.1 Columns and channels
------------------------

The table gives each region with the cell area that the placement of
place_23 put there (setup repair included) and the global route overflow of
that placement, from ``build/flow/place/regions.rpt``.

================================== ============== ==============
Region                             Cells (mm2)    Overflow
================================== ============== ==============
Lane spine                         0.444          3,260
West column channel                0.010          191
East column channel                0.036          0
Row channels, bank columns         0.027          2,622
Row channels, west column          0.011          818
Row channels, east column          0.002          0
Measurement slot (its two strips)  0.015          0
North strip                        0.024          7
Band channel                       0.042          843
Pass-through band                  0.157          3,628
Over macros                        0              53
================================== ============== ==============

The spine rows (509 um between the halos) are 47% full, the band 18%. The
detailed router cleared the whole overflow with no violation (route_09).

3.2 Placement regions
---------------------

The layout scripts assign every cell to a unit region. Registers are assigned
by their RTL path, and each logic cell follows the nearest register or macro
input that it feeds, so a crossbar multiplexer joins the region of the bank
or lane port that it drives. Only the pass-through strips and the capture
strips are made as placement regions. The unit regions are kept as budgets,
because holding the units to them raised global route overflow in every
variant tried (see the run records place_03 to place_11). Repair and clock
buffers belong to no region. The table gives each budget with the
synthesized cell area (scan flops included) before repair.

============================= ============================================ ======== ========= ========= ====== ======
Region                        Contents                                     Cells    Cells     Room      Fill   Made
                                                                                    (mm2)     (mm2)
============================= ============================================ ======== ========= ========= ====== ======
Spine, south to north edge    lanes, crossbars, sequencer, twiddle unit,   25,539   0.264     1.139     23%    no
                              magnitude units, reduction, mainlobe walk
Band east of the spine        measurement control, interpolation,          13,725   0.140     0.342     41%    no
                              division, decibel conversion, result FIFO
Band under the west column    capture writer, reference builder            13,007   0.120     0.202     59%    no
Band ends, 60 um each         pass-through stage 1 (west), stage 2 (east)  2 x 270  2 x 0.007 2 x 0.017 42%    yes
Capture strips (22)           read capture registers and their first gates 66       0.001     0.004-8   14-30% yes
============================= ============================================ ======== ========= ========= ====== ======

A capture strip lies just outside the halo along the data pins of its port,
10 um wider than the pins on each side and up to 20 um deep, but never more
than half of a channel that it shares with a facing macro. After global
placement each capture register is moved under its own data pin, because the
pin's load limit is about 30 fF.

The spine is the binding region. The SRAM views block met1 to met4 over 97%
of their area and met5 belongs to the grid, so every wire between the spine
and the outer columns runs through the three row channels of a bank column,
the north strip or the band. At four lanes free placement filled the spine
rows to 51% and both the spine and the bank row channels overflowed beyond
what the router could clear; at two lanes and a 549 um spine they route.

3.3 Channel widths
------------------

Rows of a column are spread evenly between the band channel and the north
keep-out, and each macro top sits 0.82 um above a multiple of 6.9 um. An
offset of 0.8 um routed clean on this kit, and the extra 0.02 um keeps the
lowest 2 kB macros on the band channel's edge, where a whole grid step up
would close the row channel above them to 12.7 um between the halos, too
short for rows. The table gives the resulting channels.

================================== ============
Channel                            Width (um)
================================== ============
West column rows                   59.6
Bank column rows                   86.2
East column, refspec2 to refspec3  59.6
Measurement slot                   683.1 x 514.7
Between columns                    70
Spine                              548.6
Band channel                       65
================================== ============

3.4 Keep-outs and blockages
---------------------------

Every macro has a 20 um halo, in which no rows are made. A macro side that
faces a core edge closer than 31 um takes its halo up to that edge, so every
pinned edge keeps at least 30 um to the core edge with no cells in it. The
top macros stand 50.7 um below the north edge, three steps of the 6.9 um row
grid more than the other edges, so that their port 1 capture strips get
eleven rows (route_08 missed setup by 1.49 ns at ``u_bank4`` with five). The
measurement slot has no rows but a 40 um strip at its top and bottom for the
capture strips of ``u_twiddle`` port 0 and ``u_refspec3`` port 1, so that
the measurement stays beside the banks and only the result stream crosses
the east bank column (runs/place_12.rst). The
band and the row channels carry partial blockages (60% and 50% density)
during global placement only, so that the pass-through, the read capture
registers and their wires keep room.

4. Macro placement
==================

4.1 Columns
-----------

The columns follow the data flow. The table lists them from west to east,
each from north to south.

=============== ========================================== =============================================
Column          Macros, north to south                     Reason
=============== ========================================== =============================================
West            u_refspec0, u_record0, u_record1,          records next to the sample pins, the capture
                u_refspec1                                 writer and the reference builder
Bank, west      u_bank0 to u_bank3                         data pins towards the spine
Bank, east      u_bank4 to u_bank7                         data pins towards the spine
East            u_twiddle, measurement slot, u_refspec3,   twiddle table 30 um below the north edge,
                u_refspec2                                 results leave east beside the slot
=============== ========================================== =============================================

4.2 Orientation
---------------

Only N, S, FN and FS are used. A column is flipped in x (FN or S) where the
side that must face outwards is the view's east side: the 6-pin side of the
west 2 kB macros and the data pins of the west bank column. Down each column
the rows alternate between port 1 up (N or FN) and port 1 down (FS or S),
starting with port 1 up at the north edge, so that two port 0 edges share a
write channel and two port 1 edges share a read channel. The twiddle table is
N, aligned to the spine side of the east column.

5. Pins
=======

Pins follow the written order in ``flow/pin_order``: one group a line, with
its edge, its span and its ports. West and east groups run from south to
north, north and south groups from west to east, each spread evenly over its
span on the track grid (met3 on west and east, met2 on north and south).

The pass-through groups share the span of the band, 10 um inside its top and
bottom, and list their bits in the same order (data 0 to 255, side 0 to 7,
then valid), so each ``pt_out_*`` bit leaves at the height of its
``pt_in_*`` bit and the bus runs straight across. The table lists the groups.

====== ============== =====================================================
Edge   Span           Ports
====== ============== =====================================================
West   band           pt_in_data, pt_in_side, pt_in_valid
West   0.52 to 0.62   samples (s_axis_*)
East   band           pt_out_data, pt_out_side, pt_out_valid
East   0.60 to 0.72   results (res_*), beside the measurement slot
North  0.66 to 0.86   irq and APB, above the twiddle table
South  0.30 to 0.42   scan_in
South  0.44 to 0.56   scan_en, core_rst_n, core_clk, apb_clk, apb_rst_n, scan_mode
South  0.58 to 0.70   scan_out
====== ============== =====================================================

6. Power grid
=============

The grid has met1 rails (0.48 um), met4 straps of 1.6 um at a 54.4 um pitch
over the cell area, and met5 straps of 3.2 um at a 68 um pitch across the
whole block, which are the block's vccd1 and vssd1 pins. The met5 straps
cross each SRAM's met4 ring and connect to it there. Signals stay on met1 to
met4.

7. Scan
=======

Every flop is swapped for its sky130 scan twin after the floorplan, with SCE
on scan_en. After global placement the flops are stitched by location into
16 chains: 15 on core_clk, each a vertical strip of the block run north on
its west half and south on its east half, and one on apb_clk. No chain mixes
clocks, and a chain that would end on a synchronizer's first stage ends one
flop earlier. ``scripts/check_floorplan.py`` traces every chain from
``scan_in[k]`` to ``scan_out[k]`` in the placed DEF.

8. Placement results
====================

The figures below are at the slow corner (ss, 100 C, 1.60 V) with scan
flops, 5% derates, 10% on the SRAMs and 0.30 ns of setup uncertainty. The
SRAM timing is typical-only, so all figures on SRAM paths are estimates. The
table compares the free placement at four lanes (place_11) with the one kept
at two lanes (place_23), whose layout routes as route_09.

================================== =========== ===========
Figure                             place_11    place_23
================================== =========== ===========
Lanes, spine width                 4, 455 um   2, 549 um
Setup WNS, ideal clocks (ns)       +0.23       +0.50
Global route overflow (tracks)     34,042      11,211
Overflow in the spine              10,913      3,260
Overflow in the bank row channels  12,554      2,622
Spine rows filled                  51%         47%
Router violations after routing    not routed  0
================================== =========== ===========

.. image:: images/congestion.png
   :width: 600

The pictures are written by ``make images`` from the placed layout.
