==================================
Cavaillon-PCV integration notes
==================================

1. Block
========

Cavaillon-PCV is delivered as the hard block ``pcv_top`` in sky130hd, with
one instance on the chip. The hand-off views are built by ``make`` from the
repository. Ports, registers and their behaviour are specified in
*Cavaillon-PCV interface*, and the function in *Cavaillon-PCV block
specification*.

2. Views
========

The table lists the views and where the Makefile writes them. A view marked
open is not produced yet (see the README's status).

=================== =============================================== ===========
View                File                                            State
=================== =============================================== ===========
Netlist             build/flow/synth/pcv_top.v (synthesis)          built
Constraints         constraints/func.sdc, constraints/shift.sdc     committed
Pin order           flow/pin_order                                  committed
Layout database     build/flow/route/pcv_top.def                    open
GDS                 build/flow/final/pcv_top.gds                    open
LEF, Liberty, SPEF  build/flow/views/                               open
=================== =============================================== ===========

3. Clocks and resets
====================

core_clk (106 MHz) and apb_clk (50 MHz) are asynchronous to each other. Both
enter on the south edge. Port budgets count from the mean clock arrival at the
block's port registers, so the chip's clock tree must balance to that mean.
Each reset is asynchronous, active low, and must be held low for at least
80 ns. Either reset may be asserted alone. After a core reset software waits
for STATUS.CORE_READY before it accesses remote registers.

4. Power
========

The block's power pins are met5 horizontal straps on the chip grid's pitch,
which also feed every SRAM ring. Signals use met1 to met4 only, and met5 is
left to the chip grid and top-level routes outside the straps. The block's
static IR drop budget is 3% per rail at its own pins, counting 9 mW per SRAM.
The chip grid's drop to those pins adds to it, so the chip budget must leave
room for both. Every SRAM figure rests on typical-only models and is an
estimate.

5. Software sequence
====================

1. Wait for STATUS.CORE_READY.
2. With CTRL.ENABLE at 0 and STATUS.DRAINED at 1, load the 256 twiddle
   entries, and write SETUP, CHIRP_START and CHIRP_RATE.
3. Set IRQ_ENABLE, then CTRL.ENABLE.
4. Read records from the result stream. IRQ_STATUS.RECORD is set after each.
5. To change the setup, clear CTRL.ENABLE and wait for STATUS.DRAINED.

A core reset alone returns the remote registers to 0 while CTRL.ENABLE keeps
its value, so software must rewrite the setup after it. The twiddle table is
kept.

6. Test
=======

In mode shift scan_en and scan_mode are 1. The 16 chains run from scan_in[i]
to scan_out[i]. Chains 0 to 14 are on core_clk and chain 15 on apb_clk. The
SRAMs are deselected in test mode and are not covered by the chains.

7. ECO revision
===============

The ECO revision rounds the butterfly outputs half to even. It changes the
measured sidelobe floor slightly, and it is delivered beside the base
revision for the instrument customer's approval. Pins, macros, power grid and
clock tree are those of the base revision. Each lane gains one flop, which
joins the clock leaf and scan chain of a nearby stage-4 register, so the
chains hold four flops more in all.
