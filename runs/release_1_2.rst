=========================================================================
Release 1.2: make signoff in one call on commit 7aeca98 (signoff_17, 18)
=========================================================================

1. What changed
===============

Release 1.2 keeps release 1.1's RTL, constraints, outline, floorplan,
placement settings and clock trees. The planned trunk of the specification,
section 9.1, was built and judged at the clock tree stage
(``runs/cts_24.rst``) and not taken into the flow. Two changes reach the
layout, both in the route and antenna stages:

* Each corner is timed on wires from its own extraction rules in the
  repairs on extracted routes and in the stages' reports: the slow corner on
  the max rules and the fast corner on the min rules (``extract_corner_wires``
  in ``flow/repair.tcl``). Hold is therefore repaired on the wires that the
  sign-off command reads at ff.
* The antenna stage adds up to two repair rounds while slew or load misses
  remain with the test ports free, and routes nets with a detour again from
  scratch. The first run of the per-corner stage (route_29, signoff_15)
  routed one scan enable net over 2,033 um for 150 um between its pins,
  whose 0.95 ns of slew at ss failed the sign-off command's electrical
  check; the stage's count of such misses found it after round 2, repair
  alone did not mend it in two more rounds, and routing the net again
  (155 um) did (signoff_16).

2. What was run
===============

Commit 7aeca98 was cloned into an empty folder that lies beside the locked
limits, with an empty build folder under ``/var/cache``, and ``make
signoff`` ran once there with ``THREADS=8``, from 05:28 to 07:18 (1 h 49 min,
exit 0). The checkout did not move: at the end it was still at
7aeca98, and its only change was ``runs/signoff.csv``, which the two
``--record`` writes brought to this run's figures; that file was then
committed as written. The one call built both revisions from RTL to GDS,
the hand-off views, the base revision's whole sign-off run (signoff_17),
``make layout-checks`` with ``make clock-latency``, the ECO revision's
synthesis, layout and GDS, its whole sign-off run (signoff_18), ``make
eco-scan`` and ``make eco-equiv``.

The working build, built from the same inputs, gave the same route and
antenna-stage DEFs byte for byte (route_29), and signoff_16's slack, clocks
and electrical figures on it equal signoff_17's.

3. Results
==========

signoff_17, the base revision::

    SIGNOFF OPEN pcv_top-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

signoff_18, the ECO revision::

    SIGNOFF OPEN pcv_top-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Both pass the lock check (3 of 3 items). The only open item of either is the
die area goal (6.596 mm2 against 5.65 mm2).

=============================== ============ ============ ============
Figure                          signoff_17   signoff_18   release 1.1
                                                          (signoff_13)
=============================== ============ ============ ============
Setup slack (ns)                +0.215       +0.212       +0.214
Hold slack (ns)                 +0.118       +0.118       +0.116
Clock slew (ps)                 105          105          104
Port skew (ns)                  0.325        0.329        0.322
core_clk mean arrival, ss (ns)  5.68         5.68         5.68
Clock skew, ss (ns)             0.532        n/a          0.529
Placed cells                    98,586       98,793       98,749
Cell area (mm2)                 0.939        0.941        0.940
IR drop                         0.12%        0.12%        0.12%
Power (mW)                      374.8        374.9        374.8
Router violations, DRC          0, 0         0, 0         0, 0
ECO cells                       n/a          206          206
DRC run time (s)                2,076        1,895        1,780
=============================== ============ ============ ============

The ECO layout added 207 cells by the flow's count (160 gates of the patch
and 47 buffers and diodes of its repairs), which the sign-off command counts
as 206, and moved, resized and removed none; its frozen check passes all 6
items.

``make layout-checks`` on the base layout: floorplan check with the
starting utilization open (pending) and final utilization 38.6%; scan shift
SCAN SHIFT PASS, 16 chains (779 or 780 flops in chains 0 to 14, 144 in
chain 15); the arrival at every sink at ss, tt and ff (section 5);
butterfly bound 8 edges at the bank pins of the laid-out netlist, 344,064
in-place writes, BENCH PASS; the laid-out netlist against the RTL
EQUIVALENT (exit 0). The own clock report times every SRAM clock pin and
capture register (none untimed). ``make eco-scan``: SCAN SHIFT PASS; ``make
eco-equiv``: the routed ECO netlist against the patched RTL, EQUIVALENT
(exit 0).

The results agree with the README's figures, which were taken from this run
and from the working build's identical layout (route_29, signoff_16).

4. The flow's timing by corner
==============================

``make corner-timing`` on the layout of route_29 as the release builds it,
one corner and mode in a session of its own with its own library and
extraction rules, against the sign-off figures of the same layout
(signoff_16). Slack in ns; the difference is the flow's less the sign-off's.

======== ====== =========== ========= ======= ========== ========= =======
Corner   Mode   Flow setup  Sign-off  Diff.   Flow hold  Sign-off  Diff.
======== ====== =========== ========= ======= ========== ========= =======
ss       func   +0.147      +0.215    -0.068  +0.573     +0.553    +0.020
ss       shift  +21.573     +21.658   -0.085  +0.592     +0.619    -0.027
tt       func   +2.304      +2.301    +0.003  +0.264     +0.242    +0.022
tt       shift  +22.730     +22.756   -0.026  +0.284     +0.279    +0.005
ff       func   +3.068      +3.108    -0.040  +0.128     +0.118    +0.010
ff       shift  +23.181     +23.189   -0.008  +0.127     +0.148    -0.021
======== ====== =========== ========= ======= ========== ========= =======

