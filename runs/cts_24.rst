=================================================
cts_24 to cts_35: a planned trunk for core_clk
=================================================

Release 1.1's tree reaches core_clk's sinks 4.89 to 5.94 ns after the pin at
ss (own clock report, routed), over a way 2.4 times the straight distance.
These trials build the planned trunk of the specification, section 9.1, with
``flow/clock_trunk.tcl`` on the placed level, let the tree builder build only
below the taps, and compare the result with the builder's own tree on the
same placement. The trials run ``scripts/clock_trial.tcl`` with
``CLOCK_TRUNK=1`` (``make clock-trial CLOCK_TRUNK=1``), and settings of the
trunk script through the environment (``CLOCK_TRUNK_END``,
``CLOCK_TAP_SINKS``, ``CLOCK_TAP_SPAN``).

Latency is read by ``scripts/clock_arrivals.tcl`` at every sink, SRAM clock
pins included, at ss with the slow library alone, on placement estimates.
Clock power is the clock group of the timer's power report at tt with the
clocks' own activity, on the same estimates. Setup and hold are before any
repair, with both corners loaded.

1. Trials
=========

The trials on release 1.1's placement (place_66) come first; the table gives
each trial's trunk, the arrival at ss over all 11,723 sinks of core_clk, the
clock cells and the clock power.

======== ======================================= =================== ====== ======== ====== ======= =======
Run      Trunk                                   Arrival at ss (ns)  Spread Clock    Clock  Setup   Hold
                                                 min / median / max  (ns)   cells    (mW)   (ns)    (ns)
======== ======================================= =================== ====== ======== ====== ======= =======
cts_23   none: release 1.1's tree from the port  5.23 / 5.28 / 5.44  0.21   1,627    37.4   -0.075  -0.105
cts_24   20 taps of at most 1,000 sinks, column  4.66 / 4.93 / 6.68  2.02   1,691    n/a    -0.756  -1.563
         cells, no balance between taps
cts_25   hub only, builder below it              6.07 / 6.14 / 7.57  1.50   1,600    n/a    +0.064  -1.552
cts_26   one tap for each column                 4.92 / 5.02 / 6.53  1.61   1,580    n/a    +0.087  -1.489
cts_27   44 taps (800 sinks, 600 um), fan and    4.98 / 5.55 / 5.67  0.69   2,026    n/a    +0.026  -0.132
         branch cells, clkbuf_16 pads
cts_28   cts_27 with wires up to 1,300 um, fans  4.79 / 5.36 / 5.47  0.68   2,030    51.3   +0.013  -0.127
         of at most 16 loads, no tree balance
cts_29   168 taps (600 sinks, 400 um)            stopped             n/a    n/a      n/a    n/a     n/a
cts_30   277 taps (200 sinks, 250 um)            stopped             n/a    n/a      n/a    n/a     n/a
cts_31   176 taps (400 sinks, 400 um), gate      4.68 / 4.82 / 4.98  0.30   3,114    70.7   -0.053  -0.134
         taps on the hub, clkbuf_4 pads
======== ======================================= =================== ====== ======== ====== ======= =======

cts_29 and cts_30 padded 1,310 and 2,373 cells in front of the taps, and
legalizing them failed (322 and 660 sites short beside the taps). cts_23 is
the clock tree stage of release 1.1 read by the same reports. cts_33 is the
clock tree stage of the flow on place_67, whose setup and hold before repair
the stage does not report.

The same plan as cts_31 was built on a second placement, place_67, beside
the builder's own tree there. place_67 is release 1.2's flow with the
placer's own buffering and sizing turned off (``global_placement
-keep_resize_below_overflow 0``), which at release 1.1's first global
placement had added 19,188 cells (0.113 mm2).

======== ======================================= =================== ====== ======== ====== ======= =======
Run      Trunk                                   Arrival at ss (ns)  Spread Clock    Clock  Setup   Hold
                                                 min / median / max  (ns)   cells    (mW)   (ns)    (ns)
======== ======================================= =================== ====== ======== ====== ======= =======
cts_33   none: the builder's tree from the port  4.62 / 4.67 / 4.77  0.15   1,725    39.1   n/a     n/a
cts_32   as cts_31                               4.65 / 4.95 / 5.12  0.47   2,879    65.0   +0.089  -0.115
======== ======================================= =================== ====== ======== ====== ======= =======

