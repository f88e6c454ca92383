===============================
Cavaillon-PCV interface
===============================

1. Overview
===========

Cavaillon-PCV takes radar pulses as complex samples on an AXI4-Stream input
and returns one 128-bit measurement record per pulse on a 64-bit valid/ready
stream. It is set up and observed through an APB4 slave on its own clock. A
265-bit pass-through bus crosses the block in exactly two core_clk cycles.
This document specifies what is seen at the ports and registers. The
arithmetic behind the record fields is given in *Cavaillon-PCV block
specification*, sections 4 to 6.

2. Ports
========

All ports are listed below. Budgets are in mode func and count from the mean
clock arrival at the port registers.

=================== ===== ====== ========= =========== ==========================================
Port                Dir   Width  Edge      Clock       Function
=================== ===== ====== ========= =========== ==========================================
core_clk            in    1      south     .           core clock, 106 MHz
apb_clk             in    1      south     .           register clock, 50 MHz, asynchronous
core_rst_n          in    1      south     async       core reset, active low
apb_rst_n           in    1      south     async       register reset, active low
s_axis_tdata        in    32     west      core_clk    sample, I in 15:0, Q in 31:16 (3.3 ns)
s_axis_tvalid       in    1      west      core_clk    sample valid (3.3 ns)
s_axis_tlast        in    1      west      core_clk    last sample of a pulse (3.3 ns)
s_axis_tready       out   1      west      core_clk    sample accepted (3.3 ns)
pt_in_valid         in    1      west      core_clk    pass-through valid (4.2 ns)
pt_in_side          in    8      west      core_clk    pass-through sideband (4.2 ns)
pt_in_data          in    256    west      core_clk    pass-through data (4.2 ns)
pt_out_valid        out   1      east      core_clk    pass-through valid, 2 cycles later (4.2 ns)
pt_out_side         out   8      east      core_clk    pass-through sideband (4.2 ns)
pt_out_data         out   256    east      core_clk    pass-through data (4.2 ns)
res_data            out   64     east      core_clk    record beat (4.7 ns)
res_valid           out   1      east      core_clk    beat valid (4.7 ns)
res_last            out   1      east      core_clk    second beat of a record (4.7 ns)
res_ready           in    1      east      core_clk    beat accepted (4.7 ns)
apb_psel            in    1      north     apb_clk     APB4 (8 ns in and out)
apb_penable         in    1      north     apb_clk
apb_pwrite          in    1      north     apb_clk
apb_paddr           in    12     north     apb_clk     byte address, bits 1:0 ignored
apb_pwdata          in    32     north     apb_clk
apb_pstrb           in    4      north     apb_clk     byte strobes of a write
apb_pprot           in    3      north     apb_clk     ignored
apb_prdata          out   32     north     apb_clk
apb_pready          out   1      north     apb_clk
apb_pslverr         out   1      north     apb_clk
irq                 out   1      north     apb_clk     interrupt, active high, level (8 ns)
scan_en             in    1      south     .           scan shift enable, 0 in func
scan_mode           in    1      south     .           test mode, 0 in func
scan_in             in    16     south     .           chain inputs (20 ns in shift)
scan_out            out   16     south     .           chain outputs (20 ns in shift)
=================== ===== ====== ========= =========== ==========================================

pt_out_data and pt_out_side are defined only in cycles with pt_out_valid.

The pass-through pins keep the neighbours' order: pt_out pins lie on the east
edge in the same order and at the same height as the pt_in pins on the west
edge. The written pin order is part of the floorplan scripts.

3. Sample input
===============

3.1 Transfers
-------------

A sample is accepted in a cycle with s_axis_tvalid and s_axis_tready both high.
A pulse is the run of accepted samples up to and including the one with
s_axis_tlast. The block takes up to one sample per cycle.

s_axis_tready is a register. It is high in a cycle when, in the cycle before,
all of the following held:

* core_clk logic is out of reset;
* CTRL.ENABLE, synchronized to core_clk, is 1, or a pulse is in progress;
* the record that the next sample goes to is free, or the pulse is being
  discarded or is past its 512th sample.

