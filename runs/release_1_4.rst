===========================================================================
Release 1.4: hold and clock tree recovery on the gated design
===========================================================================

Release 1.4 is commit 7644b3f. One ``make signoff`` call from a clean clone
beside the locked limits, the checkout not moved, built both revisions from
the RTL and ran both whole sign-off runs with ``--record``: signoff_37, the
base revision, and signoff_38, the ECO revision (section 9). The runs before
it found the causes of release 1.3's hold cells and judged the fixes in
working builds (sections 2 to 6).

1. What changed
===============

The RTL, the outline, the floorplan, the constraints and the 114 gates with
their enables are those of release 1.3. Four changes of the clock tree
stage, the repairs and the route came from the diagnosis of section 3 and
the runs that followed.

- The hold repair adds cells only where an end misses its margin. It aims at
  0.10 ns before routing and at 0.135 ns on extracted wires (sections 4.1
  and 4.4).
- Once the tree stands, each scan chain keeps its flops, its first and its
  last flop and is walked leaf by leaf (``flow/scan_order.tcl``, section
  4.2).
- Each SRAM clock pin has a clock buffer of its own beside the leaf buffer
  of its port's latest read capture register, on that buffer's input net
  (design review R53, section 5).
- A repair route that ends with violations left is continued from its wires,
  at most twice (route_44).

The table gives this release's targets against release 1.3 (signoff_27,
route_38) and release 1.4 (signoff_37, route_48), the flow's figures from
the make targets of each release run.

======================================= ================== ================== ====
Target                                  Release 1.3        Release 1.4        Met
======================================= ================== ================== ====
Hold cells, at most 2,305               8,462              1,557              yes
Cell area, at most 0.939 mm2            0.987 mm2          0.953 mm2          no
core_clk spread at ss, at most 0.6 ns   0.663 ns           0.607 ns           no
core_clk spread at tt, at most 0.35 ns  0.327 ns           0.324 ns           yes
core_clk spread at ff, at most 0.25 ns  0.200 ns           0.204 ns           yes
Clock network at tt, at most 35.15 mW   35.15 mW           34.97 mW           yes
Route stage setup at ss, at least 0     -0.039 ns          +0.137 ns          yes
Gates and gated registers               114, 9,405         114, 9,405         yes
Sign-off setup and hold, +0.10 ns       +0.201, +0.113 ns  +0.262, +0.114 ns  yes
Flow hold at ff, at most 15 ps above    15 ps              21 ps              no
sign-off
Checks that release 1.3 passes          28 passed          28 passed          yes
======================================= ================== ================== ====

The misses stand in ``signoff/pending`` and in section 10 with their
causes.

2. Runs
=======

The trial runs started from release 1.3's placement (the working build of
route_38), which the changes above leave as it is. Partial sign-off runs
used ``signoff run --only`` with the checks named.

=========== ============================================================ ==================================
Run         What                                                         Result
=========== ============================================================ ==================================
route_39    scan chains ordered by clock leaf after the tree             hold cells 3,990, hops across
                                                                         branches 4,979 to 462; flow
                                                                         setup +0.133, hold +0.125 ns
route_40    route_39 and the tree builder's copies of the gates          516 copies, tree skew at ss 487
                                                                         against 374 ps, 1,645 hold cells
                                                                         at global route against 1,563;
                                                                         stopped in detailed route
route_41    route_39, hold repair on missed ends only, 0.125 ns on       hold cells 1,377, cell area
            extracted wires                                              0.951 mm2, route stage setup
                                                                         +0.143 ns, overflow 9,939
signoff_29  slack, clocks, electrical on route_41                        all 3 pass: setup +0.263, hold
                                                                         +0.102 ns
route_42    route_41 with no hold margin before routing                  hold cells 1,022, cell area
                                                                         0.965 mm2, route stage setup
                                                                         +0.044 ns; not kept
route_43    route_41 with leaves of 120 um                               clock cells 2,043 against 2,871,
                                                                         route stage setup -0.077 ns;
                                                                         stopped in the antenna stage
route_44    route_41, SRAM clock pins on their latest capture leaf,      the repair route ended with three
            0.135 ns on extracted wires                                  shorts at u_bank6's port 0 corner;
                                                                         a further call closed them slowly;
                                                                         stopped
