==============================================================
place_45 to place_65: arrangement D, the columns arrangement
==============================================================

These runs try a fourth arrangement of the four-lane block, D, after the
three of ``place_24.rst`` (A band, B blocks, C hub), with the aim of the
locked die of 5.65 mm2 or, failing that, a die below the 6.596 mm2 of
release 1.0. Every run starts from the four-lane netlist of release 1.0
(71,439 cells, 0.743 mm2 with scan flops) and ends with a global route at
placement; setup is at ss_100C_1v60 with ideal clocks, scan flops, clock
gates, 5% OCV and 0.30 ns of uncertainty. The placement runs ran on two to
four threads beside each other, the route trials on eight. The layout
scripts are ``flow/columns.tcl`` with the settings of ``flow/settings.tcl``
(arrangement ``columns``). Each run is ``make place
FLOW_DIR=build/trials/NAME/flow ARRANGEMENT=columns DIE_AREA=... 
PIN_ORDER=flow/pin_order_columns``, whose sample and result groups take the
span ``band``, and a route trial is ``make route`` with the same settings
and THREADS=8; place_59 and place_60 add CORE_ASPECT=1.29. The forms D1, D3 and D4 and the other settings that
were taken back are described below; the scripts as committed make D2 with the
columns above the pass-through registers (place_56).

1. Why D differs in kind
========================

A, B and C stack four macro rows north to south (1,628 um of the 2,013 um
core height at the 55% outline), and each bank faces lane logic with one
port edge only, so the other edge's wires go round the macros. D turns the
macros so that their port edges face west and east, and stacks only two
tiers of banks:

* the four 2 kB memories that have a port written by the sample path or
  read by the multiply pass stand turned in two edge columns (u_record1 and
  u_record0 on the west beside the sample input, u_refspec2 and u_refspec3
  on the east beside the results path);
* the eight banks stand turned in two tiers of four between the columns.
  Each bank's two port edges face vertical streets that open into the lane
  band between the tiers: read streets between two port 1 edges, a write
  street between two port 0 edges, and the outer streets between a bank's
  port 0 edge and a column's port 1 edge;
* the lane band between the tiers holds the lanes, crossbars, sequencer and
  measurement, and reaches both edge columns through their gaps;
* the remaining two 2 kB memories and the twiddle table stand in the band
  (D2) or in a north row above the upper tier (D1);
* the pass-through strip runs under the lower tier, which faces it with the
  port 1 address edges only, so that no crossbar wire crosses it.

Four forms were run. D1 has a north row of u_refspec0, u_twiddle and
u_refspec1 above the upper tier. D2 puts u_refspec0 and u_refspec1 unturned
in the middle of the band (port 1 down, port 0 up) and the twiddle table
turned in the gap of the west column. D3 puts the twiddle table turned
between u_refspec0 and u_refspec1 in the middle row. D4 turns u_refspec0 and
u_refspec1 too, at the two ends of the band, puts the twiddle table unturned
in the band's middle, and stands the edge columns round the band's middle,
well above the pass-through registers (``band_macros turned`` in the
settings; D2 is ``row``).

2. Budget
=========

The budget was worked from the macro views and the settings before the
first D run; it is recorded here with the results. Turned, a 1 kB macro is
397.50 x 479.78 um and a 2 kB macro 416.54 x 683.10 um. The 55% outline is a
core of about 2,682 x 2,013 um (die 5.498 mm2), and 5.65 mm2 a core of about
2,725 x 2,038 um.

2.1 Width, west to east
-----------------------

=================================== ========= ===============================================
Part                                Width     Reason
=================================== ========= ===============================================
West street                         60        20 um halo and 40 um of rows for the records'
                                              port 0 capture strips and the capture writer
West column                         416.54    u_record1, u_record0 turned
Street 0                            60        halos, capture rows of the column's port 1
Tier banks                          4 x 397.5 four turned banks
Streets 1, 3 (read)                 2 x 80    halos and two 20 um capture strips each
Street 2 (write)                    40        halos only: the write data come registered
Street 4                            60        halos, capture rows of the column's port 1
East column                         416.54    u_refspec2, u_refspec3 turned
East street                         30        the keep-out; port 0 of the spectra is write only
Total                               2,833.1   against a core of 2,682 (55%) and 2,725 (5.65 mm2)
=================================== ========= ===============================================

