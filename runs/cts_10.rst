==========================================================
cts_10 to cts_23 and route_24 to route_27: the clock trees
==========================================================

Release 1.0 gives core_clk a network latency of 6.19 to 7.47 ns at ss in the
own clock report (runs/signoff_08.rst), three quarters of the 9.43 ns period,
and the tree report of its clock tree stage (cts_09) 6.53 to 6.68 ns. These
runs find the cause, change the tree builder's settings and the stage's
script where a report line calls for it, and take the result through the
route and antenna stages and the sign-off command's timing checks. The
outline, the floorplan, the RTL and the constraints are release 1.0's.

The trials use ``make clock-trial CLOCK_TRIAL=NAME CLOCK_TREE_ARGS="..."``
(``scripts/clock_trial.tcl``): the clock tree stage's tree on the placed
level with the trial's options added (each trial's options and the tree
builder's log lines are in ``tools/logs/clock_trees.rst``, section 3), the tree builder's own latency and
skew lines, setup and hold on placement estimates before any repair, and
``scripts/clock_depth.tcl``, which walks each tree from its port and gives
the cells between the port and each sink, the way along the tree and the
deepest and least padded paths cell by cell. ``make clock-depth`` gives the
same for the flow's clock tree stage.

1. Cause
========

The depth report of release 1.0's tree (cts_10, the same tree as cts_09)::

    clock port core_clk: 11723 sinks, 1736 cells of the tree
      cells from port to sink: 19 to 24
      way along the tree, port to sink (um): median 4861, longest 6136
      straight from the port, x plus y (um): median 1586, longest 3449

Its deepest path has eleven clkbuf_8 in a row within 40 um of each other
(``clkbuf_11_2_0_core_clk`` to ``clkbuf_21_1_0_core_clk`` at x = 281 to
322 um, y = 1,247 um): padding that delays a branch to the latest one. The
tree builder's log gives the reason: it keeps back 519 ps of skew for what
legalizing and routing may add, more than the whole 0.25 ns limit that the
stage gave it, and it names about 606 ps as a limit that leaves room.

With a skew limit below its own reserve for routing, the builder balanced
every branch to the latest by padding. The second cause is the
tree's way: from the pin at the middle of the south edge the median register
lies 1.6 mm away (x plus y), but the tree reaches it over 4.9 mm, since its
upper levels stand at the centres of their sinks and zigzag across the core.

2. Trials on release 1.0's placement
====================================

Latency and skew are the tree builder's own figures at ss on placement
estimates; setup and hold are before any repair (release 1.0's tree stage
repairs them to -0.78 and +0.10 ns). Way is the median way along the tree
from the port to a sink.

======== ================================== ============= ======== ====== ======== ======= =======
Run      Change to the tree builder's       core_clk      Skew     Depth  Way      Setup   Hold
         settings                           latency (ns)  (ps)            (um)     (ns)    (ns)
======== ================================== ============= ======== ====== ======== ======= =======
cts_10   none (release 1.0)                 6.53 - 6.68   152      19-24  4,861    +0.155  -0.203
cts_11   tree built without timing          4.96 - 5.35   395      12-14  4,658    +0.178  -0.126
cts_12   buffers up to 600 um apart         5.60 - 5.83   230      16-18  4,174    +0.163  -0.180
cts_13   skew limit 0.40 ns                 3.43 - 3.72   297      8-12   3,241    +0.231  -0.019
cts_14   skew limit 0.35 ns                 3.43 - 3.72   297      8-12   3,241    +0.231  -0.019
cts_15   skew limit 0.48 ns                 3.43 - 3.72   297      8-12   3,241    +0.231  -0.019
cts_16   no skew spent on data paths        6.53 - 6.68   152      19-24  4,861    +0.155  -0.203
cts_17   no tree waits for another          6.53 - 6.68   152      19-24  4,861    +0.155  -0.203
cts_18   0.40 ns, slew aim 0.75 times       5.33 - 5.46   134      17-18  3,750    +0.196  -0.126
cts_19   0.40 ns, slew aim 0.13 ns          5.47 - 5.70   238      16-18  4,051    +0.083  -0.121
cts_20   0.40 ns, fanout limit 16           3.52 - 3.98   458      8-10   3,041    +0.219  -0.069
cts_21   0.40 ns, fanout limit 20           3.66 - 4.04   379      9-10   3,282    +0.313  -0.031
======== ================================== ============= ======== ====== ======== ======= =======

cts_14 to cts_17 built exactly the trees of cts_13 and cts_10. A limit above
the builder's reserve (cts_13 to cts_15) halves the latency, and setup and hold before repair are both better than
release 1.0's; by the timer the registers of core_clk lie 655 ps apart
against 812. Sharper edges (cts_18, cts_19) cost 2 ns of latency. cts_20 and
cts_21 set a fanout limit for the tree alone, which the run of section 3
called for.

