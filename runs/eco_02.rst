=============================
eco_02: one flop per lane
=============================

The requirements size the ECO at about 100 gates in all and one flop per
lane. The patch that eco_01 laid out added four sticky flops to each lane
(``x0_low_s4[1:0]``, ``x1_low_s4[1:0]``), the OR of bits 13 to 0 of each
post-adder component. This record covers the RTL, the testbenches and the
proofs of the smaller patch at LANES = 4. The layout was not run, because
the base layout of four lanes does not exist yet.

1. Cause and fix
================

Below bit 15 both outputs of a component are the product P, its negation or
zero, so a first step let one OR of P[13:0] serve x0 and x1, with a stage-4
copy of the forward mode to clear it for a forward x0. That left three flops
a lane. Bit 14 then gave the rest: x0 = A + P and x1 = A - P, with A a
multiple of 2^15, leave x0[14] ^ x1[14] = \|P[13:0], so the registers that
the base revision already has hold the sticky bit of the inverse and
multiply passes. A negated multiply takes P[14] into its unused x1, and a
forward x0 carries P[14] ^ \|P[13:0] in its free bit 14. Only the forward
flop remains. ``eco/README.rst`` gives the arithmetic, and a pair of
butterflies with equal stage-4 registers that need different results shows
why the forward flop cannot go.

The table compares the three forms. The cells are those of the layout edit
list, which ``eco/find_patch.py`` derives from the base netlist.

=============================== =========== ============== ===================
Form                            Flops/lane  Gates/lane     Cells, four lanes
=============================== =========== ============== ===================
Four sticky flops (eco_01)      4           26 or 27       61 at two lanes
Shared sticky flops             3           26 or 27       118
Bit 14 carries the sticky bit   1           36 or 37       150
=============================== =========== ============== ===================

Synthesis of the whole block gives the lines below (estimates before
placement, with the rounding stage's path as the worst). The copy with the
ECO lane and the base rounding module has the base revision's function, and
its figures show how far synthesis of this path varies from run to run, so
only the register count is a firm difference::

    base                      cells 71439  registers 11837  worst slack -2.9352
    ECO revision              cells 72595  registers 11841  worst slack -3.2484
    ECO lane, base rounding   cells 71757  registers 11841  worst slack -3.3513

2. Testbenches
==============

The lane testbench runs the ECO vectors in both simulators (``make
eco-lane``). Both print the same lines::

    bfly_tb: 11090 checked, 4 dropped by the reset, 769 saturated, 0 errors
    BENCH PASS

The table gives the ties and sticky cases that it checked. Forward ties at
step 0 come from x1 alone, because x0 has no bit below bit 15.

========= ====== ====== ====== ====== =======================
Pass      Step 0 Step 1 Step 2 Step 3 Counted
========= ====== ====== ====== ====== =======================
forward   106    1,647  319    68     ties
forward   49     1,309  150    34     ties, even quotient
forward   916    761    388    280    sticky cases
inverse   292    120    74     40     ties
inverse   146    56     33     20     ties, even quotient
inverse   1,338  613    470    280    sticky cases
multiply  156    135    45     28     ties
multiply  73     72     20     14     ties, even quotient
multiply  860    690    372    280    sticky cases
========= ====== ====== ====== ====== =======================

The base revision's lane testbench passes unchanged on the base RTL in both
simulators. Each wrong design below was made from the patch by one edit in
``build/`` and fails the ECO lane testbench.

=================================================== ===================
Design                                              Errors of 11,090
=================================================== ===================
Base RTL (empty patch)                              1,432
x1 of a negated multiply without P[14]              600
Forward x0 without the carried bit                  716
Forward x0, bit 14 not cleared                      1,112
Forward x0, sticky bit not cleared                  796
Three-flop form, sticky flops tied to 0             3,429
Three-flop form, forward x0 takes the sticky flop   796
Three-flop form, bits 14 to 16 left out of sticky   502
=================================================== ===================

The top-level testbench with the ECO records fails on the base RTL in its
first run::

    +test=basic +seed=1    BENCH FAIL at 154232.365 ns: record 1
    (0f5e9f28f5c2f24401c5000025808001, expected 0f5e9f2df5c2f24401c5000025808001)
    differs in PEAK

3. Proofs
=========

``make eco-synth-equiv`` proves the synthesized ECO netlist equal to the
patched RTL in 16 s (EQUIVALENT). The same netlist against the base RTL is
not equivalent, with the first difference at a working bank's write data
(``u_bank0.u_macro.din0[0]``), after 93 s.

``make eco-base-equiv`` proves the patched lane with the base rounding module
equal to the base lane at all lane outputs and at every register outside the
rounding stage (14,685 of 14,685 points), by induction over seven cycles,
and checks that the copy's other RTL files equal the base ones. The same
proof fails with the ECO rounding module (20 result bits unproven) and with
a patch that leaves bit 14 of a forward x0 uncleared (49). The whole-design
form of this proof, the synthesized copy against the base RTL, passed for
the three-flop form and did not conclude for this one (``tools/README.rst``,
section 3.5).

``eco/find_patch.py`` on the synthesized base netlist with the synthesized
ECO netlist as reference built the edits of all four lanes, checked them by
simulation and proved the rounding stage (82 flops) and the five flops with
new data (bit 14 of x0 and x1 of both components, and the forward flop) of
every lane equal to the reference::

    proof     u_transform.g_lane[3].u_lane. round holds
    proof     u_transform.g_lane[3].u_lane. carry holds
    4 lanes, 150 cells added, 966 edits, proved, 0 reference flops off the model

4. Sign-off
===========

The ECO variant runs as ``signoff run signoff/pcv_top.toml -D variant=eco``,
since ``signoff/pcv_top.eco.toml`` is included by the level's file and
names no kind of its own (run alone, it gives SIGNOFF ERROR). Lock, design
and bench pass in both revisions, 16 of 16 bench runs each::

    SIGNOFF PARTIAL pcv_top-eco (not signed off): 3 passed; not run: coverage, ...
    SIGNOFF PARTIAL pcv_top-base (not signed off): 3 passed; not run: coverage, ...

5. Not run
==========

The layout stages (``eco-layout``, ``eco-finish``, ``eco-scan``,
``eco-equiv``) were not run, so the timing of the new cells, the frozen check
and the cell count against 400 rest on the edit list alone. The edit list was
built from the synthesized base netlist, which has no scan chains. The
``move_loads`` edit that feeds the gated bit 14 to the rounding stage keeps
the register's scan path by its prefix, and a buffer that repair puts
between that register and the rounding stage would escape the gate, which
the simulation check of ``find_patch.py`` then reports as no patch found.
