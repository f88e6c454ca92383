=====================================
Cavaillon-PCV block specification
=====================================

1. Design
=========

Cavaillon-PCV measures the pulse-compression quality of radar pulses inside the
radar signal analyzer ASIC. Each pulse arrives as complex samples on an
AXI4-Stream input and is stored in a pulse record. A reference builder fits the
start frequency and chirp rate to the pulse's own unwrapped phase and
synthesizes the ideal chirp. The transform lanes compute the matched-filter
output by a 1,024-point FFT, a multiplication by the conjugate reference
spectrum and an inverse FFT. The measurement unit reports peak delay, -3 dB
mainlobe width, peak sidelobe level (PSL) and integrated sidelobe ratio (ISR)
as one 128-bit record per pulse. A 265-bit raw-capture bus crosses the block
in exactly two core_clk register stages.

The block is one flat hardened level, ``pcv_top``, in sky130hd. Its flat
timing is its sign-off timing. The ports, registers and the outcome of every
request that can meet another are given in *Cavaillon-PCV interface*, which is
the verification reference. This document gives the function, the arithmetic
that the reference model and the RTL share bit for bit, the memories, the
schedule and the clocking.

1.1 Parameters
--------------

The table lists the parameter of the RTL.

========= ======= ========= ==============================================
Name      Value   Range     Meaning
========= ======= ========= ==============================================
LANES     4       2 or 4    butterfly lanes; 3 is rejected at elaboration
========= ======= ========= ==============================================

Three lanes are rejected because the bank mapping and the twiddle pairing of
section 3 need a power of two.

LANES is 4. At four lanes the block synthesizes to 69,990 cells (release
1.5, signoff_41), below the 90,000 planned, and the workload run gives 4,591
cycles per pulse in steady state against the limit of 4,800 (8,431 at two
lanes against 9,600). Two lanes would halve the
throughput and move the size further from the plan.

1.2 Units
---------

The units and their clocks are listed below, one module per file.

======================= ========================= =========== ====================================================
Unit                    Module                    Clock       Function
======================= ========================= =========== ====================================================
Capture writer          pcv_capture               core_clk    skid buffer, ping-pong record fill, length, flags, input maximum
Reference builder       pcv_refgen                core_clk    phase, chirp fit, reference synthesis
Transform engine        pcv_transform             core_clk    container of sequencer, crossbars, lanes, twiddle unit
Sequencer               pcv_seq                   core_clk    jobs, pass schedule, addresses, bank mapping, block exponent
Butterfly lane          pcv_bfly                  core_clk    pre-adder, complex multiplier, post-adder
Output rounding         pcv_round                 core_clk    block-exponent scaling, rounding, saturation, block maximum
Read crossbar           pcv_xbar_rd               core_clk    banks, records and spectra into the lanes, frame words in order
Write crossbar          pcv_xbar_wr               core_clk    lanes into the banks and spectra
Twiddle unit            pcv_twiddle               core_clk    quarter-wave lookup, -j and conjugate symmetry
Measurement             pcv_measure               core_clk    magnitude, three read-out passes, interpolation, dB, result FIFO
Register interface      pcv_apb                   apb_clk     APB4 slave, control, status, interrupt
Clock-domain bridge     pcv_cdc_bridge            both        access handshake, event and level synchronizers
Core registers          pcv_core_regs             core_clk    setup, counters, fit read-back, twiddle window
Pass-through            pcv_passthru              core_clk    two register stages, 265 bits
Wrappers                pcv_sram_256x32,          core_clk    SRAM macro with read capture registers, clock gate,
                        pcv_sram_512x32,                      synchronizer, reset synchronizer with scan bypass
                        pcv_clock_gate, pcv_sync,
                        pcv_reset_sync
======================= ========================= =========== ====================================================

2. Data formats
===============

A sample and every memory word hold one complex value, I in bits 15:0 and Q in
bits 31:16, both two's complement. The twiddle table holds cos in bits 15:0 and
-sin in bits 31:16, in Q1.15. Phase is an unsigned 16-bit angle with 65,536
units per turn. ``|x|`` of a 16-bit value is its unsigned magnitude, so
``|-32768|`` is 32,768.

The following operations are used throughout.

=============== ===============================================================
Operation       Definition
=============== ===============================================================
``x >>> k``     arithmetic shift right, which is floor(x / 2^k)
``rdiv(x, y)``  for y > 0: sign(x) * floor((2|x| + y) / (2y)), rounding half away from zero
``rhu(x, k)``   floor((x + 2^(k-1)) / 2^k), rounding half up (toward plus infinity)
``sat16(x)``    x limited to -32,768 .. 32,767
``cmax(w)``     max(\|I\|, \|Q\|) of a complex word
=============== ===============================================================

3. Memories and bank mapping
============================

All 15 SRAMs are sky130 OpenRAM macros with one read-write port (port 0) and
one read port (port 1), both on core_clk. The macro registers its inputs at the
rising edge and drives read data after the falling edge. Each read port has a
capture register in its wrapper, so data addressed in cycle c is available
from the wrapper in cycle c+2. While scan_mode is 1 every macro is deselected.