D does not fit the width of the 55% outline (151 um short) or of 5.65 mm2
(108 um short). With a core aspect of 1.334 the smallest outline that holds
the width is a core of 2,833 x 2,124 um, a die of about 6.12 mm2. A capture
strip is 20 um wide because a scan flop is 19.3 um wide; the first run
(place_45), with equal streets of 52 um, left strips of 5 um and did not
legalize.

2.2 Height, south to north (D2)
-------------------------------

=================================== ========= ===============================================
Part                                Height    Reason
=================================== ========= ===============================================
Pass-through strip                  127       as in B: 265 wires at 2.4 tracks per um
Lower tier                          479.78    turned banks
Lane band, lower half               >= 150    crossbar reads of the lower tier
Middle row with halos               456.54    u_refspec0, u_refspec1 unturned
Lane band, upper half               >= 150    crossbar reads of the upper tier
Upper tier                          479.78    turned banks
North channel                       50        APB pins, tier address edges
Total                               >= 1,893  against 2,013 (55%) and 2,038 (5.65 mm2)
=================================== ========= ===============================================

The west column has to hold u_record1, the twiddle table and u_record0
(1,846 um) with halos between them, above the pass-through registers at the
strip's end (191 um of register column and a halo) and below the north
channel: a core height of at least 2,197 um, a die of about 6.54 mm2 at the
aspect. With the column standing on the strip instead, 2,114 um (about
6.06 mm2), the register column and the column macro meet at the corner.

2.3 Area and faces
------------------

The cell area after placement repair is 0.89 to 0.90 mm2 in every D run
(0.898 mm2 in B at 6.6 mm2), and about 0.98 mm2 after the tree and routing
(signoff_04). At the 55% outline the free area is 1.35 mm2 by definition
(0.743 / 0.55), so the routed cells would take about 73% of it, above the
68% that routed clean on met1 to met4 on this kit and near the 74% that did
not; at 5.65 mm2 about 69%.

