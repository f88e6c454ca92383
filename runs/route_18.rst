==========================================================
route_18 to route_21: the four-lane layout at 6.6 mm2
==========================================================

These runs take the chosen floorplan (arrangement B at 6.6 mm2, place_44,
which equals place_40) through the clock tree, the route stage and the
antenna stage on eight threads, and work the misses of the first sign-off
checks down by class. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95 in
the flow's own timing, which extracts with the kit's max calibre rules from
route_19 on.

1. Clock tree (cts_09)
======================

The tree aims at 0.22 ns at the sinks with leaves of at most 60 um, against
the 150 ps limit at the typical corner that signoff_03 missed with 296 ps at
23 pins. The tree report gives core_clk a latency of 6.53 to 6.68 ns, a
skew of 152 ps and a largest slew at a register of 166 ps, and apb_clk 3.02
to 3.05 ns, 33 ps and 120 ps (tools/logs/clock_trees.rst, section 2).

Setup after the tree and its repair is -0.78 ns and hold +0.096 ns; the
route stage's repair takes the setup back.

2. Route and antenna stages
===========================

The table gives the flow's figures after each stage and change.

======== ================================================ ========= ======== ========== ========
Run      Change                                           Setup     Hold     Repeaters  Router
                                                          (ns)      (ns)                viol.
======== ================================================ ========= ======== ========== ========
route_18 route stage, repair on extracted wires with      -0.146    +0.122   n/a        0
         0.15 ns of setup and 10% of slew and load kept
route_19 antenna stage, repair on global routes after     -0.352    +0.122   40         0
         the repeaters
route_20 antenna stage, two rounds of repair on           -0.112    +0.122   40         0
         extracted wires after routing the repeaters
route_21 as route_20, slew repair with the test ports     -0.114    +0.122   41         0
         free, and a second pass for one net left over
         the antenna rule
======== ================================================ ========= ======== ========== ========

The route stage's global route overflows by 21,111 tracks with the layer
adjustments, and the detailed router ends with no violation.

3. Sign-off checks between the runs
===================================

Runs of the sign-off command with ``--only`` judged each step. The table
gives their verdicts.

=============== ======== ==================================================================
Run             Layout   Result
=============== ======== ==================================================================
signoff_quick1  route_20 slack PASS (setup +0.060 ns, hold +0.107 ns); clocks PASS but for
                         the pending rows of clock slew and port skew, under which nothing
                         failed any more; electrical FAIL, 955 slew misses at ss
signoff_quick2  route_20 antenna FAIL, net44033 at load_slew48533/A, ratio 2998.34
                         against 2952.08 on met4
signoff_quick3  route_21 electrical PASS (19 of 19), antenna PASS
=============== ======== ==================================================================

Of the 955 slew misses of signoff_quick1, 806 were scan enable pins (SCE,
worst 1.265 ns against 0.75 at ss) and most others rebuffer nets behind
the test ports. Case analysis holds scan_en and scan_mode constant in both
modes, so the flow's timer gave those nets no slew and its report showed
none, while the sign-off check reads them. The slew repair of the antenna
stage now lifts the case analysis on both ports while it runs
(``flow/repair.tcl``). The repair rounds had left one net over the antenna
rule, so the stage checks its output again and gives such a net a repeater
in a second pass without repair.

The misses of signoff_03 did not come back: no clock pin is over 150 ps and
no port register is over the port skew limit, with leaves of 60 um and the
pass-through registers in columns beside their pins. No SRAM data pin is
over its load, since every capture register stands in a strip of whole rows
at its pin.

4. Open
=======

The flow's own timing still reads setup -0.114 ns on the rounding stage's
block maximum (``u_transform.g_lane[0].u_lane.u_round.out_max``), while the
sign-off slack check passes. The flow extracts one corner with the max
rules for both libraries, so its fast-corner hold figure rests on max
wires too.

5. Whole sign-off run signoff_04
================================

The whole sign-off run on route_21, in both modes at ss, tt and ff, was
recorded in ``runs/signoff.csv``. Its verdict line:

    SIGNOFF OPEN pcv_top-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the goal ``die_area_um2`` (6.596 mm2 against 5.65),
which stands in the pending list. The table gives its main figures.

================================== ======================================
Figure                             signoff_04
================================== ======================================
Setup slack, worst (func, ss)      +0.056 ns
Hold slack, worst (func, ff)       +0.107 ns
Clock slew, worst                  128 ps
Port skew, worst                   0.366 ns
Clock latency core_clk (ss)        7.14 ns, skew 0.597 ns
Slew, capacitance, fanout          met at every corner
Router and DRC violations          0 and 0
IR drop, worst rail                0.12% (2.2 mV)
Power (typical, workload)          381 mW, 207 mW of it in the SRAMs
Synthesized cells, placed cells    71,424 and 100,181
Cell area                          0.981 mm2
================================== ======================================

The SRAM figures rest on typical-only models and are estimates.