When CTRL.ENABLE falls in the middle of a pulse, the rest of that pulse is
still taken. When no record is free the input stalls and no sample is lost.

3.2 Pulse length
----------------

Samples 0 to 511 of a pulse are stored. Later samples of the same pulse are
accepted and dropped, and the record carries the truncated flag with length
512. A pulse of fewer than 16 samples is not transformed, and its record
carries the short flag.

3.3 Setup on entry
------------------

SETUP.SWAP_IQ exchanges I and Q of each sample on entry, and SETUP.NEGATE_Q
then replaces Q by -Q (32,767 for -32,768).

4. Result stream
================

4.1 Record layout
-----------------

Each pulse gives one 128-bit record, sent as two beats: bits 63:0 with
res_last low, then bits 127:64 with res_last high. The fields are listed below.

========== ====== ========== ===================================================================
Bits       Width  Field      Meaning
========== ====== ========== ===================================================================
7:0        8      SEQ        record number since core reset, wraps at 256
17:8       10     LENGTH     samples stored, 1 to 512
18         1      TRUNC      the pulse had more than 512 samples
19         1      SHORT      fewer than 16 samples, not transformed
20         1      NOSIG      the correlation peak power is 0
21         1      EDGE       the peak lies at or beyond the edge of the correlation extent
22         1      SAT        a component saturated in the pulse FFT, multiply or inverse FFT
28:23      6      EXP        block exponent, the sum of the 21 scaling steps
46:29      18     DELAY      signed peak delay in 1/256 sample
62:47      16     WIDTH      -3 dB mainlobe width in 1/256 sample, limited to 65,535
63         1      .          0
79:64      16     PSL        peak sidelobe level, signed Q8.8 dB, -32,768 when no sidelobe
95:80      16     ISR        integrated sidelobe ratio, signed Q8.8 dB, -32,768 when no sidelobe energy
127:96     32     PEAK       peak power I^2 + Q^2 of the scaled correlation
========== ====== ========== ===================================================================

The fields follow *Cavaillon-PCV block specification*, section 6, including
the special cases of section 6.5.

4.2 Transfers
-------------

A beat is taken in a cycle with res_valid and res_ready both high.
res_valid, once high, stays high until its beat is taken, except across a
core reset. While res_valid is high and res_ready is low, res_data and
res_last hold. Records leave in pulse order. The block holds up to four
records in its result FIFO. When the FIFO and the pulses behind it are full,
the input stalls through s_axis_tready, and nothing is lost. With res_ready
low the block takes up to seven pulses before the input stalls, or six if
they are all short.

5. Registers
============

5.1 Map
-------

Registers are 32 bits wide at word addresses. The table lists them. Remote
registers are kept in the core_clk domain and are reached through the
clock-domain bridge, so an access to them waits for the core.

========== ============== ====== ======== ==========================================================
Address    Name           Access Side     Function
========== ============== ====== ======== ==========================================================
0x000      CTRL           rw     local    [0] ENABLE
0x004      STATUS         ro     local    [0] ENABLED, [1] DRAINED, [2] CORE_READY
0x008      IRQ_STATUS     rw1c   local    [0] RECORD, [1] DISCARD
0x00C      IRQ_ENABLE     rw     local    [1:0] enables for IRQ_STATUS
0x010      ID             ro     local    0x5043_5600 plus LANES
0x020      SETUP          rw     remote   [0] SWAP_IQ, [1] NEGATE_Q, [2] FIXED_REF
0x024      CHIRP_START    rw     remote   programmed start frequency, signed Q16.16 phase units a sample
0x028      CHIRP_RATE     rw     remote   programmed chirp rate, signed Q12.20 phase units a sample squared
0x030      RECORD_COUNT   ro     remote   records that have left the block, wraps
0x034      DISCARD_COUNT  ro     remote   incremented when the tlast of a pulse discarded after a core reset is taken, wraps
0x038      FIT_START      ro     remote   start frequency of the last reference, Q16.16
0x03C      FIT_RATE       ro     remote   chirp rate of the last reference, Q12.20
0x400      TWIDDLE[k]     rw     remote   twiddle entry k = 0 to 255 at 0x400 + 4k: cos in 15:0, -sin in 31:16
========== ============== ====== ======== ==========================================================

