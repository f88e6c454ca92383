=====================================
eco_03: ECO layout on the routed base
=====================================

The edit list of ``eco_02`` (150 cells, one flop per lane) was laid out by
``flow/eco.tcl`` on the routed base database of four lanes. Slacks are the
flow's own, on extracted wires, setup at the slow corner and hold at the
fast one. The base layout gives -0.114 ns there.

1. First run
============

The run stopped at the disturbance limit::

    eco: 150 added, 0 removed, 0 moved, 0 resized
    eco: 944 added, 0 removed, 343 moved, 1047 resized
    Error: eco.tcl, 386 eco: cells added, removed or moved above 400

Before repair the worst path started at the new forward flop of lane 1. It
had been placed by its stage-3 source and clocked from the leaf of the
nearest step register, 307 um away, so it launched 0.80 ns after the
registers it feeds and drove 0.103 pF from a size-1 output::

    7.353 ^ u_transform.g_lane[1].u_lane.forward_s4$_DFF_P_/CLK
    1.815  9.167 ^ .../forward_s4$_DFF_P_/Q (slew 1.506)
    -2.385 slack at u_transform.g_lane[1].u_lane.u_round.out_max[6]$_DFF_P_/D

The OR trees of the product's low bits sit by the product registers, about
700 um from stage 4, and their size-1 XOR drove that wire alone (0.22 pF,
6.9 ns slew). The data muxes of bit 14 sat halfway along and hung long wires
on the product registers' own outputs, which slowed the base post-adder
(``product_s3[47]`` at 2.46 ns slew, ``x0_s4[37]`` at -1.61 ns). Timing
repair was free to change every cell of the rounding stages, and resized
1,857 of them without reaching the base figure.

2. Fixes
========

* Each new cell is placed at the weighted mean of the driver of each input
  and the loads of its output. A base cell that feeds only new cells weighs
  four times any other, since its wire can't be repaired, and a base net
  with loads of its own does not pull.
* A base net whose new loads lie more than 25 um from its driver reaches them
  through a buffer beside the driver, so the long wire belongs to the ECO.
  Scan inputs do not count as base loads.
* The new flop is placed by its loads and takes the clock leaf and chain
  position of the nearest stage-4 register.
* Slew, load and setup repair change only the new cells and nets. Every base
  cell and net is held.
* The edit list moves a base load of an increment point to the new gate only
  where the lane needs it. The gated half bit differs from the old one only
  where the quotient is even, so the carry into bit 1 (lsb & half) is the
  same with either. 19 of 36 loads stay on the new gates, and every lane is
  proved equal to the synthesized ECO revision.

3. Results
==========

The table gives the flow's figures after the ECO.

======================= ============ ============ ============ ==========
Run                     Added        Moved        Resized      WNS (ns)
======================= ============ ============ ============ ==========
first run               944          343          1,047        stopped
placement and flop      280          3            0            -1.072
fewer increment loads   225          2            0            -0.932
no buffer for scan      251          3            0            -0.800
sizes in the rounding   229          15           31           -0.674
stages
new gates at drive 4    220          1            5            -0.918
forward flops at drive  228          16           33           -0.735
4, neighbours locked
(final)
======================= ============ ============ ============ ==========

The row "sizes in the rounding stages" adds a second repair on extracted
wires that may change the size of the rounding stages' own base cells,
which the frozen table lets move. Starting every new gate at drive 4 made
the slow stage-4 registers drive larger inputs and was taken back. The
final run gives the new forward flops drive 4 and holds every base cell
outside the frozen exceptions during legalization; two base repair buffers
on the rounding paths (rebuffer33667, rebuffer34499) and an antenna diode
still moved by a site or two. The final layout has hold WNS +0.122 ns (base +0.122 ns), no slew, load or
fanout miss (none in the base either), 0 router DRC and 0 antenna
violations.

4. Open
=======

Setup stays about 0.56 ns below the base in the flow's view. In lanes 0, 2 and 3 synthesis left
no single net for bit 0 of the sum, so the new gate sits on the half bit.
The path is the base one from the step registers through the half bit
(``_1718_``) into bit 0 of the negation and the block maximum, with the gate
added. In the final layout a buffer of the ECO on the half bit adds
0.34 ns, and the gate 0.38 ns. The sticky term (and2b, a211o, a221o) arrives
about 1.8 ns after the stage-4 registers, against 0.6 ns for the half bit.
A form with the ORs on the data inputs of a step mux was tried and was
slower (or4 1.12 ns, mux4 1.31 ns, -1.91 ns). Sign-off slack and the scan
shift through the new flops were not run.

``make eco-equiv`` proves the routed ECO netlist equal to the patched RTL
(EQUIVALENT, 12 s).

5. Whole sign-off run signoff_05
================================

After the antenna check with the platform's views had added two repeaters
at the bit-14 gates of lanes 0 and 3 (the first whole run had failed those
two nets on met4, ratios 3494 and 3541 against 3308 and 3130, and was
stopped), the ECO revision's whole sign-off run in both modes at ss, tt and
ff was recorded in ``runs/signoff.csv``. Its verdict line:

    SIGNOFF OPEN pcv_top-eco (not signed off): 27 passed; open: frozen, slack, goals; not applicable: rebuilt, levels, faults, record

Open are setup at ss (-0.500 ns, 60 endpoints, from
``u_transform.g_lane[0].u_lane.forward_s4`` to ``u_round.out_max[7]``),
frozen placement (rebuffer10662, rebuffer33667 and rebuffer34499 moved by
one or two sites) and the base's die area goal. eco_cells is 242 of 400.
DRC, LVS, antennas, electrical, clocks, IR drop, equivalence, the bench and
gate-level bench on the ECO records, coverage and mutants pass. The routed
ECO netlist is proved equal to the patched RTL, and the scan shift passes
through every chain of the ECO layout (``make eco-equiv eco-scan``).

