=================================
Cavaillon-PCV integration notes
=================================

1. Block
========

Cavaillon-PCV (``pcv_top``) measures the pulse-compression quality of radar
pulses and returns one 128-bit record per pulse, with peak delay, -3 dB
mainlobe width, peak sidelobe level and integrated sidelobe ratio. It is one
flat hard block in sky130hd with 15 SRAM macros and four butterfly lanes,
set up through an APB4 slave on its own clock. A 265-bit raw-capture bus
crosses it from west to east in exactly two core_clk cycles.

The function is given in *Cavaillon-PCV block specification* and the ports
and registers in *Cavaillon-PCV interface*.

``make views`` writes the views of the base revision from the laid-out
database, and ``make eco`` writes the GDS and netlist of the ECO revision.
The files lie under build/. Each Liberty model is written in a session of
its own, with only that corner's cell library and the typical SRAM models
loaded. SPEF, LEF, netlist and the func constraints come from the slow
session. The views are listed below.

The constraints give every input, the clock ports too, a buf_2 driver. A
timing model that counted that driver into its arcs would show the top a
clock-to-output and a hold slack that its own clock tree does not give.
``make views-driver-check`` writes the fast model once more from the same
database with the driver lines left out of the constraints and compares the
two files. On release 1.5's laid-out database they came out byte for byte
the same, so the models hold no driver delay; with one table value changed
in the written model the check failed.

======== ================================ ======================================
View     File                             Content
======== ================================ ======================================
GDS      flow/handoff/pcv_top.gds         base revision, rounding half up
GDS      eco/final/pcv_top.gds            ECO revision, rounding half to even
Netlist  flow/handoff/pcv_top.v           laid-out netlist, base revision
Netlist  eco/final/pcv_top.v              laid-out netlist, ECO revision
LEF      flow/handoff/pcv_top.lef         abstract, the same for both revisions
Liberty  flow/handoff/pcv_top_slow.lib    ss, 100 C, 1.60 V, mode func
Liberty  flow/handoff/pcv_top_typical.lib tt, 25 C, 1.80 V, mode func
Liberty  flow/handoff/pcv_top_fast.lib    ff, -40 C, 1.95 V, mode func
SPEF     flow/handoff/pcv_top.spef        extracted with the kit's maximum rules
SDC      flow/handoff/pcv_top_func.sdc    mode func
SDC      flow/handoff/pcv_top_shift.sdc   mode shift
======== ================================ ======================================

The LEF's obstructions cover li1 and met1 to met4 over the whole outline,
less a window one minimum spacing wide round each signal pin on the pin's own
layer, so that the chip routes on those layers only up to the pins. On met5
they cover the block's supply straps alone (the vccd1 and vssd1 pin shapes),
and the chip's grid and routes may use met5 between them. The abstract that
the router writes grows and merges the block's shapes, which leaves met1 to
met4 open between sparse wires and over the macros, so the layout scripts
(``flow/lef_obstructions.py``) set the obstructions by layer, and ``make
views`` reads the written LEF back and fails where any of li1 to met4 is open
outside a pin window or the met5 obstruction differs from the straps
(``scripts/check_lef.py``). On the abstract as written, the check fails every
layer; on release 1.5's laid-out database the set obstructions pass it.

2. Pins
=======

The pins are placed in the written pin order of the layout scripts. West and
east groups run from the south corner northwards, and north and south groups
from the west corner eastwards. A bus runs from bit 0 at the start of its
group. Each group is spread evenly over its span and placed on the track
grid of its layer. West and east pins are on met3 (0.68 um pitch), and north
and south pins on met2 (0.46 um pitch). A span is given as a fraction of the
die edge. The pass-through span is instead measured from the south edge of
the core and is 181 um long, from 5 to 186 um. The core lies 10 um inside
the die, rounded up to whole sites and rows.

The west edge holds the pass-through inputs and the sample input.

===== ================================================== ============ ====
Order Ports, in order                                    Span         Pins
===== ================================================== ============ ====
1     pt_in_data[0:255], pt_in_side[0:7], pt_in_valid    5 to 186 um  265
2     s_axis_tvalid, s_axis_tlast, s_axis_tready,        0.52 to 0.62 35
      s_axis_tdata[0:31]