At the faces: a read street of 80 um has about 174 met2 and 87 met4 tracks
across (less one or two met4 straps) for about 86 wires of its two read
ports; a write street of 40 um has 87 and 43 tracks for about 92 wires of
two write ports, so the write streets are the tightest face of the tiers.
Each half of the band at 6.5 mm2 is about 300 um high, about 440 met3 and 480
met1 tracks (met1 with the flow's 45% held back), against the crossbar's 256
read, 256 write and 256 frame bits that cross the band's middle: about 83%.
At the 55% outline the halves would be about 190 um, 590 tracks against
768 wires. Both misses exceed what the router has cleared (21,111 tracks at
6.6 mm2, route_14), so the runs start at 6.0 mm2, where the width first fits
within a few um, and step up.

3. Results
==========

The table gives each run with its form, die, starting utilization, the
height of the lane band, the cells after repair, the global route overflow
with the flow's layer adjustments and the placed setup slack.

======== ===== ====== ====== ======= ======== ======== ======== ==========================================
Run      Form  Die    Start  Band    Cells    Overflow WNS (ns) Note
               (mm2)  util.  (um)
======== ===== ====== ====== ======= ======== ======== ======== ==========================================
place_45 D1    5.997  40.0%  489.5   n/a      n/a      n/a      not legal: equal streets of 52 um, capture
                                                                strips of 5 um
place_46 D1    6.1    n/a    n/a     n/a      n/a      n/a      no outline: the tiers need 6.8 um more
                                                                width with the settled streets
place_47 D1    6.197  36.4%  504.8   94,800   66,782   -2.29
place_48 D1    6.295  34.7%  521.1   92,497   59,286   +0.55
place_49 D2    6.197  n/a    n/a     n/a      n/a      n/a      no outline: the twiddle table does not fit
                                                                the 510.7 um gap of the west column
place_50 D2    6.295  34.6%  1,017.7 93,848   34,106   +0.59    columns above the pass registers
place_51 D2    6.295  34.6%  1,017.7 92,773   34,014   +0.61    columns on the strip
place_52 D2    6.392  33.1%  1,034.0 92,991   20,975   +0.55    columns on the strip
place_53 D3    6.392  33.1%  1,034.0 96,203   86,423   +0.19    twiddle table in the middle row
place_54 D3    6.498  31.6%  1,053.0 95,060   58,408   +0.35    twiddle table in the middle row
place_55 D2    6.392  n/a    n/a     n/a      n/a      n/a      no outline: the twiddle table does not fit
                                                                the 543.4 um gap above the registers
place_56 D2    6.498  31.6%  1,053.0 93,145   18,868   +0.59    columns above the pass registers
place_57 D2    6.392  n/a    n/a     n/a      n/a      n/a      not legal: upper tier 30 um from the north
                                                                edge, capture flops of the upper tier
place_58 D2    6.498  31.6%  1,053.0 n/a      27,005   +0.58    as place_56 with shared capture strips;
                                                                taken back
place_59 D2    6.379  34.1%  1,069.4 92,773   24,659   -2.27    core aspect 1.29
place_60 D2    6.415  33.7%  1,074.8 92,777   21,541   +0.43    core aspect 1.29
place_61 D4    6.149  37.1%  n/a     n/a      n/a      n/a      not legal
place_62 D4    6.247  35.4%  1,009.5 96,685   99,589   +0.37    lane band 67,787
place_63 D4    6.344  33.8%  1,025.8 96,458   88,602   +0.30    lane band 56,037
======== ===== ====== ====== ======= ======== ======== ======== ==========================================

Overflow by region of ``flow/congestion.tcl`` for the D2 runs:

====================== ======== ======== ========
Region                 place_51 place_52 place_56
====================== ======== ======== ========
Lane band              8,241    5,101    9,078
Pass-through strip     15,286   6,028    4,304
Over macros            3,425    3,951    1,511
East column            2,661    2,362    2,065
West column            2,524    2,080    1,139
Upper tier streets     1,116    943      439
Lower tier streets     761      510      332
Total                  34,014   20,975   18,868
====================== ======== ======== ========

D1 overflows most in the upper tier's streets and the street above the upper
tier: the north row's reads and writes (the twiddle table and two spectra)
have to pass the upper tier through its streets to reach the lanes. D2 moves
those two spectra into the band and takes the overflow from 59,286 to
34,106 tracks at 6.3 mm2. D3, with the twiddle table in the middle row,
closes the band's middle between its halves, and the crossbar then overflows
the band (86,423 at 6.4 mm2): the middle row has to leave the band open.

In D2 the west column's gap holds the twiddle table. With the columns
standing on the strip (place_51, place_52) the gap keeps rows round the
table, but the record and spectrum columns meet the pass-through register
columns at the south corners, and the strip overflows there (15,286 tracks
at 6.3 mm2). With the columns above the registers (place_50, place_56) the
strip falls to 4,304, but the gap is too short for the table below 6.5 mm2.

4. Route trials
===============

======== ========= ====== ============ ========================================== ===========================
Run      Placement Die    Route-stage  Router violations by iteration             Note
                   (mm2)  overflow
======== ========= ====== ============ ========================================== ===========================
route_22 place_52  6.392  22,936       23,043, 13,276, 13,021, 10,313, 6,868,     stopped; corners
                                       then 10,539
route_23 place_56  6.498  24,257       15,254, 13,766, 17,326, 8,878, 6,347,      stopped in the second
                                       4,121; after the repair on extracted       detailed route; corners
                                       wires 5,581, 5,411, 5,542, 4,979           and the east column gap
======== ========= ====== ============ ========================================== ===========================

In route_22, 9,368 of the 10,313 violations of iteration 4 lie in the two
250 um tiles at the south corners.

Both trials fail at the places that the placement maps show. In route_22
the violations stand where the pass-through pins and register columns meet
the edge columns' macros and the west and east streets (as in route_11 of
arrangement B, before the register columns were widened). In route_23 the
register columns are clear of the macros, but the west and east streets,
which carry the records' and the twiddle table's west port wires and the
spectra's write data, run into the same corners, and the results path meets
the east column's gap: at iteration 4, 8,878 violations, 2,955 and 3,695 of
them in the south-west and south-east corner tiles and 2,188 in the tile
beside u_refspec1's east end and the east column. In the south-west tile
4,407 of the markers lie on the pass-through input nets (pt_in_data), at 0
to 70 um from the west edge and 150 to 250 um above the core's south edge:
where the top pass-through pins, the top of the register column and the
foot of the west street meet. The router ended its first pass at 4,121
violations and stood near 5,000 in the second, after the repair on
extracted wires, when it was stopped. B, on the same flow, stood at 4,278
after its third iteration and at 1,832 after its fifth, and ended with
none.

