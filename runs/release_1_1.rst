=========================================================================
Release 1.1: make signoff in one call on commit a2e6591 (signoff_13, 14)
=========================================================================

1. What was run
===============

Commit a2e6591 holds release 1.0's RTL, constraints, outline and floorplan
with the clock tree stage of ``runs/cts_10.rst`` (route_27's settings). It
was cloned into an empty folder that lies beside the locked limits, with an
empty build folder under ``/var/cache``, and ``make signoff`` ran once there
with ``THREADS=8``, from 01:28 to 03:08 (1 h 40 min, exit 0). The checkout
did not move: at the end it was still at a2e6591, and its only change was
``runs/signoff.csv``, which the two ``--record`` writes brought to this
run's figures; that file was then committed as written. The one call built
both revisions from RTL to GDS, the hand-off views, the base revision's
whole sign-off run (signoff_13), ``make layout-checks``, the ECO revision's
synthesis, layout and GDS, its whole sign-off run (signoff_14), ``make
eco-scan`` and ``make eco-equiv``.

The working build, built from the same inputs, gave the same antenna-stage
DEF byte for byte (route_27), and signoff_12's slack, clocks and electrical
figures on it equal signoff_13's.

2. Results
==========

signoff_13, the base revision::

    SIGNOFF OPEN pcv_top-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

signoff_14, the ECO revision::

    SIGNOFF OPEN pcv_top-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Both pass the lock check (3 of 3 items). The only open item of either is the
die area goal (6.596 mm2 against 5.65 mm2).

=============================== ============ ============ ============
Figure                          signoff_13   signoff_14   release 1.0
                                                          (signoff_08)
=============================== ============ ============ ============
Setup slack (ns)                +0.214       +0.213       +0.056
Hold slack (ns)                 +0.116       +0.116       +0.107
Clock slew (ps)                 104          104          128
Port skew (ns)                  0.322        0.326        0.366
core_clk mean arrival, ss (ns)  5.68         5.68         n/a
core_clk latency, own report,   4.89 - 5.94  n/a          6.19 - 7.47
ss (ns)
apb_clk latency, own report,    2.74 - 3.10  n/a          2.93 - 3.37
ss (ns)
Placed cells                    98,749       98,955       100,181
Cell area (mm2)                 0.940        0.941        0.981
IR drop                         0.12%        0.12%        0.12%
Power (mW)                      374.8        375.0        381.5
Router violations, DRC          0, 0         0, 0         0, 0
ECO cells                       n/a          206          200
DRC run time (s)                1,780        1,810        1,844
=============================== ============ ============ ============

The ECO layout added 206 cells (160 gates of the patch and 46 buffers and
diodes of its repairs), moved, resized and removed none, and its frozen
check passes all 6 items.

``make layout-checks`` on the base layout: floorplan check with the
starting utilization open (pending) and final utilization 38.6%; scan shift
SCAN SHIFT PASS, 16 chains (779 or 780 flops in chains 0 to 14, 144 in
chain 15); butterfly bound 8 edges at the bank pins of the laid-out netlist,
344,064 in-place writes, BENCH PASS; the laid-out netlist against the RTL
EQUIVALENT (exit 0). The own clock report times every SRAM clock pin and
capture register (none untimed) and gives the latencies above. ``make
eco-scan``: SCAN SHIFT PASS; ``make eco-equiv``: the routed ECO netlist
against the patched RTL, EQUIVALENT (exit 0).

3. The flow's timing by corner against signoff_13
=================================================

``make corner-timing`` on route_27 in the working build, one corner and mode
in a session of its own with its own library and extraction rules, against
the sign-off figures of the same layout (signoff_12, equal to signoff_13's).
Slack in ns; the difference is the flow's less the sign-off's.

======== ====== =========== ========= ======= ========== ========= =======
Corner   Mode   Flow setup  Sign-off  Diff.   Flow hold  Sign-off  Diff.
======== ====== =========== ========= ======= ========== ========= =======
ss       func   +0.146      +0.214    -0.068  +0.506     +0.513    -0.007
ss       shift  +21.573     +21.656   -0.083  +0.598     +0.620    -0.022
tt       func   +2.303      +2.299    +0.004  +0.241     +0.235    +0.006
tt       shift  +22.730     +22.755   -0.025  +0.284     +0.279    +0.005
ff       func   +3.067      +3.106    -0.039  +0.126     +0.116    +0.010
ff       shift  +23.181     +23.189   -0.008  +0.129     +0.144    -0.015
======== ====== =========== ========= ======= ========== ========= =======

The flow's own antenna-stage figures, which time both corners on max-rule
wires in one session, are setup +0.147 ns and hold +0.137 ns: setup within
0.07 ns of the sign-off's and on the safe side, hold 21 ps better than the
sign-off's, under the flow's hold margin of 0.10 ns. The flow no longer
reads a negative slack where the sign-off passes, so the flow_setup row
left the pending list.

4. Later commits
================

The commits after a2e6591 change no script or setting of the flow's stages
or of the sign-off configuration: they add run records, documents, the
tools' log excerpts, the layout picture and its make rule (``make images``),
the straight distance in the clock depth report, the pending list
(flow_setup removed, flow_overflow's figure; own rows, which no check of
the sign-off command reads) and ``runs/signoff.csv`` as this run wrote it.
