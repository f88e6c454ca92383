=============================
Half-to-even rounding ECO
=============================

The ECO revision rounds every butterfly result component half to even instead
of half up, in all four lanes and in the forward, multiply and inverse
passes. The frozen RTL is not changed. ``make eco-src`` copies the project to
``build/eco/src`` and applies ``pcv_round_half_even.patch`` (``pcv_bfly.sv``
and ``pcv_round.sv``) and ``bench_half_even.patch`` (the top-level and lane
testbenches) there, with the records and lane vectors of the ECO revision.

1. Rounding
===========

A wide component X at step k is shifted right by 15 + k. With the quotient Q,
the half bit h and the sticky bit s (any bit set below the half bit), half to
even adds h & (Q[0] | s) to Q. The rounding stage keeps the half-up sum
Q + h of the base revision and clears its bit 0 where the tie is exact and Q
is even. Q + 1 carries nothing out of bit 0 when Q is even, so this equals the
half-to-even increment, and the sticky term stays off the carry chain.

The stage-4 registers hold bits 32 to 14 of each component, so bits 14 to
13 + k of the sticky term come from them. Bits 13 to 0 are not registered,
and one bit per component has to stand for them.

2. Sticky bit of bits 13 to 0
=============================

The table gives the wide values of each pass, with P the lane's product and
A = a * 2^15.

========== ======================== ==========================
Pass       X0                       X1
========== ======================== ==========================
Forward    (a + b) * 2^15           P = (a - b) * W
Inverse    A + P                    A - P
Multiply   P, or -P when negated    -P, not output
========== ======================== ==========================

Write P = m * 2^14 + p with 0 <= p < 2^14. Then floor((A + P) / 2^14) +
floor((A - P) / 2^14) = 2A / 2^14 - [p > 0], and 2A / 2^14 is a multiple of
four. Bit 14 of X0 XOR bit 14 of X1 is therefore 1 exactly when p is not
zero, which is the sticky bit of both values, because a value and its
negation have the same lowest set bit. The registers of an inverse butterfly
and of a plain multiply (A = 0) thus already hold the sticky bit.

Two cases are mended at the data inputs of bit 14, and the table lists what
each register takes in the ECO revision.

================= =================================== ===========================
Register          ECO revision                        Base revision
================= =================================== ===========================
``x0_s4[p][14]``  P[14] ^ \|P[13:0] in a forward pass  X0[14]
``x1_s4[p][14]``  P[14] in a negated multiply          X1[14]
``forward_s4``    forward mode in stage 4 (new flop)  none
================= =================================== ===========================

In a negated multiply both X0 and X1 are -P. X1 is not output in the multiply
pass, so its bit 14 register takes P[14] instead, and the XOR holds again. In
a forward butterfly X0 has bits 14 to 0 clear. Its free bit 14 register
carries P[14] ^ \|P[13:0], whose XOR with bit 14 of X1 = P gives the sticky
bit of X1. The rounding stage then reads bit 14 and the sticky bit of a
forward X0 as zero, which needs the forward mode in stage 4.

3. The remaining flop
=====================

Nothing else in stage 4 tells a forward from an inverse butterfly:
``x1_enable_s4`` separates only the multiply pass, and the step and tag are
alike. The two butterflies below, both at step 1 with all imaginary parts
zero, leave the same stage-4 registers (x0 = 2 and x1 = 1, in units of
2^14), in the base revision as in this one, but need different results. One
flop per lane is therefore the least that works.

========= ========================= ================= ===================
Pass      Operands                  X0, X1            X0 rounded
========= ========================= ================= ===================
Forward   a = 1, b = 0, W = 16,385  32,768, 16,385    0 (exact tie, even)
Inverse   a = 1, b = 1, W = 1       32,769, 32,767    1 (above the tie)
========= ========================= ================= ===================

In the forward butterfly bit 14 of x0 carries P[14] ^ \|P[13:0] = 0, so both
rows leave x0[14] = 0 and x1[14] = 1.

4. Size
=======

The cells below are those that ``find_patch.py`` adds to one lane of the
synthesized base netlist, an edit list proved equal to the synthesized ECO
revision in every lane.

=================== ======== ==============================================
Cell                Count    Use
=================== ======== ==============================================
sdfxtp_1            1        forward flop
or4_1, or2_1        10       OR of P[13:0], real and imaginary
xor2_1              4        carry into bit 14 of x0, sticky bit from bit 14
mux2_1              4        data into bit 14 of x0 and x1
and2b_1             4        bit 14 and sticky bit of x0, forward pass
buf_4               2        step bits for the new gates
a211o_1, a221o_1    8        sticky term of bits 14 to 16
o21a_2, o21bai_2    4        increment point, direct or inverted
mux4_2              0 or 1   quotient bit 0 where the stage has none
=================== ======== ==============================================

That is 37 or 38 cells a lane and 150 in all four lanes, of which 4 are
flops. The new data into bit 14 passes one mux beside the post-adder's low
bits. In stage 4 the gate on bit 14 of x0 drives a data input of the step
mux, whose select arrives later through its buffer tree, and the sticky term
meets the sum only at bit 0 of the result.

5. Make targets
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
``eco-base-equiv``  the copy with the base rounding module against the base RTL
``eco-layout``      edit list on the routed base layout, its antenna check and
                    repeaters
``eco-finish``      GDS of the ECO revision
=================== ===========================================================

The runs of this revision are recorded in ``runs/eco_02.rst`` (patch and
proofs) and ``runs/eco_03.rst`` (layout on the four-lane base and its
sign-off run).