================================ ===================================== ================================== ==================================
Instance                         Macro                                 Port 0                             Port 1
================================ ===================================== ================================== ==================================
``u_bank0`` .. ``u_bank7``       sky130_sram_1kbyte_1rw1r_32x256_8     lane writes                        lane reads, measurement read-out
``u_twiddle``                    sky130_sram_1kbyte_1rw1r_32x256_8     APB load, lane reads               lane reads
``u_record0``, ``u_record1``     sky130_sram_2kbyte_1rw1r_32x512_8     capture writes, lane reads         reference builder, lane reads
``u_refspec0`` .. ``u_refspec3`` sky130_sram_2kbyte_1rw1r_32x512_8     waveform and spectrum writes       waveform and spectrum reads
================================ ===================================== ================================== ==================================

3.1 Working banks
-----------------

The eight banks hold two 1,024-point frames. Frame address a[9:0] of frame f
lies in bank ``a[2:0] ^ a[5:3] ^ a[8:6] ^ {2'b00, a[9]}`` at word
``{f, a[9:3]}``. Address bit j feeds bank bit (j mod 3), so any eight addresses
that differ only in three consecutive bits fall in eight different banks, and
eight consecutive addresses share one word address. Every pass issues its
accesses in such groups.

3.2 Pulse records and reference spectra
---------------------------------------

Sample i of a pulse lies at word i of its record. A record holds its pulse
until stage 0 of the pulse FFT and the reference builder have both read it.

The four spectrum memories hold two areas, selected by address bit 8. Area r
holds the waveform of pulse n (r = n mod 2) and then, overwriting it, the
spectrum of that waveform. Waveform sample i lies in ``u_refspec`` i[8:7] at
word ``{r, 1'b0, i[6:0]}``. Spectrum position p (bit-reversed order, section
5.2) lies in ``u_refspec`` p[1:0] at word ``{r, p[9:2]}``. Four accesses to
consecutive indexes never collide. The waveform writes and the spectrum writes
of stage 9 both use port 0 and never overlap in time (section 7.2).

The pulse length travels with each record and each waveform. Both stage-0
read paths return zero at sample indexes at or above it, so words left from an
earlier and longer pulse never enter a transform.

4. Capture and reference
========================

4.1 Capture writer
------------------

The capture writer fills the two records alternately, starting with
``u_record0`` after a core reset. A pulse is the run of samples up to and
including tlast. With SETUP.SWAP_IQ set, I and Q are exchanged on entry, and
with SETUP.NEGATE_Q set the stored Q is ``sat16(-Q)``. Samples 0 to 511 are
stored. Further samples are accepted and dropped, and the pulse gets the
truncated flag. For each pulse the writer keeps the length N (samples stored,
1 to 512), the truncated flag and the input maximum, the largest cmax over the
stored samples.

A reset of core_rst_n alone can end while the source is in mid-pulse, and
ENABLE tells nothing about the source. The writer's pulse-in-progress flag
therefore outlives a core reset alone: s_axis_tready is 0 in reset, so no
sample is taken and the flag holds. It is cleared only by a reset of both
domains, through a synchronizer in core_clk that sees the OR of the two reset
pins. If a core reset alone met a pulse in progress, the writer discards the
rest of that pulse, every sample up to and including its tlast, and counts one
discarded pulse, whatever ENABLE does after the release. The rest is taken
like any pulse in progress, with s_axis_tready high while ENABLE is 0 too. A
core reset alone that met no pulse, and a reset of both domains, discard
nothing, so the next pulse is taken. Samples being discarded hold nothing, so
the writer counts as idle for STATUS.DRAINED while it discards them, and
software can write the setup again at once after a core reset.

4.2 Phase measurement
---------------------

The phase of each stored sample is found by a vectoring CORDIC of 14
iterations with the angle table

``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``

which is round(atan(2^-i) * 32768 / pi). With x, y at least 18 bits signed:

1. If I < 0: x = -I, y = -Q, z = 32768. Otherwise x = I, y = Q, z = 0.
2. For i = 0 to 13: if y >= 0 then x, y, z = x + (y >>> i), y - (x >>> i),
   z + A[i]; otherwise x, y, z = x - (y >>> i), y + (x >>> i), z - A[i].
3. The phase is z mod 65,536.

4.3 Chirp fit
-------------

The phase differences are ``d[n] = phase[n] - phase[n-1]`` taken as a signed
16-bit value (mod 65,536, range -32,768 to 32,767), for n = 1 to M, M = N - 1.
The fit is the least-squares line d[n] = a + b n. With exact integers

========== ====================================================
Sum        Value
========== ====================================================
Sd         sum of d[n]
Snd        sum of n d[n]
S1         M (M + 1) / 2
S2         M (M + 1) (2M + 1) / 6
Den        M S2 - S1^2
NumB       M Snd - S1 Sd
========== ====================================================

the chirp rate and start frequency, with 20 fraction bits, are

* ``b_q = clamp(rdiv(NumB * 2^20, Den), -2^31, 2^31 - 1)``
* ``a_q = clamp(rdiv(Sd * 2^20 - b_q * S1, M), -2^35, 2^35 - 1)``

With SETUP.FIXED_REF set the fit is replaced by the programmed values,
``a_q = CHIRP_START * 16`` and ``b_q = CHIRP_RATE``, both sign-extended. The
fit is made only for pulses of 16 samples or more, so Den is never zero. FIT_START
reads ``a_q >>> 4`` and FIT_RATE reads ``b_q`` of the last reference built.

4.4 Reference synthesis
-----------------------

A second-order phase accumulator of 36 bits (16 integer and 20 fraction bits,
arithmetic mod 2^36) produces the reference phase:

* ``ph[0] = phase[0] * 2^20``
* ``fr[n] = a_q + b_q n`` and ``ph[n] = ph[n-1] + fr[n]`` for n = 1 to N - 1,
  with fr also kept mod 2^36, which does not change theta
* ``theta[n] = ph[n] >>> 20``, mod 65,536, seen as a signed 16-bit angle

Each angle is turned into a sample by a rotating CORDIC of 14 iterations with
the table A and the start amplitude K0 = 9,949, which gives a magnitude close
to 16,384:

1. z = theta. If z[15] differs from z[14]: x = -K0 and z = z - 32768 taken as
   signed 16-bit, otherwise x = K0. y = 0. z is then kept at 18 bits signed
   without wrapping.
2. For i = 0 to 13: if z >= 0 then x, y, z = x - (y >>> i), y + (x >>> i),
   z - A[i]; otherwise x, y, z = x + (y >>> i), y - (x >>> i), z + A[i].
3. The sample is I = sat16(x), Q = sat16(y).

The waveform maximum is the largest cmax over the N synthesized samples.

5. Transforms
=============

5.1 Twiddle factors
-------------------

The twiddle table holds entry e (0 to 255) as ``c = round(32767 cos(2 pi e /
1024))`` and ``s = round(-32767 sin(2 pi e / 1024))``, loaded through the APB
twiddle window. W^e for e = 0 to 511 is the entry for e < 256, and
``W^(e+256) = -j W^e``, which is (s, sat16(-c)) for the entry (c, s). The
inverse transform uses ``conj(W^e)``, and the lane forms every conjugate
exactly, without limiting it to 16 bits. The reference model writes the table that the
testbench loads.

5.2 Butterflies
---------------

The forward transforms are decimation in frequency (natural order in,
bit-reversed out). Stage s = 0 to 9 pairs address j (bit 9-s clear) with
j + 2^(9-s), with twiddle exponent ``e = (j mod 2^(9-s)) * 2^s``. The inverse
transform is decimation in time (bit-reversed in, natural order out). Stage t =
0 to 9 pairs j (bit t clear) with j + 2^t, with ``e = (j mod 2^t) * 2^(9-t)``.
So position p of a forward result holds bin bitrev10(p), and the inverse
result lies in natural order.

For operands a (lower address) and b (upper address), twiddle w and step k,
each lane computes exact wide values and then rounds once:

================= ================================== ==================================
Pass              X0 (to address j)                  X1 (to the upper address)
================= ================================== ==================================
Forward (DIF)     (a + b) * 2^15                     (a - b) * W^e
Inverse (DIT)     a * 2^15 + b * conj(W^e)           a * 2^15 - b * conj(W^e)
Multiply          +-(a * conj(R[p]))                 none
================= ================================== ==================================

Every component of a result word is ``sat16(rhu(X, 15 + k))``. This is the
base revision. The ECO revision rounds half to even (section 10).

5.3 Block floating point
------------------------

Each pass takes its step k from the block maximum m of the frame data it reads: k =
2 if m >= 16,384, k = 1 if m >= 8,192, and k = 0 otherwise. The block maximum
of a pass is the largest cmax of the words it writes, after rounding. Stage 0
of the pulse FFT uses the record's input maximum and stage 0 of the reference
FFT the waveform maximum. The multiply takes its step from stage 9 of the
pulse FFT. The spectrum does not count, because its components lie within 16
bits, so the product grows by at most 2. These steps keep every result inside 16 bits, since a
forward butterfly grows a component by at most 2.83, an inverse one by 2.42 and
the multiply by 2. Even a twiddle table with components of -32,768 leaves
headroom, so no input can make a component saturate, and the saturation flag
stays a guard that no test can set. The saturation flag of a pulse is set if any component of
its pulse FFT, multiply or inverse FFT saturated. The block exponent of a pulse
is the sum of the steps of those 21 passes.

5.4 Passes of one pulse
-----------------------

For each pulse of N >= 16 samples:

1. The reference FFT transforms the waveform (zero at index N and above, and
   above 511) and writes the spectrum into the pulse's spectrum area. Its stage
   0 reads one input per butterfly, since b = 0.
2. The pulse FFT transforms the record (zero at index N and above) in a frame.
   Its stage 0 also reads one input per butterfly.
3. The multiply pass replaces each position p of the frame by
   ``X[p] conj(R[p])``, negated when p[9] is set. The bin bitrev10(p) is odd
   exactly when p[9] is set, so lag m of the correlation moves to frame address
   512 + m, and lag 0 lies in the middle of the frame.
4. The inverse FFT turns the frame into the correlation y[a], a = 0 to 1023.
5. The measurement unit reads the frame (section 6).

A pulse of fewer than 16 samples is not transformed. Its record carries the
short flag and zero measurement fields (section 6.5).

6. Measurement
==============

6.1 Read-out passes
-------------------

The power is ``v[a] = I^2 + Q^2`` of frame word a, 32 bits unsigned. E and Em
are exact sums of up to 1,024 powers and need 42 bits. The
correlation extent of a pulse of length N is lo = 512 - (N - 1) to hi = 512 +
(N - 1). The measurement unit reads all 1,024 words three times, eight
consecutive words a cycle, one from each bank, once, and twice more unless
section 6.5 applies. The read crossbar puts the eight words of a read back in
address order and registers them, so the magnitude units take their words at
the crossbar and the measurement unit has no bank data path of its own. E includes the words outside the extent, so they count as
sidelobe energy in ISR.

========== =============================================================================
Pass       Finds
========== =============================================================================
1          P = max v, p = the smallest address with v[p] = P, E = sum of v over the frame
2          v[p-1], v[p+1], the -3 dB points l3 and r3, the mainlobe ends nl and nr
3          mainlobe energy Em and the largest sidelobe S
========== =============================================================================

Pass 2 and 3 are made only when P > 0 and lo < p < hi. The definitions are:

* l3 = the largest a in [lo, p-1] with 2 v[a] < P, if any
* r3 = the smallest a in [p+1, hi] with 2 v[a] < P, if any
* nl = the largest a in [lo+1, p-1] with v[a-1] >= v[a], else lo
* nr = the smallest a in [p+1, hi-1] with v[a+1] >= v[a], else hi
* Em = sum of v[a] for a in [nl, nr]
* S = max of v[a] for a in [lo, nl-1] and [nr+1, hi], or 0 if both are empty

6.2 Delay and width
-------------------

The peak delay in 1/256 sample is

``delay = 256 (p - 512) + rdiv(256 (v[p+1] - v[p-1]), 2 (2P - v[p-1] - v[p+1]))``

which lies within 128 of 256 (p - 512). The -3 dB points in 1/256 sample are

* ``xl = 256 l3 + rdiv(256 (P - 2 v[l3]), 2 (v[l3+1] - v[l3]))``, or 256 lo if
  there is no l3
* ``xr = 256 (r3 - 1) + rdiv(256 (2 v[r3-1] - P), 2 (v[r3-1] - v[r3]))``, or 256
  hi if there is no r3

and the width is xr - xl, limited to 65,535. Every divisor is positive. The
quotient magnitude is at most 128 for the delay and lies in 0 to 256 for xl
and xr, so xl <= 256 p <= xr and the width is never negative.

6.3 Logarithms
--------------

For an integer x >= 1 with leading one at bit k, let f be the eight bits below
that leading one (zeros shifted in where k < 8). Then ``L(x) = 256 k + T[f]``
with ``T[f] = round(256 log2(1 + f / 256))``. A power ratio in dB, Q8.8, is

``dB(x, y) = sat16((12330 (L(x) - L(y)) + 2048) >>> 12)``

since 10 log10(2) is 12,330 / 4,096.

6.4 Results
-----------

* PSL = dB(S, P), or -32,768 when S = 0
* ISR = dB(E - Em, Em), or -32,768 when E = Em

6.5 Special cases
-----------------

The table lists the pulses whose measurement fields are not all computed.

==================================== ============ =======================================================
Case                                 Flag         Fields
==================================== ============ =======================================================
N < 16                               short        delay, width, PSL, ISR, peak power, exponent, TRUNC and SAT are 0
P = 0                                no signal    delay, width, PSL, ISR and peak power are 0
p <= lo or p >= hi                   edge         delay = 256 (p - 512), width, PSL and ISR are 0
==================================== ============ =======================================================

The rows are taken in the order of the table, and a pulse gets the flag of the
first row that applies only. A pulse with P = 0 therefore has EDGE 0 and delay
0. The block exponent and the saturation flag are kept in the no-signal and
edge rows, and the peak power is kept in the edge row.

The record layout is given in *Cavaillon-PCV interface*, section 4.

7. Schedule and throughput
==========================

7.1 Jobs
--------

Each pulse of 16 samples or more makes four jobs, started in pulse order:

1. Reference build, into spectrum area n mod 2. It starts when the record is
   complete, the builder is idle and the area is free, which is when the
   multiply of pulse n-2 has ended.
2. Reference FFT, in a free frame, when the waveform is complete.
3. Pulse FFT, multiply and inverse FFT, in a free frame, when the reference
   builder has finished reading the record. The multiply waits for the
   reference FFT of the same pulse. The inverse FFT starts only when the
   measurement unit is idle and a slot of the result FIFO can be reserved, and
   only after the inverse FFT of the previous pulse has started.
4. Read-out, by the measurement unit, when the inverse FFT has drained.

Frames are handed out in the order reference FFT n, pulse FFT n, reference FFT
n+1, and so on. Every job waits only for jobs that were handed a frame
earlier, so the schedule cannot deadlock. A short pulse takes no frame. It
reserves a FIFO slot in its turn after the previous pulse's inverse FFT, and
its record is released at once.

A record is free again when stage 0 of its pulse FFT and the reference builder
have both read it. A frame is free when the reference FFT has written its
last spectrum word, or when the read-out has ended. The read-out has ended
when the last bank read of its last pass has returned (readout_done). All
three passes, the mainlobe pass included, read the frame in the banks, since
the measurement unit keeps no copy of it, so no job is handed the frame before
then.

7.2 Stage order
---------------

When both frames have a stage ready, the lanes take them in turn, so the drain
of one frame's stage is hidden behind the other frame's stage. A stage of a
frame starts only when the previous stage of that frame has written its last
word, so a read and a write of one bank word never meet. The first read of a
stage, and of the read-out after the inverse FFT, is sampled at the edge after
the last write of the stage before. While the measurement unit reads a frame,
no stage that reads bank port 1 starts. Every stage writes only the frame of
its own job, so stage 0 of either forward transform, which writes the banks
without reading them, never writes a frame under read-out.

Port 0 of the spectrum memories has two writers, the reference builder and
stage 9 of a reference FFT, and neither can stall. They never run together. A
build starts only when no stage 9 is running or has writes in flight, and
stage 9 starts only when the builder is idle. In back-to-back traffic the
multiply of pulse n frees the spectrum area for the build of pulse n+2 while
stage 9 of reference FFT n+1 runs, so the build waits about 260 cycles until
that stage has drained. The margin of section 7.3 covers this wait.

7.3 Cycles per pulse
--------------------

The table gives the lane cycles of one pulse. A full-rate stage takes 512/L
cycles.

============================================= ======================= ======= =======
Pass                                          Rate limit              L = 4   L = 2
============================================= ======================= ======= =======
Pulse FFT stage 0, record to frame            two record reads        256     256
Pulse FFT stages 1 to 9                       full rate               1,152   2,304
Multiply by the conjugate spectrum            L spectrum reads        256     512
Inverse FFT stages 0 to 9                     full rate               1,280   2,560
Reference FFT stage 0, waveform to frame      four spectrum reads     128     256
Reference FFT stages 1 to 8                   full rate               1,024   2,048
Reference FFT stage 9, frame to spectrum      four spectrum writes    256     256
Total                                                                 4,352   8,192
Limit, 19,200/L                                                       4,800   9,600
============================================= ======================= ======= =======

The margin, 448 cycles at four lanes, covers exposed drains and the part of the
read-out (three passes of 128 cycles) that stage 0 of the next pulse FFT, which
writes the banks but does not read them, cannot hide.

8. Butterfly pipeline
=====================

A butterfly takes exactly 8 cycles from the edge at which a bank samples its
read address to the edge at which a bank samples the write. Every cycle is sized
at the slow corner with scan flops, clock gating, 5% derates, 10% on SRAMs and
0.30 ns of uncertainty.

======= =================================================================
Cycle   Work
======= =================================================================
0       bank read, data captured in the wrapper
1       read crossbar into the lane input registers, twiddle -j and conjugate
2       pre-adder (forward), Booth recoding of the twiddle
3       partial-product selection and four levels of reduction
4       last two reduction levels and the final adder
5       post-adder (inverse), negation (multiply)
6       scaling by the step, rounding, saturation, block maximum (pcv_round)
7       write crossbar to the bank pins, sampled at the next edge
======= =================================================================

The write crossbar drives the bank pins directly in cycle 7, because the macro
registers its inputs at the edge. A register between the crossbar and the pins
would make the distance 9 edges. The distance is therefore measured at the
macro pins, from the port-1 read of a bank word to the port-0 write of the same
word, and must be 8 for every in-place butterfly.

The pass-through has exactly two register stages. Neither path can be
pipelined further.

9. Clocks, resets and modes
===========================

========= ========== ============= ============ ======================
Clock     Port       func period   shift period Uncertainty setup/hold
========= ========== ============= ============ ======================
core_clk  core_clk   9.43 ns       50 ns        0.30 / 0.05 ns
apb_clk   apb_clk    20 ns         50 ns        0.60 / 0.05 ns
========= ========== ============= ============ ======================

The two clocks are asynchronous. Crossings are bounded with set_max_delay
-ignore_clock_latency and set_false_path -hold. Resets are asserted
asynchronously and released through two-flop synchronizers that scan_mode
bypasses. The behaviour of each reset alone and its minimum length are in
*Cavaillon-PCV interface*, section 6.

The clock-domain bridge is the exception. It is reset by the AND of both reset
pins through one synchronizer in each domain (``pcv_bridge_reset_sync``) that
has no asynchronous clear, so each half of the bridge enters reset, as well as
leaves it, at an edge of its own clock. This is needed because the other
domain may keep running and samples the bridge's outputs and its held request
and answer words without a synchronizer. The held words have no reset for the
same reason. Both clocks must therefore run while either reset is low.

The twiddle table is the only memory whose contents outlive a core reset. Its
load port in ``pcv_core_regs`` (twl_en, twl_we) takes the bridge's core-side
reset, and its address, data and mask registers load with every access. A core
reset that meets a table write therefore lets the write complete at a clock
edge or drops it, and never changes the pins that the macro samples within the
cycle. The table below gives which memory contents each reset keeps.

================================= ============================ ==============================
Memory                            core_rst_n                   apb_rst_n
================================= ============================ ==============================
``u_twiddle``                     kept                         kept
``u_record0``, ``u_record1``      not read before rewritten    kept, held pulses finish
``u_bank0`` .. ``u_bank7``        not read before rewritten    kept, held pulses finish
``u_refspec0`` .. ``u_refspec3``  not read before rewritten    kept, held pulses finish
================================= ============================ ==============================

Mode func holds scan_en and scan_mode at 0. Mode shift holds both at 1 and
opens every clock gate through its test enable (section 9.2). Every flop is a scan flop, in 16 chains, 15 on core_clk
and one on apb_clk.

9.1 Clock distribution
----------------------

core_clk enters at the middle of the south edge (x = 1,445 um) and reaches
11,727 sinks: 11,697 register clock pins and the 30 SRAM clock pins. Their centre of mass lies
at (1,599, 1,096) um, in the centre column at the height of the lane band, and
the farthest sinks lie in the corners of the north macro row, 3.5 mm from the
pin along x plus y. The pin faces u_refspec2, so every way from it to the
core's logic passes a gap of the south macro row. apb_clk enters beside it
(x = 1,516 um) and reaches 144 registers: 141 of the APB interface and the
bridge along the north edge, and three reset synchronizer stages beside the
south pins. Scan shift uses the same ports and trees, with every clock gate
open.

The planned distribution of core_clk is a trunk of clkbuf_16 cells from the
pin to tap points, with the tree builder building only below each tap. The
table gives its levels, which the layout script finds from the floorplan.

=================== ==================================================================
Level               Placement
=================== ==================================================================
Root                beside the pin
Trunk               through the nearest gap of the south row (x = 1,011 um), up the gap
                    to the south row channel and to the hub, about 2,050 um
Hub                 lane band, at the middle of the column cells
Column cells        beside the hub, one for each column, each driving the wire to its
                    column's fan cells
Fan cells           lane band, at the mean x of the column's taps, at most 16 loads each
Branch cells        beside the fan cells, one for each tap, each driving the wire to its tap
Taps                at the centre of an area's sinks; areas are cut at the inner edges of
                    the bank blocks (x = 1,060 and 1,901 um) and the middles of the row
                    channels and of the lane band (y = 585, 1,155 and 1,720 um), and
                    halved until each holds at most 400 sinks within 400 um
Gate taps           one for each pass-through clock gate, on its own branch from the hub
Pads                clkbuf_4 cells in front of early taps, one for each 0.20 ns that a
                    tap's sinks see the clock before the latest tap's, on the mean at ss
=================== ==================================================================

No wire between two trunk cells is longer than 1,300 um, so a stage drives at
most about 0.25 pF. From the slow-corner library, a clkbuf_16 drives 1,000 um
of met3 and met4 (0.157 ohm/um, 0.15 to 0.21 fF/um) in about 0.45 ns with an
edge of about 0.3 ns, and a lightly loaded cell takes 0.17 to 0.26 ns. The
trunk uses the clock layers met3 and met4 at the default width, and leaves
met5 to the power grid. The SRAM clock pins join the taps of their read
capture registers, so that the tree below a tap balances them. apb_clk has too
few sinks for a trunk of its own, and a tap at the north edge would leave its
three south sinks on a 2 mm branch back, so the tree builder builds it from
the port.

The way to the farthest tap is about 3.9 mm (2.05 mm to the hub and 1.9 mm on
to the north-west corner), which at about 0.5 ns/mm sets at least 2 ns of
trunk. A tree of three levels below a tap adds about 1.1 ns, so the plan's
target is a latency of 3.5 ns at ss at the latest sink, with the spread over
the sinks within 0.3 ns at ss, 0.2 ns at tt and 0.15 ns at ff.

The trunk did not reach the target, and the released trees are the tree
builder's own, built from the ports. On release 1.1's placement the trunk
put the latest sink at 4.98 ns at ss against 5.44 ns for the builder's tree,
with 3,114 clock cells against 1,627 and 71 mW of clock power at tt against
37 mW, and on a second placement it was 0.35 ns later than the builder's
tree. What stops the plan is the number of stages at ss. The last trunk cell
in front of a tap is reached after 2.8 to 3.8 ns (seven cells of 0.28 to
0.6 ns), the trees that the builder puts below small taps take 0.6 to
1.6 ns, and the taps of the pass-through gates take 1.6 ns below the tap
(the gate and a tree of 264 registers). The trials, their figures and the
review of the plan are in the run record cts_24 and in *Cavaillon-PCV design
review*, section 5.

The tree builder takes the SRAM clock pins as sinks of their own. Once the
tree stands, ``flow/cts.tcl`` gives each SRAM clock pin a clkbuf_8 of its
own beside the leaf buffer of its port's latest read capture register at ss,
on that leaf buffer's input net, so that the macro is clocked one stage deep
like its capture registers. On the laid-out level the latest capture
register still comes up to 0.25 ns after its macro at ss (u_record0 port 0),
against 0.45 ns in release 1.3, and no timing check sees this
(*Cavaillon-PCV design review*, section 7, R53).

9.2 Clock gating
----------------

Release 1.3 gates the core_clk registers whose loads nothing uses in most
cycles. The gates are pcv_clock_gate instances (an sdlclkp cell) in the RTL,
each beside the registers that it clocks. Synthesis's own inference was tried
on release 1.2's RTL and gated 9.7% of the registers: it finds only enables
that the RTL writes, the pipeline registers load every cycle and have none,
and it tied the gates' test enable low, so that shift would not open them.
The log lines are in *Log excerpts of the clock gating trial*, section 1.

Every gate follows these rules.

- A gate's test enable is scan_en, so shift opens it. In func, scan_en is 0.
- The enable is a register output or a few gates behind registers, since the
  gate's clock arrives 1.3 to 1.7 ns before its registers' clock at ss.
- A register that loaded every cycle is gated by the valid of the data that it
  loads (for stage k, the valid of stage k-1), and holds in the other cycles.
  Each reader reads it only in cycles whose valid shows that it was loaded.
- A register with an enable in the RTL is gated by that enable. Where the
  enable is one term of several (byte strobes, the write rule), the gate takes
  the common term and the multiplexer stays.
- The enable is the OR of every load condition of the registers behind it, a
  synchronous clear included, so a clear still reaches them. An asynchronous
  reset needs no clock edge.
- Valid bits, state machines, counters, synchronizers, the bridge's held words
  and the SRAM read capture registers stay on the free clock.

The table gives each unit's registers in release 1.2's netlist, the enable
that its gates take and the share of the workload's cycles (twelve 512-sample
pulses back to back, 64,313 cycles in the bench) in which that enable is low,
as planned from release 1.2's RTL and as built. Both shares come from
``make gate-activity``; the built gates and registers are counted in the
synthesized netlist by ``make gate-count``.

