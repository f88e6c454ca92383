=====================================
Cavaillon-PCV design review findings
=====================================

1. Findings
===========

The implementation plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below was shown with a
failing case, and the plan was changed for each. The last column names the
test or run that covers it. A row marked open has no landed test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 16-sample pulse written over a 512-sample one reads stale words 16 to
       511 into its FFT. The reference area likewise keeps an older spectrum.
     - high
     - The length travels with each record and waveform, and both stage-0
       read paths return zero at or above it (specification 3.2).
     - Bench run ``test=lengths`` (512, another pulse, then 16 samples in the
       same record); gate-level runs start from random SRAM contents.
   * - R2
     - The correlation peak sits at address 0, so every mainlobe wraps.
     - high
     - The multiply pass negates odd bins, moving lag m to address 512 + m
       (specification 5.4).
     - Bench run ``test=delays`` (-0.3, 0 and +0.4 sample).
   * - R3
     - At two lanes the read-out outlasts the stage it hides behind, and bank
       port 1 gets two users.
     - medium
     - Eight magnitude units at either lane count, and no bank-reading stage
       starts during the read-out (specification 7.2).
     - RTL assertions ``bank_port1_one_user`` and ``bank_port1_owner`` in the
       transform engine, active in every bench run, including
       ``test=workload``. A copy without the read-out hold fires them.
   * - R4
     - A reset of one domain alone puts the APB handshake out of step (replayed
       or invented accesses, false irq).
     - high
     - Every bridge flop is reset by the AND of both resets, released in each
       domain. A caught access ends with PSLVERR (interface 6).
     - Bench run ``test=reset_sweep`` (each reset alone in every cycle of a
       register write, a twiddle write and a read, at minimum length, alone
       and together).
   * - R5
     - After a long result stall two inverse FFTs start for one FIFO slot.
     - high
     - An inverse FFT starts only with a reserved FIFO slot and an idle
       measurement unit (specification 7.1).
     - Bench run ``test=stall`` (res_ready low for 30,000 cycles, then one
       beat at a time).
   * - R6
     - Degenerate pulses (1 or 2 samples, all zero) divide by zero or never
       end the walk.
     - medium
     - Short flag below 16 samples, no-signal flag at zero peak, bounded
       passes (specification 6.5).
     - Bench run ``test=lengths`` (1, 2, 3, 15, 16 samples, all zero, peak at
       the extent edge).
   * - R7
     - Setup or twiddle changes in mid-pulse, and a core reset in mid-pulse,
       corrupt or misnumber pulses.
     - high
     - Setup and twiddle writes only while disabled and drained, checked in
       the core; discard up to the first tlast after a core reset
       (interface 5.3, 6.2).
     - Bench runs ``test=regs``, ``test=apb_reset`` and ``test=core_reset``
       (reset at beat 201).
   * - R8
     - A full-scale forward butterfly overflows with a one-bit step.
     - medium
     - Step of 0, 1 or 2 bits from the block maximum, with input maxima for
       stage 0 (specification 5.3).
     - Bench run ``test=fullscale`` (no saturation, records equal to the
       model's). The ``test=delays`` run adds an altered twiddle table.
   * - R9
     - A 300 um lane spine holds two lanes, not four.
     - high
     - About 450 um of spine at four lanes, magnitude units beside the read
       crossbar.
     - Run place_11 (runs/place_03.rst, section 6): spine rows 51% full, but
       10,913 tracks of global route overflow in the spine. Still failing,
       listed as open.
   * - R10
     - A 200 um pass-through band overflows.
     - high
     - A band of about 300 um with a 60 um channel above it.
     - Run place_11: 3,473 tracks of overflow in the band and 2,792 in its
       channel, still failing and listed as open. The pin-order check of both
       edges passes in ``scripts/check_floorplan.py`` (CI).
   * - R11
     - Macros flush with the core edge block their own pins.
     - high
     - At least 30 um between a pinned macro edge and the core edge.
     - Floorplan check of keep-outs in CI (``scripts/check_floorplan.py``),
       seen to fail on a macro 0.02 um inside a channel. Zero router
       violations at every SRAM pin is open until detailed routing runs.
   * - R12
     - The 55% outline is smaller than the region sums.
     - high
     - A region-by-region area budget, and the first placement decides.
     - Runs place_01 to place_11 (runs/place_03.rst): the planned columns
       need a 6.675 mm2 core, above the 55% rule's 5.46 mm2, so the outline
       follows the columns (6.785 mm2 die, 29.7% starting utilization by the
       project's script). The overflow of every channel is in the run
       records. Open.
   * - R13
     - Butterfly cycle 3 misses the slow corner by 0.8 ns.
     - high
     - Booth recoding in cycle 2, four reduction levels in cycle 3, two and
       the final adder in cycle 4 (specification 8).
     - Run place_11: placed setup at the slow corner +0.23 ns after repair,
       within the 5% bound; the lane stages were within 1.1 ns before repair
       (runs/place_02.rst).
