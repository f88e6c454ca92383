=====================================================================
signoff_08 and signoff_09: make signoff in one call on commit 4027d26
=====================================================================

1. What was run
===============

Commit 4027d26 adds the columns arrangement as a trial and its records to
release 1.0 (commit 21741f2); its default build is release 1.0's. It was
cloned into an empty folder that lies beside the locked limits, with an empty
build folder under ``/var/cache``, and ``make signoff`` ran once there with
``THREADS=8``, from 22:21 to 00:03 (1 h 42 min, exit 0). The checkout did not
move during the run and was still clean at its end: the two ``--record``
writes left ``runs/signoff.csv`` byte for byte as committed. The one call
built both revisions from RTL to GDS, the hand-off views, the base
revision's whole sign-off run (signoff_08), ``make layout-checks``, the ECO
revision's synthesis, layout and GDS, its whole sign-off run (signoff_09),
``make eco-scan`` and ``make eco-equiv``.

2. Same layout as release 1.0
=============================

The floorplan, placed, routed and laid-out DEF files of the clone are byte
for byte those of the working build of release 1.0's scripts, and the GDS is
equal to it by KLayout's layout comparison (the files differ only in their
time stamps). Every figure of the base revision that ``runs/signoff.csv``
records (16) and every one of the ECO revision (17) is equal to the run's,
power excepted by its last digit (381.63 recorded, 381.6296 read).

3. Results
==========

signoff_08, the base revision::

    SIGNOFF OPEN pcv_top-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

signoff_09, the ECO revision::

    SIGNOFF OPEN pcv_top-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Both runs pass the lock check (3 of 3 items), which compares the project with
the locked limits and testbench beside the clone. The only open item of
either is the die area goal (6.596 mm2 against 5.65 mm2).

=============================== ============ ============
Figure                          signoff_08   signoff_09
=============================== ============ ============
Setup slack (ns)                +0.056       +0.052
Hold slack (ns)                 +0.107       +0.107
Clock slew (ps)                 128          128
Port skew (ns)                  0.366        0.367
core_clk latency, ss (ns)       7.14         n/a
IR drop                         0.12%        0.12%
Power (mW)                      381.5        381.6
Router violations, DRC          0, 0         0, 0
ECO cells                       n/a          200
DRC run time (s)                1,844        1,701
=============================== ============ ============

``make layout-checks`` on the base layout: floorplan check 0 failures
(starting utilization open, pending); scan shift SCAN SHIFT PASS, 16 chains
of 16; butterfly bound 8 edges at the bank pins of the laid-out netlist,
344,064 in-place writes, BENCH PASS; laid-out netlist against the RTL
EQUIVALENT (exit 0). The own clock report gives core_clk a network latency
of 6.192 to 7.470 ns at ss (skew 1.278 ns across all sinks, SRAM clock pins
included) and apb_clk 2.932 to 3.366 ns. ``make eco-scan``: SCAN SHIFT PASS;
``make eco-equiv``: the routed ECO netlist against the patched RTL,
EQUIVALENT (exit 0).

4. The flow's timing by corner against signoff_08
=================================================

``make corner-timing`` ran on the same layout in the working build, each
corner and mode in a session of its own with the corner's own library and
extraction rules (max, nom and min calibre rules), two threads each, and
compared its worst slacks with the figures of signoff_08. Slack in ns; the
difference is the flow's less the sign-off's.

======== ====== =========== ========= ======= ========== ========= =======
Corner   Mode   Flow setup  Sign-off  Diff.   Flow hold  Sign-off  Diff.
======== ====== =========== ========= ======= ========== ========= =======
ss       func   -0.114      +0.056    -0.170  +0.446     +0.433    +0.013
ss       shift  +21.903     +21.912   -0.009  +0.446     +0.433    +0.013
tt       func   +2.129      +2.197    -0.068  +0.221     +0.216    +0.005
tt       shift  +22.871     +22.884   -0.013  +0.221     +0.216    +0.005
ff       func   +2.954      +3.008    -0.054  +0.126     +0.107    +0.019
ff       shift  +23.218     +23.238   -0.020  +0.141     +0.139    +0.002
======== ====== =========== ========= ======= ========== ========= =======

The flow's route and antenna stages time both corners with the max rules in
one session and read -0.114 ns of setup at ss; the corner's own session reads
the same, so the mix of corners is not what separates the flow from the
sign-off there. On the worst path, from u_transform.g_lane[0].u_lane.step_s4
to u_round.out_max[7], the sign-off command's clock arrives at the launching
register 0.256 ns later (7.562 against 7.306 ns) and at the capturing
register 0.213 ns later (6.777 against 6.564 ns after its edge), and its data
path is 0.207 ns faster (8.059 against 8.266 ns): its own extraction of the
clock and data nets differs from the flow's there. Every other corner and
mode agrees within 0.07 ns, and the flow's hold at ff with the min rules is
19 ps more optimistic than the sign-off's. The flow_setup row stays pending
with this cause.

The comparison was seen to fail on a bad input: with a missing sign-off
report, with a report without the slack figures, and with a figure line that
it cannot read, it prints FAIL and exits 1.