=============================== ========= ============================== ========= ===== ========= =========
Unit                            Registers Enable                         Low,      Gates Registers Low,
                                                                         plan            gated     built
=============================== ========= ============================== ========= ===== ========= =========
Capture writer and its maximum  205       ready, beat and write valids   90.5%     6     175       88.4%
Reference builder               566       its step enables               76.4%     9     529       94.8%
CORDICs (vectoring, rotating)   747       valid of each stage            90.3%     15    732       90.4%
Divider, multiplier, maximum    275       start and busy, valid          76.4%     6     258       97.1%
Sequencer                       1,235     issue valid                    18.8%     0     0
Read crossbar                   512       read valid of each port        18.8%     2     512       55.8%
Butterfly lanes with rounding   3,228     valid of each stage            18.8%,    24    3,208     23.6%
                                                                         28.3%
Twiddle unit                    152       lanes' operand valid           not known 1     128       18.8%
Measurement and its FIFO        3,330     valid of each stage, FIFO      95.2%,    46    3,191     97.2%
                                          write, job enables, clears     97.6%
Core registers                  213       access valid and write         above 99% 3     144       99.5%
Register interface, bridge      240       none                                     0     0
SRAM wrappers' capture          594       none (R46)                     not known 0     0
Pass-through                    528       valid of each stage            50.4%     2     528       50.4%
Reset synchronizers             10        none                                     0     0
Total                           11,837                                             114   9,405
                                (11,841
                                built)
