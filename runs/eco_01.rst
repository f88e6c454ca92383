=================================
eco_01: half-to-even rounding ECO
=================================

The ECO revision rounds the butterfly output half to even. It was applied by
``flow/eco.tcl`` to the routed and antenna-repaired base layout of the base
revision, with the edit list that ``eco/find_patch.py`` derived from the base
netlist and checked against the synthesized ECO revision. LANES = 2.

1. Changes
==========

Each lane gains four sticky flops (``x0_low_s4[1:0]``, ``x1_low_s4[1:0]``)
in stage 4, each the OR of bits 13 to 0 of a post-adder component. A value
and its negation have the same lowest set bit, so every flop takes the OR of
the product register's low bits, and the x0 flops are cleared in a forward
butterfly. The OR trees stand beside the product registers and drive the
long wire to the flops.

In the rounding stage, every copy of the half-up increment point that
synthesis left (bit 0 of the sum, found by simulation of the base netlist)
passes through one gate that keeps it only where the quotient is odd or a
bit below the half bit is set. The sticky term comes from the new flops and
bits 14 to 16 in two levels, so only that one gate lies on the stage's path.
Both lanes were proved equal to the synthesized ECO revision, stage by stage,
before the layout was touched.

The table lists the cells added in both lanes.

=========================== ======= ==========================================
Cell                        Count   Use
=========================== ======= ==========================================
sky130_fd_sc_hd__sdfxtp_1   8       sticky flops
or4_1, or2_1                20      OR of the product's low bits
and2b_1                     4       x0 sticky cleared in forward butterflies
buf_4                       4       step bits for the new gates
a211o_1, a221o_1            16      sticky term below the half bit
mux4_2                      1       quotient bit 0 where the stage has none
o21a_2, o21bai_2            8       increment point, direct and inverted
Total                       61
=========================== ======= ==========================================

Each new flop takes the clock leaf and scan enable of the nearest stage-4
register of its own component and enters that register's chain just ahead
of it (at most 22.5 um away). Every base cell was locked while the new cells
were legalized, so no base cell moved.

2. Results
==========

The ECO ran on the base layout of route_09 with its antenna repeaters, the
layout of the sign-off run signoff_03. Setup is at the slow corner and hold
at the fast corner, on extracted wires, before and after the ECO
(``build/eco/layout/eco_cells.rpt``).

=================================== ============ ============
Figure                              Base         ECO
=================================== ============ ============
Cells added                         n/a          61
Cells moved                         n/a          3
Cells resized                       n/a          18
Nets touched                        n/a          240
Setup WNS (ns)                      +0.006       -0.012
Setup TNS (ns)                      0            -0.02
Hold WNS (ns)                       +0.113       +0.113
Router violations                   0            0
=================================== ============ ============

The three moved cells belong to lane 0's rounding stage, shifted by the
legalization of the new gates beside them; the frozen check allows the
rounding stages to move and lists the new flops as new clock-tree sinks.

3. Sign-off run eco_signoff_01
==============================

The whole sign-off run of the variant eco on this layout::

    SIGNOFF FAIL pcv_top-eco (not signed off): 28 passed; failed: clocks,
    electrical, record; not applicable: rebuilt, levels, faults

Timing is met in both modes at every corner (slack, 45 of 45 items: setup
+0.065 ns, hold +0.111 ns), DRC and LVS are clean, mutants and gatesim pass
on the patched RTL and netlist, and
frozen (7 of 7: ports, pins, pin order, outline, clock tree and placement,
with the rounding stages and the new flops excepted), eco_cells (64, the 61
added and 3 moved cells, against 400), antenna, crossings, equiv, rtl, LVS, routing, IR drop and the bench on
the patched RTL pass. The failures are those of the base revision, with more
slew misses (187 pins at the slow corner against 160), the ECO's own on the
long wires that its small OR gates drive::

    fail slew/func/ss_100C_1v60: 187 pins over; worst antenna_repeater39942/A
         3.091 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 28 pins over; worst rebuffer7699/Y
         675.1 fF (at most 360.7)
    fail port_skew/func/ss_100C_1v60/core_clk: 0.55369 ns (at most 0.5),
         u_passthru.stage1_valid$_DFF_PP0_/CLK
    fail slew/func/tt_025C_1v80: 295.71 ps (at most 150),
         u_capture.wr_data[14]$_DFF_P_/CLK; 23 of 9627 pins over

4. Open
=======

The slew misses on the new sticky logic (``or4_1`` and ``and2b_1`` drive the
long wires from the product registers to the new flops) and the small setup
miss through ``u_round.out_max`` remain as far as the run above shows them.
Stronger drivers there (``or4_4``, ``and2b_4`` and a buffer on
``forward_s3``) passed the stage proofs but were not laid out. The scan
shift simulation and the equivalence proof of the routed ECO netlist against
the patched RTL (``make eco-scan``, ``make eco-equiv``) were not run on this
layout; the sign-off run's rtl and equiv checks cover the netlist.

The record check failed because the run was made without ``--record``, so
runs/signoff.csv has no row for the variant eco; the next whole run of the
variant writes it.