Two more placements tried a core aspect of 1.29 (within 5% of 4:3), which
gives D2 the width it needs at a smaller die: 24,659 tracks at 6.38 mm2,
with placed setup at -2.27 ns in the measurement's divider and a lane's
multiplier, and 21,541 tracks at 6.42 mm2 (+0.43 ns). Neither beats
place_56, and both keep the corners of route_22 and route_23; they were not
routed.

D4 frees the corners (1,933 and 5,841 tracks in the strip) and fits a
smaller die, but the three macros in the band take its rows and split it
into pieces: the band overflows by 56,000 to 68,000 tracks at 6.25 and 6.34
mm2, and its cells grow to 0.91 mm2 after repair.

A supply connection for the turned macros was written and tried on one
floorplan: full-width met5 straps of 1.6 um over one vccd1 and one vssd1 ring
side of each turned macro, with the macros moved by up to a strap step so
that those straps keep the met5 spacing to the regular ones. The grid
builder took them, but it added straps of its own for three macros whose
straps it had not kept, and the result was checked by neither LVS nor DRC.
It was taken back, since no D layout routes.

5. Arrangement B between 6.3 and 6.6 mm2
========================================

Two placements filled the outlines that ``place_24.rst`` left out for B, on
the release 1.0 settings with only DIE_AREA set:

======== ====== ====== ======== ======== ======== ==================================================
Run      Die    Start  Cells    Overflow WNS (ns) Largest regions
         (mm2)  util.
======== ====== ====== ======== ======== ======== ==================================================
place_64 6.449  32.5%  93,565   43,405   +0.51    pass-through strip 21,648, lane rows 8,732,
                                                  south row channel 5,070
place_65 6.498  31.8%  93,193   33,466   +0.48    pass-through strip 12,455, lane rows 11,035,
                                                  south row channel 4,284
======== ====== ====== ======== ======== ======== ==================================================

At 6.6 mm2 (place_40) the same regions read 12,512, 5,753 and 1,353 of
22,388. Both exceed what the router has cleared (21,111 at the route stage
of route_14), so neither was routed.

6. Decision
============

No form of D places within reach of routing at the 55% outline or at 5.65
mm2: its width does not fit there (section 2.1). The best D placement,
place_56 at 6.498 mm2, overflows by 18,868 tracks, less than B at 6.6 mm2
(22,388 in place_40), but neither route trial ends without router
violations: both keep thousands at the pass-through corners, where B, with
the same register columns, had none. Below 6.5 mm2 at the 4:3 aspect D2
leaves the twiddle table no room except beside the pass-through corners, at
an aspect of 1.29 it places no better, and D1, D3 and D4 overflow by 58,000
tracks and more.

Release 1.0's outline therefore stays: arrangement B at 6.596 mm2. The die
and starting utilization misses stay in the pending list with the best
figure and all four arrangements. The columns arrangement stays in the
layout scripts for further trials. It is not a layout that can be signed
off as written: the turned macros' met4 ring sides run parallel to the met5
straps and get no supply connection from the grid (``flow/power.tcl`` builds
the SRAM grids for unturned macros only), and the floorplan check holds
every macro to N, S, FN and FS.

What would have to change for D to reach a smaller die: a place for the
twiddle table that leaves both the band's middle and the west column's
corner free (for example a fifth position in a tier, which costs 440 um of
width), and a west street that does not feed the pass-through corner: the
records' port 0 edge faces the west street, and its wires leave through the
corner and the column gaps.