=============================== ========= ============================== ========= ===== ========= =========

The sequencer stays on the free clock. Its registers hold addresses, counts
and valid bits with an asynchronous reset, and its issue valid is low in only
18.8% of the cycles. The register interface and the bridge are on apb_clk or
cross between the clocks, and their few registers are not worth a gate. The
SRAM read capture registers stay on the free clock, because the macro
holds dout only until its next rising edge and no timing check would see a
gate's delay in their clock (*Cavaillon-PCV design review*, section 6, R46).
In release 1.3 the tree builder still clocked them up to 0.29 ns after their
macro at ff (R53), and from release 1.4 each macro clock pin is driven
beside the leaf of its port's latest capture register (section 9.1). The read crossbar gained four read-valid flops for
its gates, so the built netlist holds 11,841 registers.

The plan's figures, which release 1.3 is judged against, follow beside what
release 1.3 built: signoff_27 and ``make layout-checks`` of the release run
(``runs/release_1_3.rst``). More built figures are in *Cavaillon-PCV
integration notes*, sections 4 and 9.

=============================================== ============================== ==============================
Figure                                          Plan                           Built, release 1.3
=============================================== ============================== ==============================
Registers behind a gate                         about 10,000 of 11,837, at     9,405 of 11,841 (79.4%)
                                                least 75%
