=====================================================================
Release 1.5: discard after a core reset, test-mode assertions, views
=====================================================================

Release 1.5 is commit 226e7bc. One ``make signoff`` call from a clean clone,
the checkout not moved, built both revisions from the RTL and ran both whole
sign-off runs with ``--record``: signoff_41, the base revision, and
signoff_42, the ECO revision (section 5). Its RTL change moved the placement,
and the first layout on it did not route (section 3); the first release run
failed the electrical check on two loads of one detoured net (section 4).

1. What changed
===============

RTL (commit 5da48b1, the new RTL freeze):

- Capture writer. The rest of a pulse that a core reset alone cut is
  discarded up to its tlast and counted, whatever ENABLE does after the
  release. Before, four cycles of the synchronized ENABLE at 0 with no pulse
  in progress disarmed the discard, and software must clear ENABLE to write
  the setup again after a core reset, so the rest of a pulse that the source
  had paused in mid-pulse came in as a pulse of its own. The pulse-in-progress
  flag is now reset only by a new synchronizer of ``core_rst_n | apb_rst_n``
  (``u_port_reset_sync``), so it holds through a core reset alone, in which
  s_axis_tready is 0. A core reset that met no pulse, and a reset of both
  domains, discard nothing. Samples being discarded leave the writer idle,
  so STATUS.DRAINED does not wait for them.
- Assertions. ``response_at_clock_edge``, ``access_at_clock_edge`` and
  ``table_port_at_clock_edge`` allow a change between clock edges in test
  mode while the bridge half that drives the lines is in reset, since the
  reset pins then clear it directly. They still catch such a change in func.