The trial script also gives the way along each tree from the port to every
sink (``scripts/clock_depth.tcl``) and the hold cells that the clock tree
stage's hold repair (margin 0.10 ns) adds to the tree, on the same
estimates. cts_34 and cts_35 are the builder's own trees made by the trial
script, without the flow's move of the pass-through strips' tree cells. The
straight distance from the pin, x plus y, is 1,587 um at the median on both
placements.

======== ============ ============ ======== ========== ==========
Run      Placement    Cells, port  Way, um  Hold cells Hold area
                      to sink      median              (um2)
======== ============ ============ ======== ========== ==========
cts_34   place_66     12 - 15      3,886    195        905
cts_31   place_66     11 - 16      3,165    258        1,261
cts_35   place_67     10 - 11      4,917    84         397
cts_32   place_67     11 - 16      3,186    297        1,389
======== ============ ============ ======== ========== ==========

The trunk shortens the way by a fifth to a third, but not the number of
cells on it, and it needs more hold cells on both placements.

2. Findings
===========

The trunk is slower than planned. In cts_31 the stages reach, at ss: the
root 0.49 ns, the hub 1.55 ns, the column cells 1.83 to 1.96 ns, the fan
cells 2.12 to 2.56 ns, the branch cells 2.44 to 3.07 ns and the repeater in
front of each tap 2.78 to 3.75 ns. The plan counted 0.45 ns for 1,000 um;
the fan and hub stages, loaded with up to 16 cell inputs beside the wire,
take 0.3 to 0.6 ns each, and the way from the pin to the hub alone costs
three stages, since the pin faces u_refspec2 and the trunk climbs the gap
west of it.

The builder's trees below the taps take 0.6 to 2.0 ns, not the 1.1 ns
planned. A tap of 20 to 60 sinks got 1.2 to 1.4 ns. The taps of the two
pass-through gates need 1.6 ns below the tap (the gate and a tree of 264
registers), and every other tap is padded up to the latest. Hanging the gate
taps on the hub (cts_31) took them off the critical level, after which the
corner taps of the west and east columns (0.6 to 0.7 ns of repeated wire
from the fan cells) set the latest arrival.

Every tap is a tree of its own, with its own leaf clusters and upper levels,
so the clock cells grow with the number of taps: 1,627 for the builder's
tree, 2,030 with 44 taps and 3,114 with 176, and the clock power at tt from
37 to 71 mW. The latency moves less with the placement than the builder's
(4.98 and 5.12 ns at the latest sink on the two placements, against 5.44 and
4.77 ns), but on the second placement the builder's own tree is faster.

3. The second placement
=======================

place_67 placed 87,714 cells against 93,114, with setup +0.509 ns and a
global route overflow of 17,555 tracks against +0.354 ns and 22,541. Taken
through the flow with the builder's tree (cts_33, route_28), it ended with
95,887 cells but 0.940 mm2 of cell area, the same as release 1.1, since the
later repairs chose larger cells. Its antenna stage ended at -2.206 ns of
setup on one input path, pt_in_data[53] to its pass-through register in the
west strip, through a chain of 22 slew and wire buffers within 200 um of the
pin, which the repair could not take apart. place_67 is not taken into the
flow.

4. Decision
===========

The trunk does not reach the plan's 3.5 ns, and it beats the builder's tree
only on release 1.1's placement (by 0.46 ns at the latest sink), at 1.9 times
the clock power, with more hold cells at ff and more clock wire in the
crowded channels (*Cavaillon-PCV design review*, section 5). On place_67 the
builder's tree is 0.35 ns faster than the trunk and needs 60% of its clock
power. Release 1.2 keeps the builder's trees from the ports.
``flow/clock_trunk.tcl`` stays as a trial (``make clock-trial
CLOCK_TRUNK=1``) and is not part of the flow.

What stops the plan is the stage count at ss. A clkbuf_16 stage takes 0.25 to
0.6 ns at ss, and a trunk that reaches 170 taps from a pin at the edge needs
eight to ten of them before the first tap, where the builder's tree has 12
to 15 cells in all. A faster tree would need fewer and stronger stages than
the kit's clock buffers give, or a pin nearer the centre of the sinks, which
is the chip's choice (doc/integration.rst, section 9).

5. Not done
===========

The trunk was not routed, so its figures are placement estimates only. No
trial gave the trunk a wider routing rule. apb_clk was left to the builder in
every trial after cts_24 (cts_24's single tap at the north edge put its
three south registers on a 2 mm branch, at 4.45 ns).