Gated register cycles on the workload           about half of all register     51.9%
                                                cycles
Power at tt on the workload, registers          62.0 mW to about 40 mW         34.0 mW
Power at tt on the workload, clock network      37.3 mW to about 27 mW         35.1 mW (missed: the part
                                                                               above the gates runs every
                                                                               cycle and drives the gates)
Cell area                                       within 1% of release 1.2's     0.987 mm2 (missed: 2,871 tree
                                                0.939 mm2, since about 900     cells and 8,462 hold cells
                                                enable multiplexers go and     against 1,627 and 2,305)
                                                150 to 200 gates come
Gate placement                                  beside its registers, the      so; 2,871 tree cells
                                                tree builder building below
                                                each gate
Enable setup slack at ss                        above 1.5 ns from registers;   +1.813 ns worst (make
                                                ports met at sign-off          gate-slack); sign-off slack
                                                                               met
core_clk latency at ss, tt, ff (latest sink)    within 0.5, 0.3 and 0.2 ns of  4.96, 2.69 and 1.77 ns
                                                release 1.2's 5.93, 3.25 and
                                                2.14 ns
core_clk global skew at ss, tt, ff              within 0.6, 0.35 and 0.25 ns   0.663 (missed), 0.327 and
                                                                               0.200 ns
=============================================== ============================== ==============================