Testbench (within the sign-off command's twelve runs): new parts at the end
of core_reset (four cut pulses), apb_reset (an APB reset between core_clk
edges in test mode) and reset_sweep (a core reset 10 ns after a STATUS read
in test mode while a record's event crosses), and the workload figure over
records 5 to 11 only. Flow: extraction through ``EXTRACT_ARGS`` of the make
include, the hand-off LEF's obstructions set by layer and checked, the
four-state run of both revisions in ``make signoff``, and a partial
blockage over the two mouths of the centre column (section 3). The locked
planned size is now 90,000 cells.

2. Tests of the mends
=====================

Each new part fails on release 1.4's RTL and passes on this one, at LANES 4
and at LANES 2 (``BENCH_LANES=2``, a copy of the RTL whose default lane count
is 2):

============ ==================================================================== ==========
Run          Release 1.4's RTL                                                    This RTL
============ ==================================================================== ==========
core_reset   ``register 0x034 reads 0x00000000, expected 0x00000001``             pass
             (DISCARD_COUNT after the paused source's rest)
apb_reset    ``Assertion failed in pcv_tb.dut.u_core_regs.access_at_clock_edge``  pass
reset_sweep  ``Assertion failed in pcv_tb.dut.u_apb.response_at_clock_edge``      pass
============ ==================================================================== ==========

A copy of the RTL whose bridge reset synchronizers pass the pin reset in
func as well stops core_reset and reset_sweep at ``response_at_clock_edge``,
so the assertions still catch a change between edges in func. The four-state
run (``bench-xcheck``) now expects the pulse after a core reset that met no
pulse to be taken, and passes on the RTL of both revisions. The unit bench
of the capture writer models the new rule and fails on the previous writer
(``BENCH FAIL``, 6,064 errors).

The workload run gives 4,591 core_clk cycles per pulse at four lanes and
8,431 at two, over records 5 to 11, each of which has a later pulse behind
it. The last record follows its predecessor after about 3,264 cycles, since
no later pulse competes for the lanes, so the previous figure over records
5 to 12 (4,426) was below the steady state.

3. Layout
=========

The first layout of the new RTL (route_49) did not route. Its global route
overflowed by 18,368 tracks with the gcells beside u_bank6's south-west
corner at 147% of their capacity, against 9,624 tracks and 131% for release
1.4's layout, and the detailed router ended its call after 6 rounds with
1,992 violations, 1,957 of them within 200 um of that corner; the extraction
after it refused the shorts::

    [WARNING DRT-9910] 1992 violations are left after 6 rounds; this call does not close the route.
    [ERROR RCX-0577] 608 faults of the layout; no parasitics are kept.

The cells in the hot gcells were no denser than in release 1.4's layout
(0.48 against 0.54 of the area between u_refspec2's north-east corner and
u_bank6's south-west corner). The routes between the centre column and the
south row pass the two mouths at u_refspec2's corners, and the placer's own
routing estimate stopped improving at 1.35 of its target, where on release
1.4's netlist it reached 1.19. Trials judged at placement:

====================================== ============= ========== ==================================
Trial                                  Overflow      Tightest   Result
====================================== ============= ========== ==================================
none (route_49's placement)            12,002        141%       route_49 failed
channel across the column at 30%       18,423        135%       overflow moved to lane rows, strip
channel across the column at 20%       17,688        135%       as above
placer inflation cap 5 (default 3)     12,002        141%       no change
placer routability target 0.9          26,667        n/a        wire length +15%
both south mouths at 20%               15,157        132%       route_50 closed
all four mouths at 20%                 19,347        127%       strip and north channel worse
release 1.4's netlist, same flow       9,522         128%       for comparison
====================================== ============= ========== ==================================

With the two south mouths at 20% the estimate fell to 1.20, the tightest
gcells moved to u_bank4's north-west corner (133% at the route stage), and
route_50 closed in 398 s of detailed routing. Its route stage left one bank
write path from lane 0 to u_bank5's din0[21] at -0.212 ns, over 1.3 ns of
wire and buffers between the lane and the bank, which the antenna stage's
repair closed (+0.149 ns, hold +0.136 ns, no antenna). The route stage's own
setup is therefore open against release 1.4's target of at least 0
(``flow_setup`` in ``signoff/pending``).

4. The first release run
========================

The first ``make signoff`` call, on commit 296729a from a clean clone,
rebuilt route_50 byte for byte and stopped in its base sign-off run
(signoff_39) on the electrical check, with 25 checks passed before it was
ended (mutants with the same two survivors as release 1.4, LVS clean)::

    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew34170/A 0.7593 ns (at most 0.75), antload175/A 0.7589 ns (at most 0.75)

Both pins load net36908, which its clkbuf_16 reaches over 1,682 um of wire
for a span of 187 um, round the crowded north mouth of the centre column.
The flow read 0.658 ns there with the same extraction rules, 0.1 ns below
the sign-off figure, so neither its slew misses nor its 0.04 ns guard band
started the antenna stage's round that routes such nets again from
scratch. The stage now runs that round while any net is longer than four
times its span plus 300 um (commit 226e7bc). On the same routed database
(route_51) it routed net36908 and net36938 again, left no detour, and the
sign-off slack and electrical checks passed (signoff_40: setup +0.221 ns,
hold +0.086 ns).

5. Release run
==============

The run on commit 226e7bc rebuilt route_51 byte for byte as route_52 (route
stage setup -0.212 ns, hold +0.131 ns, 15,930 tracks of overflow, no router
violation; antenna stage +0.137 ns, hold +0.136 ns, one extra round for
net36908 and net36938) and gave:

======================================= ================== ================== ====
Figure                                  Release 1.4        Release 1.5        Met
======================================= ================== ================== ====
Base sign-off                           28 passed, OPEN    27 passed, OPEN    yes
Setup, hold at sign-off                 +0.262, +0.114 ns  +0.221, +0.086 ns  yes
Sign-off setup and hold, +0.10 ns       yes                hold +0.086 ns     no
Synthesized cells                       70,427             69,990             yes
Cell area, at most 0.939 mm2            0.953 mm2          0.954 mm2          no
Hold cells, at most 2,305               1,557              1,457              yes
core_clk spread at ss, at most 0.6 ns   0.607 ns           0.591 ns           yes
core_clk spread at tt, at most 0.35 ns  0.324 ns           0.315 ns           yes
core_clk spread at ff, at most 0.25 ns  0.204 ns           0.198 ns           yes
Clock network at tt, at most 35.15 mW   34.97 mW           38.89 mW           no
Route stage setup at ss, at least 0     +0.137 ns          -0.212 ns          no
Flow hold at ff, at most 15 ps above    21 ps              50 ps              no
sign-off
Power, typical workload                 332 mW             338 mW             n/a
SRAM capture lag at ss (R53), worst     0.25 ns            0.125 ns           n/a
Workload cycles per pulse, four lanes   4,426 (to 12)      4,591 (to 11)      yes
ECO revision                            202 cells, 29      215 cells, 28      yes
                                        passed             passed
======================================= ================== ================== ====

Release 1.4 passed 28 checks with its clone beside the locked limits; the
clone of this run had none beside it, so the lock check did not apply. The
mutant check kept release 1.4's two survivors (2 and 98, 29 of 30 and 19 of
20 killed). ``make layout-checks`` passed: floorplan and layers, 16 scan
chains flushed, the butterfly bound of 8 edges at the bank pins of the
laid-out netlist (344,064 in-place writes), and the laid-out netlist proved
equivalent to the RTL. The four-state run passed on the RTL of both
revisions. The whole call took 2 h 29 min and ended with exit 0.

The ECO revision was built again on this base: the patch finder proved its
160 gates in the four lanes (1,104 edits), and the ECO layout added 219
cells by the flow's count (215 by the sign-off command's), moved none, and
left the flow's setup at +0.134 ns and hold at +0.107 ns. Its sign-off run
signoff_42 gave SIGNOFF OPEN with 28 checks passed and only the base's die
area goal open (setup +0.221 ns, hold +0.087 ns, the six frozen items
unchanged), and ``make eco-scan`` and ``make eco-equiv`` passed.

After the call, in the same clone: ``make hold-classes`` (1,457 hold
cells, 808 of them between two gates' trees), ``make power-groups`` (clock
network 3,156 cells, 38.89 mW), ``make repair-count`` (3,042 clock tree
cells against 2,871), ``make gate-count`` (114 gates, 9,405 of 11,840
registers, 51.9% of register cycles gated, the table of tests/cases
matched), ``make gate-slack`` (worst enable +1.249 ns at
``u_measure.u_reduce.u_result_gate``), ``make views-driver-check`` (the fast
model the same without input drivers) and ``make images``. The clock
network's growth by 171 cells and 3.9 mW came with the new placement; its
cause is not analysed further.

6. Misses and weaknesses
========================

The misses stand in ``signoff/pending``: the die area and the starting
utilization (as in every release), the cell area, the clock network's
power, the route stage's setup, the flow's hold reading 50 ps above
sign-off's, and the two surviving mutants. Sign-off hold (+0.086 ns at ff) is met but below release 1.4's own
+0.10 ns.

Weaknesses, found on the way: the layout is sensitive to small netlist
changes (two flops and a few gates moved the placement enough that the route
failed), and the mouths blockage was judged on this netlist only; a net that
still takes a detour after the antenna stage's two extra rounds is not
reported as a miss; no test writes the setup while discarded samples stream
in, where the writer's idle term leaves out the beat, write and end stages of
discarded samples; the discard rule rests on the reset pins' OR reaching the
capture writer through its own synchronizer, so a core reset that overlaps
an APB reset in any way counts as a reset of both domains.

