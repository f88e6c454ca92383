==================================================
place_24 to place_43: four-lane arrangements
==================================================

These runs decide the floorplan of the four-lane block. The column-and-spine
floorplan of the first pass overflowed at four lanes at every outline up to
7 mm2 (``place_12.rst``), so the macros stand in four rows instead: the
2 kB memories along the south and north edges, two bank rows whose port 1
edges face lane rows, and a pass-through strip along the south edge. Every
run starts from the four-lane netlist of synth_04 (71,439 cells, 0.743 mm2
with scan flops) and ends with a global route at placement. Setup is at
ss_100C_1v60 with ideal clocks, scan flops, clock gates, 5% OCV and 0.30 ns
of uncertainty. All trials ran on three threads.

1. Budgets
==========

The budgets were written before the runs. They share the rows below (heights
at the 55% outline, south to north).

====================== ========== ==================================================
Row                    Height     Contents
====================== ========== ==================================================
Pass-through strip     127.0      265 wires and the south row's port 0 pins, about
                                  305 tracks at 2.4 usable tracks per um
South row              416.54     u_record1, u_refspec2, u_refspec3, port 1 up
South row channel      57.9       17.9 um of rows, bank port 0 and south row port 1
Lower bank row         397.5      port 1 up
Lane rows              87.7       47.7 um of rows at 5.5 mm2, 306 um at 6.99 mm2
Upper bank row         397.5      port 1 down
North row channel      66.5       bank port 0 and north row port 1
North row              416.54     u_record0, u_refspec0, u_refspec1, port 1 down
North channel          46.7       north row port 0, APB pins and logic
====================== ========== ==================================================

The arrangements and their budgets at the 55% outline (2,702.5 x 2,034.6 um,
5.498 mm2, starting utilization 55.0%) were these.

* A, band. One lane band between two rows of four banks, its east end
  holding the twiddle table and logic. The lanes, crossbars, sequencer and
  measurement (0.544 mm2) have 0.471 mm2 of rows beside the banks (116%).
  The crossbar's west face carries 608 wires of banks and lanes, and 928
  with the measurement's frame words and the far lanes' twiddle words,
  against 321 tracks.
* B, blocks. Two 2 x 2 bank blocks at the west and east keep-outs, each with
  its own lane strip, and a column between them for the crossbars and the
  measurement. Each strip face carries 448 wires of its block and two lanes
  against 321 tracks, and the frame words stay inside the column. Where it
  fits (6.0 mm2 and more) the twiddle table joins the north row, which
  leaves the column whole.
* C, hub. Both bank rows and both 2 kB rows packed to the west, so that one
  column along the east edge takes the crossbars, the lanes and the
  measurement. All 256 read bits flow east along the lane band, and the
  write buses return along the two row channels.

Each budget misses at the 55% outline by a factor of about two at its
busiest face, so each arrangement was also run at the 7 mm2 cap, and the
best one between.

2. Results
==========

The table gives each run with its die, the starting utilization with the
halos as placed, the height of the lane rows, the cells after repair and the
global route overflow with the flow's layer adjustments.

======== ====== ====== ======= ======= ======== ========= ======== =================================
Run      Arr.   Die    Start   Lane    Cells    Overflow  WNS (ns) Note
                (mm2)  util.   rows
======== ====== ====== ======= ======= ======== ========= ======== =================================
place_24 A      5.498  55.0%   87.7    100,273  146,765   -0.09
place_25 B      5.503  55.0%   87.7    n/a      n/a       n/a      legalization 419 sites short
place_26 C      5.499  54.8%   87.7    101,078  189,234   -0.72
place_27 A      6.993  26.2%   346.1   95,438   75,765    +0.19
place_28 B      6.993  26.3%   346.1   92,220   9,046     +0.47    table in the column
place_29 C      6.993  26.2%   346.1   94,070   81,581    -0.06
place_30 B      5.997  40.4%   177.5   n/a      n/a       n/a      legalization 522 sites short
place_31 B      6.295  34.8%   229.2   93,347   45,948    +0.26    table in the column
place_32 B      6.596  30.5%   280.8   n/a      n/a       n/a      legalization 411 sites short
place_33 B      5.997  40.4%   177.5   96,457   54,395    +0.30    table in the north row
place_34 B      6.295  34.8%   229.2   91,764   27,572    +0.53    table in the north row
place_35 B      6.596  30.5%   280.8   93,540   20,566    +0.45    table in the north row
place_36 B      6.993  26.3%   346.1   91,680   7,807     +0.54    table in the north row
place_37 B      6.295  34.8%   199.2   92,782   30,895    +0.47    90 um channel, 360 um pin span
place_38 B      6.596  30.5%   250.8   93,718   25,139    +0.42    90 um channel, 360 um pin span
place_39 B      6.993  26.3%   346.1   n/a      10,574    +0.62    130 um register columns
place_40 B      6.596  30.5%   280.8   93,105   22,388    +0.58    130 um register columns
place_41 B      6.596  30.5%   280.8   n/a      10,248    +0.42    130 um columns, 360 um pin span
place_42 B      6.993  26.3%   346.1   n/a      8,095     +0.58    130 um columns, 360 um pin span
place_43 B      6.295  34.8%   229.2   n/a      57,148    +0.35    130 um register columns
======== ====== ====== ======= ======= ======== ========= ======== =================================