9.3 Hold between clock branches
-------------------------------

Hold is signed off at ff with the early derate (0.95) on the launch clock
path and the late derate (1.05) on the capture clock path. The pessimism of
the part that both clock paths share is removed again, so a path pays 5% of
the nominal latency of the two branches below the point where its clock
paths part, and the early derate takes another 5% of the launch register's
clock-to-output delay and of the data path. core_clk reaches its registers
after about 1.7 ns at ff. Two registers under one leaf buffer pay next to
nothing, and two registers whose clock paths part near the root pay up to
0.17 ns. A hold cell buys back 95% of its delay. The flow repairs hold at
ff to a margin of 0.10 ns above the SDC's 0.05 ns of hold uncertainty.

In release 1.3 each gate drives a subtree of its own (2,074 of the 2,871
tree cells stand below the 114 gates), and the gates hang off the upper
levels of the free tree, 7 to 10 cells below the port. Registers behind two
different gates, or behind a gate and on the free tree, therefore share only
the upper levels. The table classes release 1.3's hold cells by the path
that each one delays, at ff in mode func on the sign-off extraction of
signoff_27 (``make hold-classes``; *Release 1.4: hold and clock tree
recovery on the gated design*, section 3). The skew is the
nominal capture arrival less the nominal launch arrival, and the non-common
latency is the nominal latency of both branches below the common point.