===== ================================================== ============ ====

The east edge holds the pass-through outputs and the result stream.

===== ================================================== ============ ====
Order Ports, in order                                    Span         Pins
===== ================================================== ============ ====
1     pt_out_data[0:255], pt_out_side[0:7], pt_out_valid 5 to 186 um  265
2     res_valid, res_last, res_ready, res_data[0:63]     0.60 to 0.72 67
===== ================================================== ============ ====

The pass-through groups of the west and east edges list the same bits in the
same order over the same span, so every pt_out pin leaves at the height of
its pt_in pin and the bus runs straight across the block. The neighbours
must keep this order, with data bit 0 at the south end and valid at the
north end.

The north edge holds the APB slave and the interrupt in one group.

===== ================================================== ============ ====
Order Ports, in order                                    Span         Pins
===== ================================================== ============ ====
1     irq, apb_psel, apb_penable, apb_pwrite,            0.64 to 0.73 89
      apb_pprot[0:2], apb_pstrb[0:3], apb_paddr[0:11],
      apb_pwdata[0:31], apb_prdata[0:31], apb_pready,
      apb_pslverr
===== ================================================== ============ ====

The south edge holds the clocks, the resets and the scan ports.

===== ================================================== ============ ====
Order Ports, in order                                    Span         Pins
===== ================================================== ============ ====
1     scan_in[0:15]                                      0.30 to 0.42 16
2     scan_en, core_rst_n, core_clk, apb_clk, apb_rst_n, 0.44 to 0.56 6
      scan_mode
3     scan_out[0:15]                                     0.58 to 0.70 16
===== ================================================== ============ ====

3. Port budgets
===============

The table gives the delays outside the block that the constraints of mode
func assume. An input may arrive up to its budget after the clock edge, and
an output must be valid its budget before the next edge. Once the clock tree
is built, the edge is taken at the mean clock arrival at the block's
registers (``at_mean_arrival`` in the constraints). The chip's clock tree
must therefore line up the neighbours' clock with this mean arrival, which
includes the block's own clock latency (section 9). The minimum delay of
every budget is 0 ns.

============ === ============================================= ======== ======
Interface    Dir Ports                                         Clock    Budget
============ === ============================================= ======== ======
Samples      in  s_axis_tdata, s_axis_tvalid, s_axis_tlast     core_clk 3.3 ns
Samples      out s_axis_tready                                 core_clk 3.3 ns
Pass-through in  pt_in_data, pt_in_side, pt_in_valid           core_clk 4.2 ns
Pass-through out pt_out_data, pt_out_side, pt_out_valid        core_clk 4.2 ns
Results      in  res_ready                                     core_clk 4.7 ns
Results      out res_data, res_valid, res_last                 core_clk 4.7 ns
APB          in  apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_clk  8.0 ns
                 apb_pwdata, apb_pstrb, apb_pprot
APB          out apb_prdata, apb_pready, apb_pslverr, irq      apb_clk  8.0 ns
============ === ============================================= ======== ======

Every input is driven by a sky130_fd_sc_hd__buf_2 and every output drives
20 fF. The design's transition limit is 0.75 ns. Cell and net delays are
derated by 5% early and late.

The constraints also hold the exceptions below. Each is a maximum delay without
clock latency and without a hold check.

========================== ===== ========= =================================
Paths                      Mode  Bound     Reason
========================== ===== ========= =================================
from core_rst_n, apb_rst_n both  one core  asserted asynchronously, released
                                 period    through the reset synchronizers
apb_clk to core_clk, and   both  one core  a toggle handshake holds the
back                             period    words until two synchronizer
                                           stages have passed
scan_in, scan_out          func  9.43 ns   no data while scan_en is 0
functional ports           shift 50 ns     every flop loads its scan input
========================== ===== ========= =================================

4. Clocks
=========

The two clocks enter on the south edge and are asynchronous to each other.
Every crossing passes two-flop synchronizers or the toggle handshake of the
clock-domain bridge, bounded as section 3 gives. The constraints propagate
the clocks once the tree is built, and the block's clock trees use met3 and
met4. The table gives the periods and uncertainties.