route_45    route_44 with leaves of 120 um                               clock cells 2,025, cell area
                                                                         0.936 mm2; route stage setup
                                                                         -0.008 ns, antenna stage +0.016 ns
                                                                         after two extra rounds, slew 1.02
                                                                         ns at u_twiddle's clk1; not kept
route_46    route_44 with a clock buffer at each moved SRAM pin and      hold cells 1,669, cell area
            the repair route continued while violations remain           0.946 mm2, route stage setup
                                                                         +0.103 ns, antenna stage +0.151
                                                                         and hold +0.136 ns, overflow
                                                                         11,725, no router violation
signoff_30  slack, clocks, electrical on route_46                        clocks fail: 223 ps of clock slew
                                                                         at tt on 12 capture registers of
                                                                         the reference spectra
route_47    route_46 with the SRAM pin's buffer beside the leaf buffer,  route stage setup -0.035 ns,
            behind it                                                    antenna stage +0.150 ns; SRAM
                                                                         pins the latest sinks, spread
                                                                         0.868 ns at ss; not kept
signoff_33  slack, clocks, electrical on route_47                        all 3 pass: setup +0.287, hold
                                                                         +0.102 ns
signoff_34  ECO revision on route_47: slack, clocks, electrical, frozen  all 4 pass: setup +0.184, hold
                                                                         +0.101 ns; 195 ECO cells, none
                                                                         moved
route_48    route_47 with the SRAM pin's buffer on the leaf buffer's     hold cells 1,557, cell area
            input net                                                    0.953 mm2, route stage setup
                                                                         +0.137 ns, overflow 9,624;
                                                                         antenna stage setup +0.150,
                                                                         hold +0.135 ns; spread 0.607,
                                                                         0.324 and 0.204 ns
signoff_35  slack, clocks, electrical on route_48                        all 3 pass: setup +0.262, hold
                                                                         +0.114 ns
signoff_36  ECO revision on route_48: slack, clocks, electrical, frozen  all 4 pass: setup +0.180, hold
                                                                         +0.114 ns; 202 ECO cells, none
                                                                         moved
signoff_37  release run, base revision, whole with --record              SIGNOFF OPEN, 28 passed, open:
                                                                         goals (die area)
signoff_38  release run, ECO revision, whole with --record               SIGNOFF OPEN, 29 passed, open:
                                                                         goals (die area); 202 ECO cells
=========== ============================================================ ==================================

3. Hold cells of release 1.3
============================

``make hold-classes`` takes every hold cell of the laid-out level, follows
its output through combinational cells to the register, SRAM or port pins
that it delays, and classes the worst hold path into each such pin at ff in
mode func by its launch and capture clock branches: the gate above each
register's clock pin, or the free tree. For each class the table gives the
nominal skew (capture arrival less launch arrival, derates taken out), the
nominal latency of the launch and capture branches below their common point,
and 5% of it, which is what the derates cost there. The flow repairs hold
only in mode func, where the scan data pins are timed too, so every hold
cell was added for a func path at ff. The figures below are release 1.3's
route_38, rebuilt by the release run, on signoff_27's ff extraction.

==================================== ====== ====== ======= ========= ======= ====== ======= ======== =======
Class                                Cells  Ends   Skew    Non-      Derate  Tree   Global  Route    Antenna
                                                   (ns)    common    (ns)    stage  route   repaired stage
                                                           (ns)
==================================== ====== ====== ======= ========= ======= ====== ======= ======== =======
Scan hop, gated to other gate        3,951  2,269  0.005   2.192     0.110   270    1,624   1,879    178
Func, gated to other gate            2,140  1,184  0.005   2.337     0.117   373    829     831      107
Scan hop, free to gated              655    384    0.004   2.432     0.122   85     328     207      35
Scan hop, gated to free              570    332    0.003   2.566     0.128   37     206     286      41
Func, free to gated                  305    200    0.001   2.667     0.133   73     120     89       23
Output port                          287    206    0.008   2.230     0.112   0      104     119      64
Input port                           221    141                              35     113     68       5
Func, free to free                   193    124    0.022   1.994     0.100   29     61      80       23
Scan hop, free to free               89     51     0.011   2.503     0.125   2      40      37       10
Func, gated to free                  32     14     0.022   2.605     0.130   2      10      14       6
Same gate, into an SRAM, untimed     19     7                                1      8       9        1
Total                                8,462                                   907    3,443   3,619    493
==================================== ====== ====== ======= ========= ======= ====== ======= ======== =======

