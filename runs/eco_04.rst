=============================================
eco_04: half to even at the stage-4 registers
=============================================

The ECO forms of ``eco_02`` and ``eco_03`` rounded half to even in the
rounding stage itself and missed setup by 0.500 ns at the sign-off slow
corner (signoff_05), on the path from the stage-4 registers through the half
bit to the block maximum, which is the base revision's worst path (+0.056
ns). This record covers the form that replaced them: its RTL, proofs,
layout on route_21 and sign-off figures.

1. Cause
========

Two layouts were tried first with the rounding stage still patched, and both
read about -0.80 ns in the flow (base -0.114 ns):

* The half bit's scaling mux was fed, in place of each data bit X[14 + k],
  with the precomputed increment d_k = X[14 + k] & (X[15 + k] | s_k), so that
  no gate followed the step select. Mux cells shared with the quotient's mux
  were copied (51 copies, 223 cells in all). The data bits then arrived 1.2
  ns after the registers' clock-to-output, against 0.55 ns for the buffered
  step select, and the mux's data side is as long as its select side.
* The same with the increments from two inverting gates each (271 cells):
  0.77 ns, still later than the select, and the extra loads slowed the
  stage-4 registers' own clock-to-output from 0.76 to 0.96 ns.

Any gate between the stage-4 registers and the half bit lengthens the base
revision's worst path, whose slack is 56 ps.

2. Fix
======

The step of a butterfly is known in stage 3, where the post-adder gives the
full wide value X. The ECO revision writes the half-to-even increment into
bit 14 + step of the stage-4 register, in place of the half bit, and the
unchanged rounding stage adds it as it adds the half bit in the base
revision. ``eco/README.rst`` gives the arithmetic and the table of the new
register data. The data paths into bits 14 to 17 had at least 3.2 ns of
slack at the slow corner in route_21 (flow timing, all four lanes), and the
rounding stage is not touched. The forward flop is no longer needed, and the
ECO adds no flop at all.

============================================ ========== ======== ==============
Form                                         Flops      Cells    Flow WNS (ns)
============================================ ========== ======== ==============
Rounding stage patched, forward flop         4          228      -0.735
(eco_03)
Half bit's mux fed with the increments       4          325      -0.808
Same, increments from inverting gates        4          336      -0.802
Increment written at the stage-4 registers   0          202      -0.121
(this run)
============================================ ========== ======== ==============

Cells are those that the layout added, repair buffers and diodes included.
The flow's figure of the base layout is -0.114 ns.

3. Proofs and tests
===================

* ``eco/find_patch.py`` builds 40 cells a lane (160 in all) from the routed
  base netlist, simulates every lane on 8,192 butterflies (stage-4 registers
  and the rounding stage's 82 flops behind them: 0 differ from half to even),
  and proves both cones equal to the synthesized ECO revision by SAT in
  every lane::

      4 lanes, 160 cells added, 1104 edits, proved, 0 failures

* Lane testbench with the ECO vectors (``make eco-lane``)::

      bfly_tb: 11090 checked, 4 dropped by the reset, 769 saturated, 0 errors
      BENCH PASS

* Top-level testbench on the ECO revision (``make eco-bench``): all 12 runs
  pass. A first run failed in ``test=fullscale``, while ``make eco-src``,
  started by hand for another target, rewrote the copy's records under it; the
  run after it, with nothing else on the copy, passed.
* ``make eco-base-equiv``: the patched lane equals the base lane at every
  register and output outside the rounding path (2,234 equivalence cells
  proven), and the copy's other RTL files, the rounding module too, equal the
  base ones. Seen to fail once, with the gate copy's tag register fed with
  an inverted bit.
* The old and the new patched lane were proved equal at every output by the
  same induction (14,685 cells), so the ECO revision's function is that of
  eco_02.
* Synthesis of the patched copy: 72,619 cells and 11,837 registers, the base
  revision's register count.

4. Layout
=========

``flow/eco.tcl`` applied the edit list to the routed base database of
route_21. Three layouts of this form were run, each judged by the sign-off
command's slack, electrical and frozen checks (``--only``):

* The first held every base net from repair. Setup +0.052 ns and hold
  +0.107 ns passed, frozen placement passed, and 12 base nets were over the
  slew limit at the slow corner (worst 1.29 ns against 0.75 ns): the old data
  nets of the register inputs, whose drivers had been sized for one register
  pin and now drove four new gates.
* The second left the 64 base nets whose every load is now a new cell free
  for repair (cells stay held) and repaired slew again on extracted wires
  after routing. One net, the data of bit 18, which keeps its register, was
  still at 0.76 ns.
* The third, the final one, leaves every base net with new loads free for
  repair (204 nets), and that net got a buffer.

=============================== ==========================================
Figure (final layout)           Value
=============================== ==========================================
Cells added                     202 (160 of the edit list, 13 buffers at far
                                base drivers, repair buffers, 2 diodes)
Cells moved, resized, removed   0, 0, 0
Setup WNS, flow (slow corner)   -0.120 ns (base -0.114 ns)
Hold WNS, flow (fast corner)    +0.122 ns (base +0.122 ns)
Antennas, platform views        0 violations
Routed netlist against the      EQUIVALENT (``make eco-equiv``, on the
patched RTL                     second layout)
Scan shift, every chain         PASS (``make eco-scan``, on the second
                                layout)
=============================== ==========================================

The sign-off figures of the final layout come from the release run
(``runs/release_1_0.rst``).
