==============================================================================
Release 1.3 candidate: clock gating (route_30 to route_33, signoff_19 to 25)
==============================================================================

Release 1.3 was not made. The gated design was built and judged in the
working build, stage by stage, and the layout was being closed when the
session ended. This record gives what was run, what passed and what was
left. No ``make signoff`` call from a clean clone was made for release 1.3,
and no whole sign-off run of either revision was made on the gated layout.

1. What changed
===============

The RTL gates 9,405 of its 11,841 core_clk registers (79.4%) behind 114
clock gates, 112 of them new (specification, section 9.2). The read crossbar
gained four read-valid flops. The SRAM read capture registers stay on the free
clock (design review R46). Synthesis's own inference was tried first and
gated 9.7% (*Log excerpts of the clock gating trial*). ``make gate-count`` on
the synthesized netlist and the workload run gives the table below, by unit.

=============================== ===== ========= ============
Unit                            Gates Registers Enable low
=============================== ===== ========= ============
Capture writer and maximum      6     175       88.4%
Reference builder               9     529       94.8%
CORDICs                         15    732       90.4%
Divider, multiplier, maximum    6     258       97.1%
Read crossbar                   2     512       55.8%
Lanes with rounding             24    3,208     23.6%
Twiddle unit                    1     128       18.8%
Measurement and FIFO            46    3,191     97.2%
Core registers                  3     144       99.5%
Pass-through                    2     528       50.4%
=============================== ===== ========= ============

On the workload, 51.9% of all register cycles are gated. Synthesis gives
70,442 cells and 11,841 registers against 71,439 and 11,837 for release 1.2,
and 0.23% less area.

Three flow changes came from the runs below: the antenna stage turns a hold
delay cell on a path that misses setup into a buffer where fast-corner hold
has 0.6 ns to spare, moves each scan chain's last flop that is no synchronizer
first stage to the chain's end on the routed level, and sizes up a small
buffer that drives an output port over the slew limit.

2. Runs
=======

The table lists the runs in order. Partial sign-off runs used ``signoff run
--only`` with the checks named.

=========== ============================================================ ==================================
Run         What                                                         Result
=========== ============================================================ ==================================
route_30    gated RTL, floorplan to antenna stage                        flow setup -0.147 ns, 0 router
                                                                         violations, overflow 14,365
signoff_19  slack, clocks, electrical, power on route_30                 setup -0.045 ns at ss, one end
                                                                         (pt_in_data[71]); others pass
signoff_20  lock, design, bench, coverage, mutants on the gated RTL      all 5 pass
route_30    antenna stage again, hold delay cell trimmed                 flow setup +0.145 ns
signoff_21  slack, clocks, electrical, power                             all 4 pass: setup +0.237, hold
                                                                         +0.123 ns, clock slew 116 ps,
                                                                         port skew 0.227 ns, 335.28 mW
route_31    scan stitch changed at placement                             detailed route stopped with 704
                                                                         violations; not used
route_32    route_30 with the chain ends moved in the antenna stage      identical route to route_30
signoff_22  slack, clocks, electrical, power, crossings, equiv, rtl      crossings and equiv fail: the
                                                                         first version moved a repeater
                                                                         shared with a data input
signoff_23  the same and gatesim, after the fix                          equiv, crossings, slack, gatesim,
                                                                         power pass; electrical fails
                                                                         (pt_out_data[251], 0.773 ns)
route_33    antenna stage with the port driver sizing                    flow setup +0.145 ns, no slew or
                                                                         load miss, 0 router violations
signoff_24  slack, electrical on route_33                                both pass: setup +0.236, hold
                                                                         +0.123 ns
signoff_25  clocks, crossings, equiv, rtl, power on route_33             clocks, crossings, equiv, power
                                                                         pass (335.32 mW); rtl cannot
                                                                         read the RTL (section 5)
=========== ============================================================ ==================================

signoff_19's miss was a pass-through input whose port buffer hold repair had
made a 1.0 ns delay cell, while fast-corner hold kept 1.07 ns of slack. The
layout checks on route_30 then found scan chain 15 ending on
u_bridge.u_status_sync.stage1[1]: the stitch follows a synchronizer's data
back through buffers, and placement had put an inverter pair there. Changing
the stitch changed the whole placement, and route_31's detailed route
stopped with 704 violations where more nets than tracks met at the
south-west corner of u_bank6 and at the pass-through pins; two passes that
routed the violating nets again left 665 and 997. The stitch was put back,
which repeats route_30 exactly, and the chain end is moved on the routed
level. signoff_23's electrical miss is a buf_1 that slew repair put on the
last 70 um to an output port; the flow read 0.79 ns there and its repair
kept the cell. The antenna stage now sizes up such a driver on the routed
wires after its repair rounds (route_33), and signoff_24 passes slack and
electrical there.

