===============================================
Release 1.0: make signoff from a clean checkout
===============================================

1. What was run
===============

The repository was cloned into an empty folder under ``/var/cache`` with no
build folder, and run there with ``THREADS=8``:

* ``make finish views`` at commit e447632 built the base revision from RTL
  to GDS and the hand-off views (15:11 to 15:26).
* The clone then moved to commit 96d2def, which changes only
  ``flow/eco.tcl``, and ``make signoff`` started at 15:26. Every base stage
  was up to date by its content stamp, so none ran again. The recipe ran the
  base revision's whole sign-off run with ``--record`` (signoff_06), ``make
  layout-checks``, the ECO revision's synthesis, layout and GDS, its whole
  sign-off run with ``--record`` (signoff_07), ``make eco-scan`` and ``make
  eco-equiv``.
* During the base revision's sign-off run the clone moved to commit 5f590d6,
  which changes documents, run records and the ECO revision's rows in
  ``signoff/pending`` (both removed, since their checks now pass), before the
  ECO stages and signoff_07 read them.

The split into two make calls and the move during the run are as written
above; no file that a stage or check read before the move changed with it.

2. Base revision
================

signoff_06, recorded in ``runs/signoff.csv``::

    SIGNOFF OPEN pcv_top-base (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure of the run equals that of signoff_04 in the working build,
setup +0.056 ns, hold +0.107 ns, clock slew 128 ps, port skew 0.366 ns, IR
drop 0.12%, power 381 mW, 71,424 synthesized and 100,181 placed cells, DRC
0, among them; only the simulator's run time differs (28.0 s against 27.9
s). signoff_04 counted 28 passed checks: the lock check, which compares the
project with the locked limits beside the working copy, had nothing to
compare in the clone ("there is no ../shared/lock") and is not applicable
there. CI's runs compare the lock on the machine that holds it.

``make layout-checks`` on the release layout:

===================== =========================================================
Script                Result
===================== =========================================================
floorplan check       0 failures, starting utilization open (pending)
scan shift            SCAN SHIFT PASS, 16 chains of 16
butterfly bound       8 edges at the bank pins of the laid-out netlist, 344,064
                      in-place writes, BENCH PASS
equivalence           laid-out netlist against the RTL, EQUIVALENT (exit 0)
===================== =========================================================

3. ECO revision
===============

The release run's ECO stages gave the figures of ``runs/eco_04.rst``
exactly: ``find_patch.py`` 160 cells and 1,104 edits, proved in every lane;
202 cells added, 0 moved; flow setup -0.120 ns against the base's -0.114 ns.

Its whole sign-off run, signoff_07, recorded in ``runs/signoff.csv``::

    SIGNOFF OPEN pcv_top-eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

Setup +0.052 ns and hold +0.107 ns at the worst corners, eco_cells 200 (200
added, 0 moved, resized or removed), frozen 6 of 6, electrical 19 of 19, DRC
0, LVS and antennas clean, IR drop 0.12%, power 382 mW, clock slew 128 ps,
port skew 0.367 ns. Only the die area goal is open, as for the base.

``make eco-scan`` on the release's ECO layout: SCAN SHIFT PASS, every chain
flushed. ``make eco-equiv``: the routed ECO netlist against the patched RTL,
EQUIVALENT (exit 0). ``make signoff`` ended with exit 0 at 18:12, 2 hours 46
minutes after it started.

4. Comparison with the README
=============================

The README's figures are those of this run, for both revisions. Before it,
the README gave the base figures of signoff_04, which this run repeats, and
the ECO figures of signoff_05 (the earlier form); it was corrected to the
ECO figures above.