==================================== ====== ====== ========== ============ ==========
Launch and capture                   Hold   Ends   Skew (ns)  Non-common   Derate
                                     cells                    (ns)         (ns)
==================================== ====== ====== ========== ============ ==========
Scan shift hop, across branches      5,265  3,036  0.003 to   2.19 to      0.110 to
                                                   0.011      2.57         0.128
Behind two different gates           2,140  1,184  0.005      2.34         0.117
Free to gated, gated to free         337    214    0.001,     2.67, 2.61   0.133,
                                                   0.022                   0.130
Free to free                         193    124    0.022      1.99         0.100
Input and output ports               508    347                2.23 (out)   0.112 (out)
Same gate, into an SRAM, untimed     19     7
Total                                8,462
==================================== ====== ====== ========== ============ ==========

The tree is balanced in the nominal (the skew is a few ps on every class),
and the cost is the derate on the branches below the common point. The
three causes and their fixes follow.

- Hold repair padding. The place-and-route tool's hold repair also pads ends
  that already meet the margin. On the detailed route of route_39, 12 ends
  missed 0.10 ns and the repair added 1,498 cells. The band that it pads
  grew with the gates: before the repair on extracted wires, 1,412 ends lay
  between 0.10 and 0.20 ns in release 1.2 and 2,997 in release 1.3. The
  repair now adds cells only where an end misses the margin. Each repair
  before routing aims at 0.10 ns, and the repairs on extracted wires aim at
  0.135 ns, since the sign-off extraction read hold up to 29 ps below the
  flow's own at ends near the margin (*Cavaillon-PCV design review*,
  section 7, R51).
