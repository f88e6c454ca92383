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

Setup is at the slow corner and hold at the fast corner, on extracted
parasitics, before and after the ECO.

=================================== ============ ============
Figure                              Base         ECO
=================================== ============ ============
Cells added                         n/a          61
Cells moved or resized              n/a          0
Nets rerouted by the ECO            n/a          180
Setup WNS (ns)                      -1.487       -1.487
Setup TNS (ns)                      -6.24        -14.43
Setup endpoints below 0, sign-off   not run      54
Hold WNS (ns)                       +0.124       +0.124
Router violations                   0            0
Antenna diodes added                n/a          0
=================================== ============ ============

The worst setup miss is the base revision's own, at the port 1 capture of
``u_bank4``. The ECO adds one gate to the paths from the step registers
through the increment point to ``u_round.out_max``, which had little slack
in the base layout, and those paths now miss by up to 0.37 ns::

    u_transform.g_lane[0].u_lane.step_s4[0]$_DFF_P_/Q          6.208
    u_transform.g_lane[0].u_lane.u_round._2145_/Y (o21ai_0)    8.049
    u_transform.g_lane[0].u_lane.u_round.eco_2_odd0/Y          8.400
    u_transform.g_lane[0].u_lane.u_round.out_max[0]/D          14.28   slack -0.366

A repair of setup limited to the rounding stages, with every other cell kept
and no cell moved, was tried on the extracted wires. The repair took itself
back, since the base revision's own misses left it worse overall. The worst
hold slack through a new cell is +0.232 ns.

3. Checks
=========

The lane testbench and the top-level testbench (12 runs) pass on the patched
RTL. The scan shift simulation traced 9,627 scan flops on 16 chains and
shifted every chain without a mismatch, on a trial of the same ECO script on
an earlier base layout.

The whole sign-off run of the variant eco passed design, size, bench,
coverage, gatesim, frozen (8 clock tree changes, the new flops), placement,
grid, macros, routing, lvs, parasitics, corners, power, ir, sdc, constrained
and exceptions. eco_cells is 61 against the limit of 400. The rtl and equiv
checks prove every register of the ECO netlist, the new flops and the
rounding stages included, but two. Those two, and the other failures below,
stand the same in the base layout::

    FAIL  structure  fail drivers: ... not listed under [[allow]] what = "drivers": scan_out[0]
    FAIL  equiv      fail registers: 2 of 9627 registers' next states differ from the
                     synthesised netlist: u_refgen.u_vector.stage_value[0][50], [51]
    FAIL  rtl        fail registers: 2 of 9601 registers' next states differ from the RTL:
                     u_refgen.u_vector.stage_value[0][50], u_refgen.u_vector.stage_value[0][51]
    FAIL  crossings  fail unlisted/func: 100 crossings with no [[crossing]] entry
    FAIL  antenna    fail nets: 19 nets break an antenna rule: net10511 on met4 ...
    FAIL  slack      fail setup/func/ss_100C_1v60: -1.4739 ns ... u_bank4.p1_rdata[21]
                     fail recovery/func/ss_100C_1v60: -0.37363 ns ... u_transform.u_seq.spec_rd_en[0]
    FAIL  clocks     fail port_skew/func/ss_100C_1v60/core_clk: 0.64766 ns ... u_passthru.stage1_valid
    FAIL  electrical fail slew/func/ss_100C_1v60: 777 pins over; worst
                     u_transform.g_lane[1].u_lane.x1_low_s4[1]$_DFF_P_/D 1.544 ns (at most 0.75)

The two registers take their data from an internal net named ``scan_out[0]``
in the base layout, which the netlist read from the DEF joins to the port of
that name. The 19 antenna nets have the same wires in both layouts.

4. Open
=======

The electrical failure is partly the ECO's own: 21 of the slew misses at the
slow corner lie on the new sticky logic, where ``or4_1`` and ``and2b_1``
drive the long wires from the product registers to the new flops, and the
x0 gate loads ``forward_s3`` with a long wire. Stronger drivers there
(``or4_4``, ``and2b_4``, and a buffer on ``forward_s3``) passed the stage
proofs but were not laid out. The setup misses through ``u_round.out_max``
also remain. A patch point nearer the registers, or sizing of the buffers
between the stage's cells, which belong to no module, may recover them. The
drc, mutants, faults and record checks had not ended when this record was
written, and the routed ECO netlist was not proved against the patched RTL
with the project's own equivalence flow.