========= ================= ============== =========== =========== =======
Clock     func period       shift period   Setup func  Setup shift Hold
========= ================= ============== =========== =========== =======
core_clk  9.43 ns (106 MHz) 50 ns (20 MHz) 0.30 ns     0.60 ns     0.05 ns
apb_clk   20 ns (50 MHz)    50 ns (20 MHz) 0.60 ns     0.60 ns     0.05 ns
========= ================= ============== =========== =========== =======

The constraints define no generated clock. The clock gates are latch-based
gating cells of the kit behind a wrapper, and a gated clock is timed as its
source clock.

The chip's clock tree balances against the block's insertion delay, the
arrival of the clock edge at the block's registers and SRAM clock pins after
the clock pin. The table gives it for release 1.5's layout, at every sink in
one session a corner with the corner's library and extraction rules
(``make clock-latency``, part of ``make layout-checks`` in release 1.5's
run). The spread is the global skew inside the block. The port budgets of
section 3 count from the sign-off command's mean arrival, which section 9
gives: 5.027 ns for core_clk at ss in release 1.5 (signoff_41).

========= ======= ========= ========= ========= ========== ===========
Clock     Corner  Earliest  Median    Latest    Spread     Spread, 1.4
========= ======= ========= ========= ========= ========== ===========
core_clk  ss      4.832 ns  5.168 ns  5.423 ns  0.591 ns   0.607 ns
core_clk  tt      2.669 ns  2.839 ns  2.985 ns  0.315 ns   0.324 ns
core_clk  ff      1.780 ns  1.879 ns  1.978 ns  0.198 ns   0.204 ns
apb_clk   ss      2.735 ns  2.811 ns  2.822 ns  0.087 ns   0.223 ns
apb_clk   tt      1.511 ns  1.552 ns  1.557 ns  0.046 ns   0.127 ns
apb_clk   ff      1.001 ns  1.028 ns  1.032 ns  0.031 ns   0.068 ns
========= ======= ========= ========= ========= ========== ===========

Release 1.4 gave 4.343 to 4.950 ns at ss for core_clk, and release 1.2
5.396 to 5.933 ns. The block's trees are the tree builder's,
from each clock pin. A planned trunk for core_clk was tried and not taken
(*Cavaillon-PCV specification*, section 9.1). Each SRAM clock pin has a
clock buffer of its own beside the leaf buffer of its read capture
registers, so that the macro is clocked one stage deep like them.