The nominal skew is a few ps on every class: the tree is balanced. What the
classes share is the length of the clock branches below the common point,
2.0 to 2.7 ns over both branches against about 1.7 ns of latency on each, so
that the clock paths part in the upper third of the tree and the derates
cost 0.10 to 0.13 ns. A register behind a gate shares with any register
that is not behind the same gate only the levels above the gate. Below the
gates stand 2,074 of the 2,871 clock cells (``make hold-classes``, clock
cells by gate); the gate with the most, lane 3's stage 2 gate, has 8 cells
above it and 88 below it for 292 registers. One path of the largest class,
a shift hop from lane 0's stage 3 to its output stage (report lines of
``make hold-classes``, clock paths expanded)::

    0.111    0.853 ^ clkbuf_5_10__f_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.101    0.954 ^ clkbuf_leaf_3_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.102    1.056 ^ u_transform.g_lane[0].u_lane.u_stage3_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_1)
    0.000    1.614 ^ u_transform.g_lane[0].u_lane.tag_s3[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    0.182    1.796 ^ u_transform.g_lane[0].u_lane.tag_s3[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
    0.075    1.871 ^ hold33467/X (sky130_fd_sc_hd__clkbuf_1)
    0.000    1.871 ^ u_transform.g_lane[0].u_lane.out_tag[22]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
    ...
    0.153    0.708 ^ clkbuf_3_3_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.129    0.837 ^ clkbuf_4_5_0_core_clk/X (sky130_fd_sc_hd__clkbuf_8)
    0.144    1.507 ^ u_transform.g_lane[0].u_lane.u_output_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_1)
    0.000    1.799 ^ u_transform.g_lane[0].u_lane.out_tag[22]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    0.050    1.849   clock uncertainty
   -0.067    1.782   clock reconvergence pessimism
   -0.065    1.717   library hold time
    0.155    slack (MET)

The two clock paths part after clkbuf_3_3_0 (0.64 ns early, 0.71 ns late),
so 0.67 ns of reconvergence pessimism is taken back while the branches below
cost 0.185 ns of late against early arrival. A path of the second class,
from lane 0's stage 3 to its stage 4 (tag_s3[8] to tag_s4[8]), parts after
clkbuf_5_10 and reads the same way (+0.155 ns with one hold cell).

Release 1.2 (signoff_17's extraction) had 2,307 hold cells: 1,269 on shift
hops and 585 on func paths between free registers, 447 at ports, with the
same 2.5 to 2.7 ns of non-common latency. The gates did not make a path
dearer. They made many more paths dear, and the hold repair paid for more
than those (section 4.1).

4. Causes and fixes
===================

4.1 The hold repair pads ends that meet the margin
--------------------------------------------------

The place-and-route tool's hold repair also adds cells at ends that already
meet its margin, to keep slack in hand. On route_39's detailed route, timed
with both corners on the route stage's extraction, 12 ends lay below the
margin of 0.10 ns and 1,321 below 0.20 ns; the repair, called as the route
stage calls it, added 1,498 cells and 11 when told to repair missed ends
only (*Log excerpts of the hold repair*). Release 1.3's worst end after
repair was +0.128 ns in the flow, and the ends with hold cells lay at +0.25 to
+0.35 ns, more than one cell's delay above the margin.

The band that the repair pads grew with the gates. Before the repair on
extracted wires, at the detailed route, the ends at ff on the route stage's
extraction were:

================== ============== ============== ==============
Hold slack below   Release 1.2    Release 1.3    Release 1.4
                   (route_29)     (route_38)     (route_46)
================== ============== ============== ==============
0.10 ns            4              37             117
0.15 ns            81             503            936
0.20 ns            1,416          3,034          2,310
0.25 ns            6,980          8,352          8,327
================== ============== ============== ==============

The repair now adds cells only at ends that miss the margin (the
place-and-route tool's own argument in ``tools/tools.mk``). route_41 left
1,377 hold cells where route_39 had 3,990. Without the padding of the
earlier repairs, more ends reach the detailed route near the margin
(release 1.4's column), and the repair on extracted wires mends them.

4.2 Shift hops across branches
------------------------------

Placement stitches each chain by location, before the tree exists. In
release 1.3, 4,979 of the 11,825 shift hops joined flops behind two
different gates or a gate and the free tree, and 5,265 hold cells sat on such
hops. ``flow/scan_order.tcl`` runs in the tree stage. Each chain keeps its
flops, its falling-edge flops, its first and its last flop, and the rest is
walked leaf by leaf from the first flop: the next leaf is the nearest one,
with 150 um added where the branch changes, and each leaf's flops are taken
nearest first. The report of the tree stage (``scan_order.rpt``) gives,
over all chains:

================================ ============ ============
Figure                           Stitched     Ordered
================================ ============ ============
Hops across leaves               8,325        2,527
Hops across branches             4,979        462
Chain wire (um, x plus y)        373,050      247,305
================================ ============ ============

route_39, with this order alone, had 527 hold cells on shift hops against
5,265 and 3,990 in all.

4.3 Func paths between gates
----------------------------

Pipeline stages stand behind different gates (stage 2 to stage 3 of a lane
took 220 to 287 hold cells in each lane in release 1.3, and the power to
reduction stages of the measurement 223), which the RTL fixes. With the
padding gone, most of these paths meet the margin without a cell (845 cells
on route_41 against 2,140). The tree builder's own copies of the gates, which
would put each copy among its registers below a shared leaf, were tried
(route_40): 516 copies, the tree's skew at ss rose from 374 to 487 ps, and
global route's hold repair added 1,645 cells against 1,563, so copies are
not used. The RTL stays as released.

4.4 Margins before and after routing
------------------------------------

With no margin before routing (route_42), the repairs on estimates added 111
cells instead of about 1,000, but the repair on extracted wires added 904,
setup after routing fell to +0.044 ns and the cell area rose to 0.965 mm2
through more rebuffering, so the 0.10 ns margin before routing stays. The
repairs on extracted wires aim at 0.135 ns, the 0.10 ns target and the
largest drop between the flow's and the sign-off extraction found at ends
near the margin (29 ps on route_41, design review R51).

4.5 Leaves below the gates
--------------------------

A gate's registers lie among those of other gates, so a leaf of 60 um finds
few of them: 2,074 clock cells stand below the gates for 9,405 registers,
4.5 registers a cell, against 7.2 over the whole tree of release 1.2. Leaves
of 120 um (route_43) built the tree with 2,043 clock cells against 2,871
and 0.933 mm2 of cell area after routing, but setup after routing was
-0.077 ns. With the SRAM pins moved as well (route_45) the level ended with
0.936 mm2 and 2,025 clock cells, but setup after routing was -0.008 ns and
+0.016 ns only after two extra repair rounds of the antenna stage, and the
overflow rose to 13,251 tracks. The later leaves (0.35 ns more latency at
ss) and their longer wires moved the worst paths into the rounding stages.
The leaves stay at 60 um, and the cell area stays above release 1.2's
(section 7).

5. SRAM clock pins
==================

The sign-off command cannot see an SRAM read capture register that is
clocked after its macro (design review R46 and R53). The tree builder
balanced the macro pins as sinks of their own, and in release 1.3 the latest
capture register of a port came up to 0.45 ns after its macro at ss. The
tree stage now gives each SRAM clock pin a clkbuf_8 of its own beside the
leaf buffer of its port's latest capture register at ss, on that buffer's
input net, so that the macro is clocked one stage deep like its capture
registers. Two other forms were tried. A buffer at the macro pin on the
leaf net (route_46) lengthened the leaf's wire, and twelve capture registers
of the reference spectra saw 223 ps of clock slew at tt (signoff_30 clocks
failed). A buffer behind the leaf buffer (route_47) clocked every macro
after its registers but made the SRAM pins the latest sinks, and core_clk's
spread over all sinks rose to 0.868 ns at ss.

The table gives each read port's clock pin and the earliest and latest of
its capture registers at ss on the laid-out level (``make layout-checks``,
``sram_clock.rpt``), and the latest capture register less the pin.

=========== ==== ========= ========= ========= ========= ========= ========= ========= =========
Macro       Port Pin, 1.3  Earliest  Latest    Lag, 1.3  Pin, 1.4  Earliest  Latest    Lag, 1.4
=========== ==== ========= ========= ========= ========= ========= ========= ========= =========
u_bank0     1    4.485     4.477     4.661     +0.176    4.372     4.458     4.580     +0.208
u_bank1     1    4.287     4.667     4.690     +0.403    4.738     4.619     4.651     -0.087
u_bank2     1    4.355     4.440     4.457     +0.102    4.370     4.429     4.442     +0.072
u_bank3     1    4.570     4.842     4.852     +0.282    4.814     4.865     4.868     +0.054
u_bank4     1    4.459     4.648     4.667     +0.208    4.554     4.671     4.684     +0.130
u_bank5     1    4.329     4.522     4.632     +0.303    4.464     4.491     4.601     +0.137
u_bank6     1    4.417     4.616     4.672     +0.255    4.522     4.587     4.696     +0.174
u_bank7     1    4.381     4.548     4.572     +0.191    4.441     4.494     4.518     +0.077
u_record0   0    4.242     4.492     4.694     +0.452    4.330     4.441     4.581     +0.251
u_record0   1    4.554     4.635     4.724     +0.170    4.533     4.553     4.614     +0.081
u_record1   0    4.533     4.547     4.572     +0.039    4.569     4.549     4.587     +0.018
u_record1   1    4.544     4.431     4.510     -0.034    4.550     4.343     4.528     -0.022
u_refspec0  1    4.510     4.507     4.524     +0.014    4.534     4.489     4.512     -0.022
u_refspec1  1    4.411     4.609     4.714     +0.303    4.569     4.587     4.700     +0.131
u_refspec2  1    4.601     4.710     4.725     +0.124    4.818     4.732     4.748     -0.070
u_refspec3  1    4.256     4.552     4.701     +0.445    4.617     4.476     4.682     +0.065
u_twiddle   0    4.490     4.647     4.665     +0.175    4.549     4.606     4.647     +0.098
u_twiddle   1    4.397     4.485     4.653     +0.256    4.550     4.457     4.635     +0.085
=========== ==== ========= ========= ========= ========= ========= ========= ========= =========

The worst lag fell from 0.452 to 0.251 ns (u_record0 port 0), and 16 of the
18 ports lag less than in release 1.3. The capture registers of a port lie
on several leaves, and only the latest one's leaf buffer is matched, so the
lag is not gone. A timed bound would need a derived macro view with a
rising-edge arc on dout, which is not written (design review R53).


6. Global route of route_34
===========================

Release 1.3's record found route_34's placed and tree-built database equal
to route_32's cell for cell, yet its global route overflowed by 17,243
tracks against 14,365. Rebuilt from clean clones at each commit, route_32
and route_34 repeat their overflow exactly, and route_34's tightest gcells
again lie at (1807.8, 579.6) um at 140% of their capacity. The two layouts
are not the same, and the earlier comparison could not be repeated. The
floorplans match cell for cell and net for net once the 732 CORDIC
registers are mapped to their old names, but those registers and their nets
stand at other places in the database's order, and global placement follows
the order and the names of the cells. Of the 85,226 movable cells common to
both layouts, 41 keep their place. route_34's placement holds 91,192 cells
against 91,113, its tree 2,693 buffers against 2,862, and 132 nets under the
tree's non-default rule against 68.

The order of the nets alone moves global routing by up to about 1,500 tracks
on one placement, less than the difference between the two placements:

=============== ================================ ==========
Database        Order of the nets                Overflow
=============== ================================ ==========
route_34        as built                         17,243
route_34        read back from DEF               18,662
route_34        route_32's order                 17,359
route_34        reversed                         18,726
route_32        as built                         14,365
route_32        read back from DEF               14,532
route_32        reversed                         13,859
route_32        route_34's order                 14,358
=============== ================================ ==========

The order of the cells did not change the result, and route_34's floorplan
with route_32's register names in its own order placed and routed to 18,523
tracks. Rows, tracks, the gcell grid, blockages, obstructions, the
non-default rule, regions, pins and the layer adjustments are the same in
both databases, the route stage's scripts and settings are the same at both
commits, and timing-driven routing turned off kept the gap (14,546 against
17,118). The difference lies in placement, which a renaming in the RTL can
move.

The released layout (route_48) overflows by 9,624 tracks at global route
against release 1.3's 12,182, with its tightest gcells at the same place,
(1863.0, 593.4) um beside u_bank6's port 0 corner, at 131% of their capacity
against 130%. The share of the die above 100% fell from 2.0% to 1.2%: the
scan wires are a third shorter and 6,900 fewer hold cells stand in the
rows.

7. Releases 1.2, 1.3 and 1.4
============================

The table sets the three releases side by side: release 1.2 (route_29,
signoff_17), release 1.3 (route_38, signoff_27) and release 1.4 (route_48,
signoff_37), each rebuilt by its own release run. Hold cells are classed by
``make hold-classes`` on each run's own sign-off extraction at ff, and
counted by the first stage whose database holds them; cells and area come
from ``make repair-count``, power from ``make power-groups`` at tt on the
workload, and clock latency from ``make clock-latency`` (earliest and
latest sink, and the spread).

======================================== ================ ================ ================
Figure                                   Release 1.2      Release 1.3      Release 1.4
======================================== ================ ================ ================
Hold cells                               2,307            8,462            1,557
  on shift hops                          1,269            5,269            136
  func, between two branches             0                2,477            1,144
  func, free to free                     585              193              58
  at ports                               447              508              179
  into an SRAM                           1                1                38
  other (same gate, untimed)             5                14               2
Hold cells added at the tree stage       177              907              685
  on global routes                       1,267            3,443            375
  on extracted wires                     798              3,619            495
  in the antenna stage                   65               493              2
Clock cells above and below the gates    1,585 and 42     798 and 2,074    798 and 2,074
Placement and setup rebuffering          20,580           20,618           21,416
Slew and load buffers                    2,290            2,461            2,107
Placed standard cells                    98,586           105,213          98,756
Cell area (mm2)                          0.939            0.987            0.953
Clock network (cells, mW)                1,629, 37.29     2,985, 35.15     2,985, 34.97
Registers (mW)                           62.05            34.03            33.60
SRAMs (mW)                               72.36            72.34            72.34
Repair buffers (cells, mW)               26,119, 42.01    32,531, 38.08    26,060, 35.79
Combinational (mW)                       26.08            20.35            20.00
Power at tt, sign-off figure (mW)        374.78           334.95           331.70
core_clk at ss (ns)                      5.396 to 5.933,  4.296 to 4.959,  4.343 to 4.950,
                                         0.537            0.663            0.607
core_clk at tt (ns)                      2.954 to 3.248,  2.363 to 2.690,  2.390 to 2.714,
                                         0.294            0.327            0.324
core_clk at ff (ns)                      1.945 to 2.140,  1.565 to 1.765,  1.590 to 1.794,
                                         0.195            0.200            0.204
Sign-off setup and hold (ns)             +0.215, +0.118   +0.201, +0.113   +0.262, +0.114
======================================== ================ ================ ================

Release 1.2's classes are taken on its rebuilt layout, which holds 2,307
hold cells where its record gives 2,305. Three figures move the wrong way
against release 1.3 and have a cause of their own. Hold cells into the
SRAMs rose from 1 to 38, since each macro pin is now clocked beside its
latest capture register and so later than the registers that write it
(section 5). Rebuffering rose by 798 cells, 414 in the tree stage's setup
repair and 384 in that on global routes. Both repairs work on a different
placement of scan wires and SRAM clock buffers than in release 1.3, and
their added area (0.0033 mm2) is a tenth of what the hold cells gave back.
core_clk's spread at ff rose from 0.200 to 0.204 ns with the SRAM pins'
buffers, within the plan's 0.25 ns. The clock cells are those of release
1.3: the tree builder's tree is the same, less the leaf buffers that served
an SRAM pin alone and with an SRAM buffer each in their place.


8. Worst ends of the base sign-off run
======================================

The ten worst setup ends at ss and hold ends at ff of signoff_37, over
modes func and shift, with the clock arrival at the launch and the capture
register's clock pin from the run's own timing tables
(``scripts/worst_ends.py``). Setup is bound by the lanes' stage 4 and the
rounding stage's maximum, as in release 1.3, and hold by the sequencer's
tag pipeline and the pass-through inputs. The worst hold end reads
+0.114 ns, 21 ps below the flow's own +0.135 ns on its extraction.

::

    setup at ss_100C_1v60, worst 10 ends over modes func and shift
       slack mode  group          launch capture  endpoint <- startpoint
       0.262 func  core_clk        4.697   4.633  u_transform.g_lane[1].u_lane.u_round.out_max[4]$_DFF_P_/D <- u_transform.g_lane[1].u_lane.step_s4[0]$_DFF_P_/Q
       0.262 func  core_clk        4.521   4.546  u_transform.g_lane[3].u_lane.x0_s4[18]$_DFF_P_/D <- u_transform.g_lane[3].u_lane.product_s3[1]$_DFF_P_/Q
       0.264 func  core_clk        4.697   4.633  u_transform.g_lane[1].u_lane.u_round.out_max[6]$_DFF_P_/D <- u_transform.g_lane[1].u_lane.step_s4[0]$_DFF_P_/Q
       0.264 func  core_clk        4.520   4.547  u_transform.g_lane[3].u_lane.x1_s4[37]$_DFF_P_/D <- u_transform.g_lane[3].u_lane.product_s3[33]$_DFF_P_/Q
       0.264 func  core_clk        4.726   4.674  u_transform.g_lane[0].u_lane.x0_s4[17]$_DFF_P_/D <- u_transform.g_lane[0].u_lane.product_s3[15]$_DFF_P_/Q
       0.266 func  core_clk        4.697   4.617  u_transform.g_lane[1].u_lane.u_round.out_max[3]$_DFF_P_/D <- u_transform.g_lane[1].u_lane.step_s4[0]$_DFF_P_/Q
       0.278 func  core_clk        4.585   4.568  u_measure.u_reduce.level3_sum_q[34]$_DFF_P_/D <- u_measure.u_reduce.level2_sum_q[1]$_DFF_P_/Q
       0.278 func  core_clk        4.726   4.674  u_transform.g_lane[0].u_lane.x0_s4[18]$_DFF_P_/D <- u_transform.g_lane[0].u_lane.product_s3[15]$_DFF_P_/Q
       0.279 func  core_clk        4.697   4.633  u_transform.g_lane[1].u_lane.u_round.out_max[7]$_DFF_P_/D <- u_transform.g_lane[1].u_lane.step_s4[0]$_DFF_P_/Q
       0.280 func  core_clk        4.697   4.617  u_transform.g_lane[1].u_lane.u_round.out_max[2]$_DFF_P_/D <- u_transform.g_lane[1].u_lane.step_s4[0]$_DFF_P_/Q

    hold at ff_n40C_1v95, worst 10 ends over modes func and shift
       slack mode  group          launch capture  endpoint <- startpoint
       0.114 func  core_clk        1.636   1.689  u_transform.u_seq.q1_tag[70]$_DFF_PP0_/D <- u_transform.u_seq.p_tag[70]$_DFF_PP0_/Q
       0.114 shift core_clk        1.636   1.689  u_transform.u_seq.q1_tag[70]$_DFF_PP0_/D <- u_transform.u_seq.p_tag[70]$_DFF_PP0_/Q
       0.117 func  core_clk        1.665   1.715  u_transform.u_seq.q2_tag[95]$_DFF_PP0_/SCD <- u_transform.g_lane[3].u_lane.tag_s4[25]$_DFF_P_/Q
       0.117 shift core_clk        1.665   1.715  u_transform.u_seq.q2_tag[95]$_DFF_PP0_/SCD <- u_transform.g_lane[3].u_lane.tag_s4[25]$_DFF_P_/Q
       0.117 func  core_clk        1.635   1.689  u_transform.u_seq.ln_tag[39]$_DFF_PP0_/D <- u_transform.u_seq.q2_tag[39]$_DFF_PP0_/Q
       0.117 shift core_clk        1.635   1.689  u_transform.u_seq.ln_tag[39]$_DFF_PP0_/D <- u_transform.u_seq.q2_tag[39]$_DFF_PP0_/Q
       0.117 func  core_clk        1.677   1.680  u_transform.g_lane[1].u_lane.tag_s4[3]$_DFF_P_/D <- u_transform.g_lane[1].u_lane.tag_s3[3]$_DFF_P_/Q
       0.117 shift core_clk        1.677   1.680  u_transform.g_lane[1].u_lane.tag_s4[3]$_DFF_P_/D <- u_transform.g_lane[1].u_lane.tag_s3[3]$_DFF_P_/Q
       0.117 func  core_clk            -   1.654  u_passthru.stage1_data[133]$_DFF_P_/D <- pt_in_data[133]
       0.117 func  core_clk        1.635   1.658  u_refgen.u_vector.g_register[3].tag_q[1]$_DFF_P_/D <- u_refgen.u_vector.g_register[2].tag_q[1]$_DFF_P_/Q


9. The release run
==================

Commit 7644b3f was cloned into a folder beside the locked limits, its
``build`` a link to an empty folder under /var/cache, and ``make signoff
THREADS=8`` ran once there, 23:38 to 01:07, exit 0, the checkout not moved.
Two earlier release calls were stopped by hand and are not release runs: the
one on commit e50e674 in its route stage, once signoff_30 showed route_46's
clock slew miss, and the one on commit 4f6c52a in its sign-off run, once
route_47's SRAM pins showed as the latest sinks. The rebuilt layout is
route_48 byte for byte (the route and antenna stages' DEFs).

signoff_37, the base revision: SIGNOFF OPEN, 28 checks passed, open: goals
(die area, pending); frozen, rebuilt, levels, faults and record are not
applicable. Setup +0.262 ns at ss, hold +0.114 ns at ff (both modes), clock
slew 112 ps at tt, port skew 0.226 ns, clock skew 0.589 ns over all edges
and derates, IR drop 0.12%, power 331.7 mW at tt on the workload, DRC, LVS
and antennas clean, coverage 95.4% of lines and 90.2% of branches, mutants
29 of 30 and 19 of 20 caught (survivors 2 and 98, one other proved
equivalent).

``make layout-checks`` in the same call: the floorplan check passes with the
starting utilization open, the scan shift passes through all 16 chains with
every one of the 114 gates opened by scan_en, the laid-out netlist is proved
equal to the RTL with scan_en at 0, and the butterfly's bank pins see every
in-place write 8 edges after its read.

signoff_38, the ECO revision: SIGNOFF OPEN, 29 checks passed, open: goals
(die area, pending). The ECO stage added 202 cells and moved none, the
frozen check finds no change of ports, pins, outline, clock tree or base
placement, setup is +0.180 ns and hold +0.114 ns. ``make eco-scan`` shifts
through every chain of the ECO layout with all 114 gates opened, and ``make
eco-equiv`` proves the routed ECO netlist equal to the patched RTL.

``runs/signoff.csv`` holds the figures that both runs wrote with
``--record``.

10. Left open
=============

Each miss of section 1 stands in ``signoff/pending`` with its best figure
and cause.

- Cell area 0.953 mm2 against 0.939 mm2. The trees below the gates hold
  2,074 clock cells, since a gate's registers lie among other gates'
  registers and a leaf of 60 um finds few of them. Leaves of 120 um reached
  0.933 and 0.936 mm2 but left setup after routing at -0.077 and -0.008 ns
  (section 4.5).
- core_clk's spread at ss, 0.607 ns against 0.6 ns. The tree builder's skew
  limit cannot go below its own reserve for routing (``runs/cts_10.rst``),
  and it balances the trees below the gates coarsely.
- The flow reads hold at ff 21 ps above the sign-off command (+0.135 against
  +0.114 ns). The flow's extraction is not the sign-off command's own
  (design review R51); the repairs aim at 0.135 ns so that sign-off stays
  above +0.10 ns.
- The die area and starting utilization, the global route overflow, the
  locked planned size and the two mutant survivors, as in release 1.3.

Weaknesses that are not targets: an SRAM's latest capture register still
comes up to 0.25 ns after its macro at ss (R53, section 5); the route
stage's setup moved by 0.17 ns between route_46, route_47 and route_48 with
the place of 18 buffers; the worst gate enable's setup slack at ss fell
from +1.813 to +1.320 ns, below the plan's 1.5 ns; apb_clk's spread grew
to 0.223 ns at ss; hold in mode shift is left to sign-off (R55); the ECO's
chain list is not written again after a chain end moves (R56).