A phase unit is 1/65,536 of a turn. Every field not listed reads 0 and ignores
writes. All registers reset to 0, local ones with apb_rst_n and remote ones
with core_rst_n. The twiddle table is not reset.

5.2 Fields
----------

=================== ===================================================================================
Field               Meaning
=================== ===================================================================================
CTRL.ENABLE         1 lets the core start new pulses. 0 stops new pulses. Those held are finished.
                    A write always ends with OKAY, and writing 1 while it is 1 changes nothing.
STATUS.ENABLED      ENABLE as seen by the core, synchronized back
STATUS.DRAINED      the core holds no pulse, its FIFO is empty and no sample of a pulse it keeps is in
                    progress; samples discarded after a core reset do not count
STATUS.CORE_READY   the core and the bridge are out of reset, so remote accesses can complete
IRQ_STATUS.RECORD   set when the second beat of a record is taken
IRQ_STATUS.DISCARD  set when the tlast of a pulse discarded after a core reset is taken
SETUP.FIXED_REF     the reference uses CHIRP_START and CHIRP_RATE instead of the fit
=================== ===================================================================================

STATUS.ENABLED and STATUS.DRAINED both read 0 while the core is in reset and
follow the core again within four core_clk and three apb_clk cycles of its
release.

irq is high while any bit of IRQ_STATUS with its IRQ_ENABLE bit set is 1. It
is a register and follows them one apb_clk cycle later.

5.3 Transfers
-------------

Local registers answer with no wait state. In func, a local access that
starts in the first apb_clk cycle after apb_rst_n rises has one wait state. A
remote access holds apb_pready low until the core answers, which takes a few
cycles of each clock. pstrb selects the bytes of a write, also in the twiddle
window. pprot is ignored.

An access ends with PSLVERR, and changes nothing, in these cases:

* its address is not in the map;
* it is a write to a read-only register;
* it is remote and the core or the bridge is in reset when it starts, or a
  reset of either domain reaches the bridge before it ends (section 6.1);
* it writes SETUP, CHIRP_START or CHIRP_RATE, or reads or writes the twiddle
  window, while the core's ENABLE is 1 or the core is not drained. The core
  checks this when the access arrives.

A read that ends with PSLVERR returns 0.

6. Resets
=========

6.1 Timing and minimum length
-----------------------------

Each reset is asserted asynchronously in its own domain and released through
a two-flop synchronizer. The clock-domain bridge is reset by the AND of both
resets, and each of its two halves enters and leaves that reset at the second
edge of its own clock, because the other domain may be running and samples
the bridge without a synchronizer. A reset of one domain therefore reaches the
other domain's half of the bridge two or three of that domain's cycles after
it is asserted, and until then that half works normally. A remote access whose
answer has already left the core can still end with OKAY up to the fourth
apb_clk edge after core_rst_n falls.

Both clocks must run while either reset is low, because the bridge enters
reset only at clock edges. Each reset must be held low for at least 80 ns,
which is four cycles of apb_clk and eight of core_clk at the rated
frequencies. Either clock may run slower than rated while core_clk stays
faster than apb_clk, and each reset must then be held low for at least eight
core_clk and four apb_clk cycles. Every synchronizer that the reset drives,
including both bridge synchronizers, then sees it low for at least two edges,
and the bridge halves of both domains are in reset together before either is
released.

6.2 One domain alone
--------------------

The table gives what each reset does to the rest of the block.