- Scan chains stitched before the tree. Placement stitches each chain by
  location, and 4,979 of release 1.3's 11,825 shift hops joined flops behind
  different gates or a gate and the free tree. Once the tree stands, each
  chain keeps its flops, its first and its last flop and is walked leaf by
  leaf (``flow/scan_order.tcl``). A hop to another branch is taken only when
  no leaf of the same branch lies within 150 um more of the way. This left
  462 hops across branches, and the chains' wire fell from 373 to 247 mm.
- Functional paths between gates. Stage k and stage k+1 of a lane, and the
  power and reduction stages of the measurement, stand behind different
  gates, which the RTL fixes. With the padding gone most of these paths
  meet the margin without a cell. The tree builder's own copies of the gates
  (route_40, 516 copies) raised the tree's skew at ss from 374 to 487 ps and
  did not lower the hold cells at global route (1,645 against 1,563), and
  are not used.

The plan's figures follow beside those of the layouts that the release runs
of releases 1.4 and 1.5 built. More of release 1.5's figures are in
*Cavaillon-PCV integration notes*, sections 4 and 9.

====================================== ====================== ====================== ========================
Figure                                 Plan                   Built, release 1.4     Built, release 1.5
====================================== ====================== ====================== ========================
Hold cells                             at most release 1.2's  1,557 (route_48)       1,457 (route_52)
                                       2,305
Shift hops across branches             a few hundred          462 of 11,825          not counted
Cell area                              at most release 1.2's  0.953 mm2 (missed)     0.954 mm2 (missed)
                                       0.939 mm2
Route stage setup at ss                at or above 0          +0.137 ns (route_48)   -0.212 ns (missed;
                                                                                     +0.137 ns after the
                                                                                     antenna stage)
Sign-off setup and hold                +0.10 ns or better     +0.262 and +0.114 ns   +0.221 and +0.086 ns
                                                              (signoff_37)           (hold missed,
                                                                                     signoff_41)
Flow hold at ff against sign-off       at most 15 ps better   21 ps (missed)         50 ps (missed: +0.136
                                                                                     against +0.086 ns)
core_clk global skew at ss, tt, ff     within 0.6, 0.35 and   0.607 (missed), 0.324  0.591, 0.315 and 0.198
                                       0.25 ns                and 0.204 ns           ns
Clock network power at tt, workload    at most release 1.3's  34.97 mW (signoff_37)  38.89 mW (missed,
                                       35.15 mW                                      signoff_41)
SRAM capture register after macro, ss  none                   up to 0.25 ns (missed, up to 0.125 ns (missed,
                                                              R53)                   R53)
Enable setup slack at ss (section 9.2) above 1.5 ns from      +1.320 ns (missed)     +1.249 ns (missed: the
                                       registers                                     reduction's result gate)
====================================== ====================== ====================== ========================

10. ECO provision
=================

The ECO revision changes ``rhu`` in section 5.2 to rounding half to even, in
every lane and every pass. It writes the half-to-even increment into the half
bit at the inputs of each lane's stage-4 registers, which the unchanged
rounding stage then adds, so it adds no flop and no clock cell. The stage-4
registers stay behind their stage gate, whose enable (the stage-3 valid)
covers every load. pcv_round is kept as its own module.