At the 55% outline no arrangement places within reach of routing. A and C
overflow by 147,000 and 189,000 tracks, and B does not legalize: after
repair its cells need 81% of the sites left beside the macros and halos.

A overflows mostly in the 60 um gaps between the banks (24,832 tracks at
5.5 mm2, 24,193 at 6.99 mm2), through which the write buses and port 1
addresses of eight banks leave the band, and in the band itself. C carries
every read bit along the band to the east column and overflows there and
over its row channels. B keeps the banks' reads and writes short: at 6.99
mm2 the lane rows and the column together overflow by 1,259 tracks, and the
rest lies in the pass-through strip (2,890) and the south row gaps (1,827).

place_30 and place_32 failed legalization because capture strips of 9.6 um
held only two whole rows for 66 cells. Strips of whole rows, widened to keep
about twice their cells' area, cured it (place_33 to place_36). The twiddle
table in the north row took B at 6.3 mm2 from 45,948 to 27,572 tracks.

place_37 and place_38 tried a 90 um south row channel, after the column's
mouths into it were the hottest cells of place_35, and a pin span of 360 um
for the pass-through. Both made it worse (30,895 and 25,139 tracks): the
lane strips lost 30 um, and the taller span led 265 wires down beside the
south row into the strip. Both were taken back.

3. Overflow by region
=====================

The table gives the overflow of the B runs by region of ``flow/congestion.tcl``.

====================== ======== ======== ======== ========
Region                 place_34 place_35 place_36 place_28
====================== ======== ======== ======== ========
Centre column          5,222    2,706    77       684
Lane rows              7,629    4,809    1,182    1,347
South row channel      5,433    5,741    -14      54
South row gaps         3,075    2,552    1,827    1,588
North row channel      886      523      1,690    649
Pass-through strip     3,552    3,596    2,890    4,479
Other                  1,775    639      155      245
Total                  27,572   20,566   7,807    9,046
====================== ======== ======== ======== ========

4. Route trials and decision
============================

The best placements were taken through the clock tree and the route stage
(global route, repair, detailed route, repair on extracted wires) on three
threads. The table gives the outcome.

======== ========== ====== ============ ================ ========= ==========================
Run      Placement  Die    Route-stage  Router           WNS (ns)  Note
                    (mm2)  overflow     violations
======== ========== ====== ============ ================ ========= ==========================
route_11 place_36   6.993  n/a          1,350 (stopped)  n/a       pin corners
route_12 place_35   6.596  23,137       stopped          n/a       over the 20,000 limit
route_13 place_39   6.993  12,496       0                -0.00
route_14 place_40   6.596  21,111       0                +0.00
route_15 place_41   6.596  n/a          1,704 (stopped)  n/a       360 um pin span
route_16 place_42   6.993  8,997        0                -0.13     360 um pin span
route_17 place_43   6.295  60,517       not started      n/a
======== ========== ====== ============ ================ ========= ==========================

The router's violations of route_11 lay almost all in two 250 um squares at
the south-west and south-east corners, where 265 pass-through pins on every
met3 track met the 60 um register columns and the input and output buffers
(12,223 of 12,289 at its fifth iteration). Register columns of 130 um
removed them (route_13 and route_14). Spreading the pins over twice the span
took the placement's overflow down, but the router did worse at 6.6 mm2
(route_15), so the span stayed at 181 um.

The decision follows the order of preference. No arrangement places within
reach of routing at the 55% outline (5.50 mm2). Arrangement B is the best of
the three at both outlines tried for all three, and it routes with no
violation at 6.6 mm2 (route_14) but overflows by 60,517 tracks at 6.3 mm2
(route_17). The outline is therefore B at 6.6 mm2: a die of 2961.02 x
2227.68 um (6.596 mm2), core 2940.78 x 2205.92 um, core aspect 1.333, and a
starting utilization of 30.5% by the floorplan script. It exceeds the locked
5.65 mm2 by 0.946 mm2 and misses the 55% starting utilization, and both
misses are listed in the pending items with this record as their cause.
What would have to change to reach the locked outline is the wiring of the
crossbars: at 5.5 mm2 the lane rows between two bank rows give about 48 um
of rows, against about 300 um that the crossbar faces of four lanes need.

Not run: arrangement A and C between 5.5 and 6.99 mm2, since both
overflowed by more than 75,000 tracks at 6.99 mm2, and B at 6.4 or 6.5 mm2.