3. Power and area
=================

Power by group at tt on the workload, from the sign-off command's table of
instance power (``make power-groups``), before (release 1.2, signoff_17) and
after (signoff_23 on route_32; signoff_21 gives the same sign-off figure).
SRAM power is an estimate.

==================== ============ ============ ============ ============
Group                Cells, 1.2   mW, 1.2      Cells, 1.3   mW, 1.3
==================== ============ ============ ============ ============
Clock network        1,629        37.29        3,011        36.57
Registers            11,837       62.05        11,841       33.35
SRAMs                15           72.36        15           72.32
Repair buffers       26,119       42.01        32,095       38.48
Combinational        58,673       26.08        57,443       19.60
Total of the table                239.78                    200.31
Sign-off figure                   374.78                    335.28
==================== ============ ============ ============ ============

Register power fell by 28.7 mW, close to the plan's figure of 40 mW. The
clock network fell by only 0.7 mW against the plan's 10 mW. It has 1,382 more
cells, the 112 new gates and the trees that the builder put below them, and
the part above the gates still runs every cycle and now also drives the
gates. Its switching and internal power were not split by tree level, so the
share of each part is not known. Repair buffers grew by 5,976 cells and fell
by 3.5 mW, and combinational power fell by 6.5 mW, as expected where gated
registers no longer load data that nothing uses. The
cell area at placement is 0.877 mm2 against 0.893 mm2 for release 1.2, so
the floorplan's area budget for a later derivative shrinks by about 2%; the
outline does not move.

4. Clocks
=========

The sign-off command's arrival at every core_clk register clock pin, func
mode, from signoff_17 (release 1.2) and signoff_23 (route_32):

======= ============================ ============================
Corner  Release 1.2, min/mean/max    Gated, min/mean/max
        (spread)                     (spread)
======= ============================ ============================
ss      5.343/5.676/5.876 (0.532)    4.495/4.744/4.960 (0.465)
tt      2.957/3.138/3.228 (0.271)    2.485/2.615/2.727 (0.242)
ff      1.944/2.067/2.121 (0.177)    1.641/1.728/1.805 (0.164)
======= ============================ ============================

The latest sink is 0.9 ns earlier at ss, and the spread is within the plan's
0.6, 0.35 and 0.25 ns. Every gate stands beside its registers, with the
builder's tree below it. ``make gate-slack`` on route_30 gives the worst
enable setup slack at ss as +1.847 ns (the multiplier's step gate, whose
enable is four gates deep), above the plan's 1.5 ns for register enables.

5. Not run or left open
=======================

* route_33 is the last gated layout. Slack and electrical pass on it
  (signoff_24), and clocks, crossings, equivalence and power pass
  (signoff_25).
* The sign-off rtl check fails on the gated RTL (signoff_25): its reader
  keeps the CORDICs' stage_value and stage_tag arrays, which are now written
  under one gated clock per stage, as memories with several write clocks,
  and stops with "these cells are in no Liberty file and no [[macro]]:
  $mem_v2". A Yosys mem2reg attribute on the arrays did not change that. The
  fix is a register of its own for each stage in the RTL, which renames those
  registers and needs a new synthesis and layout; it was not made. The row
  rtl_cordic_arrays in signoff/pending holds it.
* No whole sign-off run with ``--record`` was made on the gated layout, so
  DRC, LVS, antennas, IR drop, the lock and the remaining checks of both
  revisions were not run on it. runs/signoff.csv still holds release 1.2's
  figures.
* The ECO revision was laid out on route_30 and route_32 (``make eco-synth
  eco-layout eco-finish``, exit 0), but neither layout had its sign-off run.
* ``make layout-checks`` was not run to its end on route_33. Its scan shift
  check was run there alone and passes: 11,841 scan flops on 16 chains,
  chain 15 ending on u_bridge.u_status_sync.stage2[1], all 114 gates opened
  by scan_en, every chain flushed. On route_30 the same check had failed the
  chain end, which led to the fix above. ``make gate-count`` passes against
  the table in tests/cases.
* The transform unit bench (``make unit``) stops on an assertion of the SRAM
  wrapper that fires at 5 ns, before reset, on unknown inputs. It does so on
  release 1.2's RTL as well, and stands as a listed miss.
* Mutants 2, 23 and 98 survive (``tests/bench/README.rst``, section 7.4);
  mutant 23 is a clock gate that never closes and fails ``make gate-count``.