Release 1.3 gates core_clk in the RTL, and releases 1.4 and 1.5 keep the
gates. 114 clock gates (sdlclkp cells, test enable scan_en, so that shift
opens every gate) clock 9,405 of the 11,840 registers (79.4%); on the workload 51.9% of
the register cycles are gated. Their enables are the valid of the data that
each pipeline stage loads, or the block's own load enables
(*Cavaillon-PCV specification*, section 9.2, which lists them by unit): 24
gates in the lanes and their rounding stages (enable low 23.6% of the
workload's cycles), 46 in the measurement and its FIFO (97.2%), 30 in the
reference builder, its CORDICs, divider, multiplier and maximum, 6 in the
capture writer, 3 in the core registers (APB writes through the bridge), 2
in the read crossbar, 1 in the twiddle unit and 2 in the pass-through. The
SRAM wrappers' read capture registers are not gated. The worst enable setup
slack at ss is +1.249 ns on route_52 (``make gate-slack``; release 1.4:
+1.320 ns), at the reduction's result gate.

The clock trees have 3,042 cells in release 1.5 (route_52, ``make
repair-count``; 2,871 in release 1.4), 2,260 of them below the gates
(``make hold-classes``). The layout holds 1,457 hold cells against 1,557 in
release 1.4 and 2,305 in release 1.2 (*Cavaillon-PCV specification*,
section 9.3).

Power at tt on the workload is 338.0 mW against 331.7 mW in release 1.4
(signoff_41, signoff_37): clock network 38.9 mW against 35.0 mW
(``runs/release_1_5.rst``, section 5). SRAM power is an estimate.

5. Resets
=========

Both resets are asserted asynchronously and released through a two-flop
synchronizer of their own clock, which scan_mode bypasses. The table gives
the reset pins.

=========== ====== ========== ========================================
Pin         Active Domain     Minimum assertion
=========== ====== ========== ========================================
core_rst_n  low    core_clk   8 core_clk and 4 apb_clk cycles (80 ns)
apb_rst_n   low    apb_clk    8 core_clk and 4 apb_clk cycles (80 ns)
=========== ====== ========== ========================================

The clock-domain bridge is reset by the AND of both pins through one
synchronizer in each domain that has no asynchronous clear, so each half of
the bridge enters and leaves reset at an edge of its own clock. Both clocks
must therefore run while either reset is low. These lengths let every
synchronizer see the reset low for at least two edges and put both halves of
the bridge in reset together before either is released.

The table gives what each reset does alone (*Cavaillon-PCV interface*,
section 6).

=========== ==================================================================
Reset       Outcome
=========== ==================================================================
core_rst_n  The core_clk logic, the bridge and the remote registers are reset,
            so software must write the setup again. s_axis_tready, res_valid
            and pt_out_valid are 0 while it is low and for two core_clk
            cycles after release. Pulses and records in the
            core are lost and SEQ restarts at 0. If the reset met the source
            in mid-pulse, the rest of that pulse up to its tlast is discarded
            and counted, whatever CTRL.ENABLE does, and otherwise nothing is
            discarded. Samples being discarded do not hold STATUS.DRAINED at
            0. The twiddle table, the local registers and irq
            are kept. Remote accesses end with PSLVERR until
            STATUS.CORE_READY is 1.
apb_rst_n   The apb_clk logic and the bridge are reset, and irq is 0 while it
            is low. CTRL.ENABLE becomes 0, so the core finishes the pulses it
            holds, delivers their records and takes no new pulse. The remote
            registers and the twiddle table are kept.
Both        The block starts from its reset state, and nothing is discarded.
=========== ==================================================================

6. Modes and scan
=================

The block has two modes, set by case analysis on scan_en and scan_mode. The
table gives them.

====== ======= ========= =========== =================== ==========
Mode   scan_en scan_mode Clock gates Reset synchronizers SRAMs
====== ======= ========= =========== =================== ==========
func   0       0         functional  in use              in use
shift  1       1         open        bypassed            deselected
====== ======= ========= =========== =================== ==========

Every flop is swapped for a scan flop after the floorplan and stitched into
one of 16 chains after global placement, so only the laid-out netlist holds
the chains. Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 14 are
on core_clk and chain 15 is on apb_clk. Shift runs at 20 MHz on both clocks.
The SRAMs are not in any chain. The scan ports are listed below, and the
chain lengths are given in section 9.

========== === ===== ============================== ============================
Port       Dir Width Function                       Budget in shift
========== === ===== ============================== ============================
scan_en    in  1     shift enable, 0 in func        held at 1
scan_mode  in  1     test mode, 0 in func           held at 1
scan_in    in  16    chain inputs                   20 ns, bits 0 to 14 on
                                                    core_clk, bit 15 on apb_clk
scan_out   out 16    chain outputs, undefined in    20 ns, as scan_in
                     func
========== === ===== ============================== ============================

7. Power
========

The supply pins vccd1 and vssd1 are met5 straps, 3.20 um wide at a pitch of
68.00 um, across the whole block. Below them lie met4 straps, 1.60 um wide at
a pitch of 54.40 um over the cell area, and met1 rails of 0.48 um. The met5
straps cross the met4 ring of every SRAM and connect to it there. Signals are
routed on met1 to met4 only, since met5 belongs to the chip's grid and to
top-level routes, and the block uses met5 for its supply straps alone.

The static IR drop limit of the block is 3% per rail, measured from its met5
pins. This is the block's share of the limit, and the drop of the chip's
grid up to those pins adds to it. The analysis counts 9 mW for each SRAM
(135 mW for the 15 macros). The power estimate takes the activity of the
cells from the testbench's workload run.

The SRAM models are typical only. They are loaded at every corner, with a
10% derate on their arcs, so every SRAM timing and power figure is an
estimate.

8. ECO revision
===============

The ECO revision rounds every butterfly output half to even instead of half
up, in every lane and every pass (*Cavaillon-PCV block specification*,
sections 5.2 and 10). The step of each butterfly is known one stage before
the rounding stage, so the ECO writes the half-to-even increment into the bit
that the rounding stage reads as the half bit, at the data inputs of the
stage-4 registers; the rounding stage itself is that of the base revision.
The ECO adds gates only, no flop, so the scan chains and the clock sinks are
those of the base revision. At most 400 cells may be added or moved.

The pins, the pin order, the outline, the macros, the power grid and the
clock tree are those of the base revision, and every base cell keeps its
place and size. The ECO revision is delivered as a second set of
views, its GDS and laid-out netlist, which share the base revision's LEF and
constraints. Its laid-out netlist is checked for equivalence with the
changed RTL, and it has its own sign-off configuration with the same limits.

9. Layout figures
=================

The table gives the figures of release 1.5's layout of the base revision,
from its whole sign-off run signoff_41 (``runs/release_1_5.rst``) and the
own reports of the same run's ``make layout-checks``. Clock latency is the
sign-off command's mean arrival at the registers, to which the port budgets
of section 3 count; section 4 gives the arrival at every sink. SRAM timing
and power rest on typical-only models and are estimates.

====================================== ==========================================
Figure                                 Value
====================================== ==========================================
Die size and core size                 2961.02 x 2227.68 um, core 2940.78 x 2205.92 um
Die area                               6.596 mm2
Starting utilization                   30.0%
Placed standard cells, cell area       98,306, 0.954 mm2
Clock latency, core_clk                5.03 ns (ss), 2.79 ns (tt), 1.85 ns (ff)
Clock latency, apb_clk                 2.81 ns (ss), 1.58 ns (tt), 1.04 ns (ff)
Clock skew, core_clk                   0.625 ns (ss, all edges and derates);
                                       0.591, 0.315 and 0.198 ns over the
                                       sinks at ss, tt and ff
Clock skew, apb_clk                    0.087, 0.046 and 0.031 ns over the sinks
                                       at ss, tt and ff
Clock slew at register pins, worst     111 ps
Port register skew, worst              0.252 ns from the mean arrival
Clock gates                            114 (sdlclkp), 9,405 registers behind them
Clock cells and hold cells             3,042 and 1,457
Scan chain lengths, chains 0 to 14     779 or 780 flops
Scan chain length, chain 15            144 flops
Setup and hold slack, func, slow       +0.221 ns, +0.435 ns
Setup and hold slack, func, typical    +2.407 ns, +0.174 ns
Setup and hold slack, func, fast       +3.138 ns, +0.086 ns
Setup and hold slack, shift, slow      +21.89 ns, +0.480 ns
Setup and hold slack, shift, typical   +22.86 ns, +0.217 ns
Setup and hold slack, shift, fast      +23.26 ns, +0.113 ns
Static IR drop, vccd1 and vssd1        0.12% (2.2 mV), worst rail
Power, func                            338 mW at the typical corner on the
                                       workload, 207 mW of it in the SRAMs
====================================== ==========================================

The table gives the power by cell group from the same run's table of
instance power at tt on the workload (``make power-groups``). The switching
power of a net is booked on its driver, so the clock network carries the
clock wires and the register and SRAM clock pin loads. The sign-off figure
above adds 9 mW for each SRAM to the table's 203.0 mW. Releases 1.3 and
1.4's figures are in the README, section 3.

==================== ========= ========= =========
Group                Cells     Power     Share
==================== ========= ========= =========
Clock network        3,156     38.9 mW   19.2%
Registers            11,840    33.5 mW   16.5%
SRAMs                15        72.4 mW   35.7%
Repair buffers       25,942    38.3 mW   18.9%
Combinational        57,090    19.9 mW    9.8%
==================== ========= ========= =========

10. What was run
================

The results of the sign-off run are given in the README's table of targets
and results. The four-state simulation of the RTL in the simulator and the
scan shift simulation through every chain of the laid-out netlist are the
project's own scripts, run beside the sign-off command.