========================= =============================================================================
Reset                     Outcome
========================= =============================================================================
core_rst_n alone          All core_clk logic, the bridge (as in section 6.1) and the remote registers
                          reset. s_axis_tready, res_valid and pt_out_valid are 0 while it is low and
                          for two core_clk cycles after its release, the reset synchronizer's delay.
                          The pass-through carries every beat from the one offered at the third
                          core_clk edge after release, or from the fourth where the release falls
                          within a flop's setup or hold window of an edge.
                          Pulses and records in the core are lost and SEQ restarts at 0. If the
                          reset met a pulse in progress at s_axis, the rest of that pulse up to and
                          including its tlast is taken and discarded after release, whatever
                          ENABLE does, and counted. A reset that met no pulse discards nothing.
                          The remote registers return to 0 and the
                          twiddle table is kept. A remote access in progress or started during it
                          ends with PSLVERR, unless its answer had already left the core. Local
                          registers, IRQ_STATUS and irq are kept, with no event raised by the reset
                          itself. An event still crossing the bridge when core_rst_n falls may be
                          lost.
apb_rst_n alone           All apb_clk logic and the bridge reset. irq is 0 while it is low. CTRL.ENABLE
                          becomes 0, so the core finishes the pulses it holds, delivers their records and
                          takes no new pulse. The remote registers and the twiddle table are kept, so
                          pulses held when ENABLE is written to 1 again finish on their own setup.
Both                      The block starts from its reset state, and nothing is discarded. Resets
                          count as both when both pins are low together at some time.
========================= =============================================================================

An access in the first APB cycle after a reset has ended is served normally for
local registers. A remote access is served once STATUS.CORE_READY is 1, and
ends with PSLVERR before that.

7. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one address or
resource.

================================================== ================================================================
Case                                               Outcome
================================================== ================================================================
Setup write or twiddle access, enabled or busy     PSLVERR while ENABLE is 1 or the core is not drained;
                                                   nothing changes.
Setup write or twiddle access after ENABLE set     PSLVERR when issued right after the CTRL write that sets ENABLE,
                                                   because ENABLE reaches the core before the bridge delivers the
                                                   access.
APB access while the core is in reset              PSLVERR at once for remote addresses; local ones are served.
Reset of either domain during a remote access      The access ends with PSLVERR, or with OKAY where section 6.1 allows
                                                   it. A twiddle write already issued to the table is done whole or not
                                                   at all, and no other entry changes.
Result stream stalled                              Records wait in the FIFO; then the transforms stop; then the
                                                   input stalls. No record is lost or reordered.
Pulses back to back while both records are full    s_axis_tready is low until a record is free.
CTRL.ENABLE cleared in mid-pulse                   The pulse is completed and measured; no new pulse starts.
CTRL.ENABLE set while pulses are held              OKAY, also in the first access after apb_rst_n. New pulses are
                                                   taken, and the held ones finish on the setup they started with,
                                                   because setup can change only while disabled and drained.
apb_rst_n in mid-pulse                             As CTRL.ENABLE cleared; records are unchanged.
core_rst_n in mid-pulse                            Pulse lost; after release the rest of the pulse up to tlast is
                                                   discarded and counted, whatever ENABLE does.
Read of RECORD_COUNT while a record leaves         Either value; the order is free.
IRQ_STATUS bit cleared in the cycle of its event   The bit stays 1, so no event is lost.
================================================== ================================================================

8. Throughput
=============

With back-to-back pulses of 512 samples and res_ready held high, the block
takes at most 19,200/LANES core_clk cycles per pulse in steady state, about
4,800 cycles at four lanes, or 22,000 pulses a second.

9. Test mode
============

In mode shift scan_en and scan_mode are 1, every clock gate is open, the
reset synchronizers are bypassed and every SRAM is deselected. The 16 chains
run from scan_in[i] to scan_out[i]. In func scan_out is not defined.

With scan_mode at 1 and scan_en at 0, as in the capture cycles of a scan
test, the block works as in func except that every SRAM is deselected, so
the fields of the records are not defined, but each pulse still gives one
record. Each reset pin then acts on its logic directly, on release as on
assertion, and the synchronizer delays of section 6 fall away.
The pass-through carries every beat from the one offered at the first
core_clk edge after core_rst_n rises. After a core reset alone with ENABLE at
1, s_axis_tready rises two core_clk cycles earlier than in func. A local
access that starts in the first apb_clk cycle after apb_rst_n rises has no
wait state. Either pin then resets both halves of the clock-domain bridge at
once, not at their clock edges.