The antenna stage's own figures now time the fast corner on min-rule wires,
and read hold +0.128 ns where the sign-off reads +0.118 ns, 10 ps apart
(release 1.1: +0.137 against +0.116 ns, 21 ps). Setup stays 0.068 ns on the
safe side.

5. Clock insertion delay
========================

``make clock-latency`` reads the clock's arrival at every sink of the
laid-out level, SRAM clock pins included, in one session a corner with the
corner's library and extraction rules (rise edge, late arrival, no derate).
The spread is the global skew, the latest sink less the earliest.

========= ======= ========= ========= ========= ==========
Clock     Corner  Earliest  Median    Latest    Spread
                  (ns)      (ns)      (ns)      (ns)
========= ======= ========= ========= ========= ==========
core_clk  ss      5.396     5.761     5.933     0.537
core_clk  tt      2.954     3.147     3.248     0.294
core_clk  ff      1.945     2.068     2.140     0.195
apb_clk   ss      3.031     3.048     3.102     0.071
apb_clk   tt      1.678     1.687     1.708     0.030
apb_clk   ff      1.117     1.124     1.138     0.021
========= ======= ========= ========= ========= ==========

The trees are release 1.1's, built by the tree builder from the ports. The
sign-off command's mean arrival of core_clk at ss, to which the
port budgets count, is 5.676 ns, and its clock skew over all edges and
derates 0.532 ns.

6. Power and area
=================

Power by group is read from the sign-off command's table of instance power
at tt with the workload's activity (``make power-groups``), before
(release 1.1, signoff_13) and after (release 1.2, signoff_17). The switching
power of a net is booked on its driver, so the clock network row carries the
clock wires and the register and SRAM clock pin loads; the internal power of
those pins stays with the registers and SRAMs. The sign-off command's power
figure adds 9 mW for each SRAM to the table (135 mW). SRAM power rests on
typical-only models and is an estimate.

==================== ============== ============== ============== ==============
Group                Cells, 1.1     Power, 1.1     Cells, 1.2     Power, 1.2
                                    (mW)                          (mW)
==================== ============== ============== ============== ==============
Clock network        1,629          37.29          1,629          37.29
Registers            11,837         62.04          11,837         62.05
SRAMs                15             72.36          15             72.36
Repair buffers       26,286         42.08          26,119         42.01
Combinational        58,673         26.07          58,673         26.08
Leakage, all groups                 0.19                          0.19
Table total                         239.84                        239.78
Sign-off figure                     374.84                        374.78
==================== ============== ============== ============== ==============

The cells that the tree and each repair stage added, by the stage's saved
database (``make repair-count``), count and area in um2:

================ ================ ================ ================ ================
Stage            Rebuffer, 1.1    Hold, 1.1        Rebuffer, 1.2    Hold, 1.2
================ ================ ================ ================ ================
Global placement 19,188 / 113,197 0 / 0            19,188 / 113,197 0 / 0
Placed           20,289 / 129,282 0 / 0            20,289 / 129,282 0 / 0
Tree repaired    19,402 / 123,826 177 / 885        19,402 / 123,826 177 / 885
Global route     20,580 / 133,209 1,444 / 7,347    20,580 / 133,209 1,444 / 7,347
Route repaired   20,580 / 133,094 2,343 / 11,276   20,580 / 133,113 2,242 / 10,792
Final            20,580 / 133,149 2,441 / 11,716   20,580 / 133,187 2,305 / 11,048
================ ================ ================ ================ ================

The final level holds 98,580 standard cells of 0.9389 mm2 against 98,749 of
0.9396 mm2 in release 1.1; the tree's 1,627 cells (0.0245 mm2), the slew and
load buffers (2,287, 0.0174 mm2 against 2,325, 0.0176 mm2) and the port
buffers are the same or within 2%. Hold repair on min-rule wires added 136
fewer hold cells (0.0007 mm2).

Nothing was recovered. The clock network keeps release 1.1's tree, since the
planned trunk that was to shorten it nearly doubled its power
(``runs/cts_24.rst``). Four fifths of the repair buffers' power and 0.113
mm2 of area come from the placer's own buffering at the first global
placement (19,188 cells); with it turned off (place_67) the level ended with
the same cell area and a setup miss of 2.2 ns on a pass-through input
(``runs/cts_24.rst``, section 3). A power recovery on the final level
(``repair_timing -recover_power``) would have given back 2.2 to 2.3% of the
cell area, but took itself back at each setup margin tried (0.15, 0.10 and
0.08 ns), since it ended just below the margin each time (excerpts in
``tools/logs/clock_trunk.rst``, section 4). The cell area is unchanged, so
the area budget of the floorplan (*Cavaillon-PCV floorplan*, section 2.1)
stands as written.

7. Later commits
================

The commits after 7aeca98 change no script or setting of the flow's stages
or of the sign-off configuration: CI's flow check reads the antenna stage's
count of slew and load misses (seen to fail on a summary that holds one),
the clock tree trials count the hold cells of the tree stage's repair, and
the rest are run records, documents, the layout picture and
``runs/signoff.csv`` as this run wrote it.