3. Layouts
==========

Each layout is the flow from the floorplan to the antenna stage and GDS with
eight threads, and the sign-off command's ``slack``, ``clocks`` and
``electrical`` checks on it (``--only``, eight threads). Flow figures are
after the antenna stage.

======== ========================================== =========== ======== ======== ======== ====================
Run      Change                                     core_clk    Flow     Flow     Overflow Sign-off
                                                    latency,    setup    hold              (setup, hold, clocks)
                                                    tree (ns)   (ns)     (ns)
======== ========================================== =========== ======== ======== ======== ====================
route_24 skew limit 0.40 ns (signoff_10)            3.43 - 3.72 +0.205   +0.128   26,717   +0.295, +0.115,
                                                                                           clock slew 193 ps
route_25 as route_24, fanout limit 20 for the       3.66 - 4.04 +0.139   +0.126   20,671   did not run
         tree (signoff_11)
route_26 as route_25, probe and low-power cells     3.70 - 4.10 stopped  stopped  25,559   n/a
         left out of repair (place_66)
route_27 0.40 ns, probe and low-power cells         4.77 - 5.11 +0.147   +0.137   26,637   +0.214, +0.116,
         out, tree cells pulled into the pass-                                             all clocks items
         through strips (signoff_12)                                                       pass
======== ========================================== =========== ======== ======== ======== ====================

Every layout routed with no router violation.

route_24 passed slack and electrical, and failed clock slew: 34 register
clock pins of the west pass-through strip had 163 to 193 ps at tt against
150 ps (``u_passthru.stage1_data[163]``, 193 ps). The strip's registers are
behind the clock gate ``u_passthru.u_stage1_gate``, whose tree had one
clkbuf_16 drive 23 leaf buffers along the strip's north and east edges
(0.195 ns at tt, against 0.088 to 0.110 ns at the leaves of release 1.0,
where four buffers shared them); its leaves stood 60 to 100 um from their
registers, since the tree builder leaves its cells outside the placement
regions. No other tree net drove more than 17 cells.

route_25 gave that net a level of its own with a fanout limit of 20, but the
route stage's repair had taken two ``sky130_fd_sc_hd__probe_p_8`` as buffers.
Their output pin lies on met3 to met5; the sign-off command's extraction
could not order the wires of one of their nets (net18469) and wrote it
without connections, and every timing check stopped on the SPEF (signoff_11,
ERROR). Synthesis already leaves the probe and low-power cells
out; the layout's repairs now do too.

That change moved the placement (place_66: setup +0.354 ns, overflow 22,541,
against place_44's +0.577 ns and 22,388). On it, route_26 (fanout limit 20)
stopped in the route stage: after 1,874 setup and 1,093 hold buffers on
global routes, the capture strip ``u_twiddle_p1`` held 99% of its area and
detailed placement was 31 sites short of room.

route_27 drops the fanout limit and removes the cause in the strips instead:
after the tree, each cell of the tree whose loads all lie in a pass-through
strip joins that strip's region and moves to the middle of its loads, leaves
first and then the levels above (44 cells). On place_66 the builder's
reserve was 443 ps, over 0.40, and it padded again: its tree is 4.77 to
5.11 ns at 0.40 and the same at 0.60 (cts_22, cts_23, trials on place_66).
signoff_12 passed all 45 slack items, all 16 clocks items (clock slew
104 ps, port skew 0.322 ns) and all 19 electrical items.

4. Decision
===========

route_27's settings are kept (``flow/settings.tcl``: ``clock_max_skew``
0.40, ``clock_pull_regions``, ``dont_use_cells``; ``flow/cts.tcl``). Against
release 1.0, the tree report's core_clk latency falls from 6.53 - 6.68 to
4.77 - 5.11 ns at ss, the own clock report's network latency from 6.19 -
7.47 to 4.89 - 5.94 ns, the depth from 19 - 24 to 12 - 15 cells, and
sign-off setup rises from +0.056 to +0.214 ns with hold at +0.116 ns; the
sign-off command's mean arrival of core_clk at ss is 5.68 ns. The whole
sign-off runs of this layout, signoff_13 and signoff_14, are in
``runs/release_1_1.rst``.

Not done: a planned trunk. The tree still reaches a register over 3.9 mm,
2.4 times its straight distance from the pin (median 3,888 against
1,588 um), so a trunk from the south pin up the centre column with an
H-tree of taps over the four macro blocks, the builder building below the
taps, is the next cut of the latency; it was not run. The
latency still depends on the placement that the builder starts from (3.4 to
3.7 ns on place_44, 4.8 to 5.1 ns on place_66).
