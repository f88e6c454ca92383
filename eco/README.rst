=============================
Half-to-even rounding ECO
=============================

The ECO revision rounds every butterfly result component half to even instead
of half up, in all four lanes and in the forward, multiply and inverse
passes. The frozen RTL is not changed. ``make eco-src`` copies the project to
``build/eco/src`` and applies ``pcv_round_half_even.patch`` (``pcv_bfly.sv``
only) and ``bench_half_even.patch`` (the top-level and lane testbenches)
there, with the records and lane vectors of the ECO revision.

1. Rounding
===========

A wide component X at step k is shifted right by 15 + k. With the quotient Q,
the half bit h = X[14 + k] and the sticky bit s (any bit set below the half
bit), half up adds h to Q and half to even adds h & (Q[0] | s).

The rounding stage of the base revision reads the stage-4 registers, which
hold bits 32 to 14 of X, and adds the bit at 14 + k to the bits above it. The
step of a butterfly is already known in stage 3, where the full X leaves the
post-adder. The ECO revision therefore writes the half-to-even increment
h & (Q[0] | s) into bit 14 + k of the stage-4 register in place of h, and
leaves every other bit as it was. The unchanged rounding stage then adds
exactly that increment, and its saturation and block maximum follow. Bits
below the half bit are not read by the rounding stage, so the bits 14 to
13 + k that the sticky bit also reads stay in the register unchanged.

================ ============================================================
Register bit     Data in the ECO revision (X is the base revision's data)
================ ============================================================
bit 14           X[14] & (step != 0 | X[15] | s14)
bit 15           X[15] & (step != 1 | X[16] | s14 | X[14])
bit 16           X[16] & (step != 2 | X[17] | s14 | X[14] | X[15])
bit 17           X[17] & (step != 3 | X[18] | s14 | X[14] | X[15] | X[16])
bits 18 to 32    X, as in the base revision
================ ============================================================

Here s14 is the OR of X[13:0], which is not registered. With A = a * 2^15,
x0 = A + P and x1 = A - P in the inverse pass, x0 = P or -P and x1 = -P in
the multiply pass, and x1 = P in the forward pass: below bit 15, A is zero, so
X[13:0] is P[13:0] or its negation, and a value and its negation are zero
together. s14 is therefore the OR of the product's bits 13 to 0, shared by
both outputs of each part. The x0 of a forward butterfly, (a + b) * 2^15,
has no bit below 15, so its s14 is gated by the stage-3 forward mode.

The change adds no flop. The data paths into bits 14 to 17 of the stage-4
registers start at the low end of the post-adder and had at least 3.2 ns of
slack in the base layout at the slow corner (flow timing of route_21), while
the rounding stage's block maximum, the base revision's worst path, is not
touched.

2. Size
=======

The cells below are those that ``find_patch.py`` adds to one lane of the
routed base netlist, an edit list proved equal to the synthesized ECO
revision in every lane.

=================== ======== ==============================================
Cell                Count    Use
=================== ======== ==============================================
or4_1, or2_1        8        OR of P[13:0], real and imaginary
or4_2               2        s14 of each part
and2b_2             2        s14 of x0, cleared in a forward pass
or2_1, nand2b_1,    4        step != k for k = 0 to 3
nand2_1
o31a_2              4        bit 14 of each component
o41a_2              12       bits 15 to 17 of each component
or2_1               8        sticky bit below bits 16 and 17
=================== ======== ==============================================

That is 40 cells a lane and 160 in all four lanes, none of them a flop.

3. Proofs
=========

``find_patch.py`` simulates the edited netlist of each lane on 8,192
butterflies with ties and sticky cases at every step, at the stage-4
registers and at the rounding stage's flops behind them, and then proves
both cones equal to the synthesized ECO revision by SAT. ``make
eco-synth-equiv`` and ``make eco-equiv`` prove the synthesized and the routed
ECO netlists equal to the patched RTL. ``make eco-base-equiv`` proves the
patched lane equal to the base lane at every register and output outside the
rounding path, and checks that every other RTL file of the copy, the
rounding module too, equals the base one.

4. Make targets
===============

The targets run on the patched copy.

=================== ===========================================================
Target              Work
=================== ===========================================================
``eco-src``         patched copy, ECO records and lane vectors
``eco-vectors``     lane vectors regenerated and compared
``eco-lane``        lane testbench with the ECO vectors, in both simulators
``eco-bench``       top-level testbench as the sign-off command runs it
``eco-synth``       synthesis of the patched copy
``eco-synth-equiv`` synthesized ECO netlist against the patched RTL
``eco-base-equiv``  patched lane against the base lane outside the rounding
                    path
``eco-layout``      edit list on the routed base layout, its antenna check and
                    repeaters
``eco-finish``      GDS of the ECO revision
``eco-scan``        scan shift of every chain of the ECO layout
``eco-equiv``       routed ECO netlist against the patched RTL
=================== ===========================================================

The runs of this revision are recorded in ``runs/eco_04.rst``. The earlier
forms, which rounded in stage 4 with a forward flop in each lane
(``runs/eco_02.rst``, ``runs/eco_03.rst``), missed setup on the block
maximum.
