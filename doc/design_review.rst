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
       the core; the rest of a pulse that a core reset alone cut is discarded
       up to its tlast, whatever ENABLE does (specification 4.1, interface
       5.3, 6.2).
     - Bench runs ``test=regs``, ``test=apb_reset`` and ``test=core_reset``
       (reset at beat 201; then a source paused at beat 101 with ENABLE
       cleared and set again after the reset, ENABLE cleared in mid-pulse
       before the reset, a reset between pulses and a reset of both domains).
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
       crossbar. Four lanes overflowed in every floorplan tried, so LANES is
       2 with a 549 um spine (specification 1.1).
     - Runs place_11 to place_17 (runs/place_03.rst, runs/place_12.rst):
       at four lanes 30,000 tracks of overflow or more; at two lanes and
       549 um the spine rows are 47% full and route_09 routes with no router
       violation (runs/route_08.rst).
   * - R10
     - A 200 um pass-through band overflows.
     - high
     - A band of about 280 um with a 60 um channel above it.
     - Run route_09: 3,628 tracks of global route overflow in the band and
       843 in its channel at placement, all cleared by the detailed router
       with no violation; the pass-through's two stages meet setup and hold
       at every corner in the sign-off run signoff_02. The pin-order check of
       both edges passes on the routed DEF (``scripts/check_floorplan.py``).
   * - R11
     - Macros flush with the core edge block their own pins.
     - high
     - At least 30 um between a pinned macro edge and the core edge, 50.7 um
       at the north edge.
     - Floorplan check of keep-outs in CI (``scripts/check_floorplan.py``),
       seen to fail on a macro 0.02 um inside a channel. Run route_09: the
       detailed router ends with no violation at any pin, SRAM pins
       included, and the sign-off run's DRC and LVS checks are in
       runs/route_08.rst.
   * - R12
     - The 55% outline is smaller than the region sums.
     - high
     - A region-by-region area budget, and the first placement decides.
     - Runs place_01 to place_17: the planned columns with a routable spine
       need a 6.884 mm2 core, above the 55% rule's 5.09 mm2, so the outline
       follows the columns and the 7 mm2 limit (6.996 mm2 die, 20.5%
       starting utilization). The miss stands in the pending items.
   * - R13
     - Butterfly cycle 3 misses the slow corner by 0.8 ns.
     - high
     - Booth recoding in cycle 2, four reduction levels in cycle 3, two and
       the final adder in cycle 4 (specification 8).
     - Run place_11: placed setup at the slow corner +0.23 ns after repair,
       within the 5% bound; the lane stages were within 1.1 ns before repair
       (runs/place_02.rst).

2. Second review
================

A second reading of the plan against the requirements found the cases
below. Each was run on the design as it stood, and the table gives the
outcome in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R14
     - Back-to-back 512-sample tones: the read-out of pulse n, with its wide
       mainlobe, outlasts stage 0 of pulse n+1, and reference stage 0 of
       pulse n+2, which only writes the banks, overwrites the frame during
       the mainlobe walk.
     - high
     - A frame is handed to a job only after readout_done, which follows the
       last read of the last pass. All three read-out passes read the banks,
       and every stage writes only its own job's frame (specification 7.1,
       7.2). The RTL already held this, so no change was needed.
     - Bench run ``test=fullscale``, case tones (tones and chirps back to
       back, records equal to the model). Assertion ``measured_frame_kept``
       in every run. With the frame freed at the start of the read-out it
       fails, and without assertions the first back-to-back record already
       differs from the model in PSL and ISR.
   * - R15
     - A bank-side write register makes a butterfly 9 edges from bank read
       to bank write, against the 8-cycle bound. A check that stops at that
       register reports 8.
     - high
     - There is no bank-side register. The write crossbar drives the bank
       pins in cycle 7 and the macro samples them at edge 8 (specification
       8). The lane output to ``din0`` path meets 9.43 ns with 0.22 ns of
       slack after clock-tree synthesis, SRAM setup included.
     - ``make bench-pins`` binds a monitor to the ``u_bank*.u_macro`` pins
       in the workload run: 344,064 in-place writes, each exactly 8 edges
       after its read, and no read of a word with its write in flight
       (``FIGURE butterfly_read_to_write 8``). With a write register added
       it reports 9 and fails. On the laid-out netlist of route_09 the
       same run passes with the same figures (``make layout-checks``).
   * - R16
     - Either reset pin cleared the far half of the clock-domain bridge
       asynchronously while that domain kept running. An APB reset changed
       the access lines into the core registers between edges (a twiddle
       write could take a partly cleared address), and a core reset changed
       the answer lines that the live APB state machine samples (it could
       drop waiting without pready and hang). A core reset also dropped the
       twiddle table's write enable and address select between edges, so a
       table write could land on another entry, and the table outlives a core
       reset.
     - high
     - Each bridge half enters and leaves the AND of both resets at its own
       clock edges (``pcv_bridge_reset_sync``, no asynchronous clear). The held
       request and answer words have no reset. The twiddle load port takes the
       bridge's core-side reset and loads its address and data with every
       access. Both clocks must run in reset, 80 ns still suffices, and an
       answer already on its way may end with OKAY up to the fourth apb_clk
       edge (interface 6.1, specification 9).
     - RTL assertions ``access_at_clock_edge``, ``response_at_clock_edge`` and
       ``table_port_at_clock_edge``, active in every bench run and carried by
       ``test=reset_sweep``, ``test=core_reset`` and ``test=apb_reset``. Each
       keeps the time of the last rising edge of its clock and fails on a
       bridge line or load-port register that changes at any other time, in
       either half of the cycle. A copy with the old bridge resets (the
       synchronizer flops cleared by the pin, as in ``pcv_reset_sync``) stops
       ``test=reset_sweep``, ``test=core_reset`` and ``test=apb_reset``. Run on
       past each failure, it fails them 175 times in ``test=reset_sweep``
       where the former low-half checks failed 85 times, and twice in
       ``test=core_reset`` where those never failed. A copy with the load port
       on the core reset fails ``table_port_at_clock_edge`` twice in
       ``test=reset_sweep``, once before.
   * - R17
     - Reference FFT stage 9 and a waveform build of the next pulse need
       spectrum port 0 at the same time (five writes a cycle for four
       ports), so waveform or spectrum words are lost.
     - high
     - The builder starts only when no stage 9 is running or draining, and
       stage 9 starts only when the builder is idle, so neither loses or
       stalls a write (specification 7.2). The RTL already held this. The
       builder then waits about 260 cycles in back-to-back traffic, within
       the throughput margin.
     - Bench run ``test=basic``, case gaps: eight pulse pairs with the gap
       swept from 1,725 to 3,664 cycles (the build ends before stage 9,
       holds it back in five pairs, waits for it, or follows it), records
       equal to the model, with assertion ``spectrum_port0_owner``. With
       stage 9 no longer waiting for the builder, the assertion fails and a
       record differs from the model, while the workload, random and lengths
       runs still pass.
   * - R18
     - With setup held in APB registers and copied into the core when the
       synchronized enable rises, an APB reset returns the setup to its
       defaults, and an enable written at once loads them while pulse n is
       still in progress, so its record mixes two setups.
     - medium
     - None needed in the design as built. SETUP, CHIRP_START and CHIRP_RATE
       live in the core, survive an APB reset and can be written only while
       disabled and drained, so no copy is taken at the enable. A CTRL write
       always ends with OKAY, and 1 over 1 changes nothing (interface 5.2, 7).
     - Bench run ``test=reenable``, outside the run list (APB reset in
       mid-pulse and after the last sample, ENABLE written in the first APB
       cycle after release and again while 1, records equal to the model's),
       and ``test=apb_reset``. A copy whose setup registers take the APB reset
       fails both.

3. Four-lane floorplan revision
===============================

The floorplan of the first full pass held two lanes only. Its revision at
four lanes, with the measurement's frame words taken at the read crossbar,
was reviewed twice with only the requirements and the changed plan: once as
a plan (R19 to R23) and once with the budgets of the first two arrangements
(R24 to R33). The run records in ``runs/place_24.rst`` hold the budgets and
results named below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R19
     - The 2 kB macros cannot join a row of four banks, so four macro rows
       stack to about 1,790 um of the 2,023 um core and leave one lane band
       of about 235 um between the bank rows, too little for the lanes, the
       crossbars and the pass-through.
     - high
     - Every arrangement gets a height, area and track budget before its
       run. The pass-through has a strip of its own along the south edge,
       and logic also takes the ends or the column beside the bank rows.
     - Budgets and overflow by region of place_24 to place_43
       (``runs/place_24.rst``, sections 1 to 3).
   * - R20
     - An outline above the locked 5.65 mm2, or a fall-back to two lanes,
       would set the target by routing.
     - high
     - The locked die limit stays. The chosen outline is the smallest at
       which the best four-lane arrangement routes, and its excess over the
       limit is a listed miss with its figure, its cause and the three
       arrangements tried.
     - Decision in ``runs/place_24.rst``, section 4, and the rows
       ``pcv_top:goals:die_area_um2`` and ``utilization_start`` of the
       pending list.
   * - R21
     - Banks west or east of a central crossbar have no data edge towards
       it, since the macros stay in N, FS, FN or S.
     - medium
     - Every bank lies directly above or below lane rows. The second
       arrangement has two 2 x 2 bank blocks, each with its own lane strip.
     - place_25, place_28 and place_33 to place_43 (arrangement B).
   * - R22
     - Halos that reach the core edge add about 0.043 mm2, so the 55% rule
       without them starts above 55%.
     - medium
     - The floorplan script computes the starting utilization with the
       halos as placed and grows the core until it holds 55%.
     - ``flow/floorplan.tcl`` outline report and the starting utilization
       of ``scripts/check_floorplan.py`` on the floorplan database.
   * - R23
     - A central crossbar must not pull the read capture registers with it,
       since a data pin can drive about 27.6 fF.
     - low
     - Each read port's capture registers keep their strip at the read
       edge, whole rows only, and are moved under their pins after global
       placement. Only the multiplexers sit in the column.
     - Electrical check at every SRAM data pin: signoff_quick3 and the whole
       sign-off run signoff_04 (``runs/route_18.rst``).
   * - R24
     - The face count of the first budget left out the measurement's 256
       frame bits, the twiddle words of far lanes and the read addresses.
       With them arrangement A needs 928 wires across the crossbar face
       against 321 tracks, more than any outline up to 7 mm2 gives.
     - high
     - Arrangement A is judged at 5.50 and 6.99 mm2 only. Arrangement B
       keeps the crossbars, the measurement and the lanes' shared logic in
       the column between the bank blocks, so the frame words never cross a
       strip face. Feeding the measurement from the lanes' own operands
       would change the read-out schedule and is not done.
     - place_24 and place_27 (A: 146,765 and 75,765 tracks of overflow)
       against place_28 and place_36 (B at 6.99 mm2: 9,046 and 7,807).
   * - R25
     - A 75 um pass-through strip has about 180 usable tracks for 265 wires
       and the 40 port 0 pins of each south row macro.
     - high
     - The strip is 127 um, its register columns are 130 um wide, and the
       south row keeps 40 um more room beside them. Pins over twice their
       minimum span made the router do worse and were taken back.
     - Overflow of the pass-through strip by run (``runs/place_24.rst``,
       section 3), and route_11 against route_13 to route_15 (router
       violations at the pin corners).
   * - R26
     - Any outline above the 55% one starts below 55% utilization (28.5%
       at 6.74 mm2), a second miss beside the die area.
     - medium
     - Both are listed in the pending list with their figures.
     - ``utilization_start`` and ``pcv_top:goals:die_area_um2`` in the
       pending list.
   * - R27
     - The lane region would be 116% full at the 55% outline.
     - medium
     - No density ceiling is set by region. The placement at the 55%
       outline is judged as it comes out, and arrangement B at 5.50 mm2
       fails legalization.
     - place_25 (B at 5.50 mm2: legalization 419 sites short).
   * - R28
     - Seven of each bank's eight port 1 address pins lie on its side and
       port 0 edge, away from the lane rows, and are in no budget.
     - medium
     - Counted in the gap and channel budgets of B. The gaps between the
       banks of a block show no overflow in the runs of B.
     - Region "between banks" in place_28 and place_33 to place_43.
   * - R29
     - The rows of the first budget add up to 1.1 um more than the core,
       and the macro tops do not lie on the 6.9 um grid.
     - low
     - Every macro's bottom is snapped so that its top lies 0.82 um above
       the grid, and the north channel takes the remainder.
     - ``flow/macros.tcl`` report of every run.
   * - R30
     - A 20 um capture strip does not fit the 17.9 um of rows in the south
       row channel.
     - low
     - A strip holds whole rows, at most half of a shared channel, and is
       widened to keep about twice its cells' area. Strips of 9.6 um with
       two whole rows failed legalization in place_30 and place_32.
     - place_30 and place_32 against place_33 to place_36.
   * - R31
     - Pins spread at 0.72 um lie off the met3 grid.
     - low
     - Every pin is snapped to a met3 track.
     - ``flow/pins.tcl`` and the pin checks of
       ``scripts/check_floorplan.py``.
   * - R32
     - In B the write buses reach the banks through the row channels, not
       the strip faces, and the channels had no budget.
     - low
     - Counted in the budget of B. A 90 um south row channel, which takes
       the lower banks' writes from the column, took 30 um from the lane
       strips and raised the overflow, so the channel stays at 60 um and the
       detailed router clears its corners.
     - Region "south row channel" in place_35 to place_38, and route_14.
   * - R33
     - The starting utilization of the first budget was 55.6% and 55.8%.
     - low
     - As R22.
     - As R22.

4. Review of release 1.0
========================

Release 1.0 was run again from a clean clone with the locked limits beside
it, ``make signoff`` in one call, and its results were read against the
README. Its findings besides the die area, each with the run that answers
it:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R34
     - The release run was two make calls, the checkout moved during it, and
       the lock check had no locked files to compare in the clone.
     - medium
     - A release is one ``make signoff`` call on one commit from a clean
       clone that lies beside the locked limits, the checkout not moved.
     - signoff_08 and signoff_09 (``runs/signoff_08.rst``) and release 1.1's
       run (``runs/release_1_1.rst``), each with the lock check passing.
   * - R35
     - The README named release 1.0 by a tag that the landed repository
       does not hold.
     - low
     - The README names each release by its commit hash.
     - README, sections 2 and 3.
   * - R36
     - core_clk's insertion delay at ss was three quarters of the period.
     - medium
     - The tree builder's skew limit lay below its own reserve for routing,
       so it padded every branch; the limit is raised above it, and the
       tree's cells of the pass-through strips stand among their registers.
       A planned trunk is not built.
     - cts_10 to cts_23 and route_24 to route_27 (``runs/cts_10.rst``), and
       the own clock report of release 1.1's run.
   * - R37
     - The flow's timing read setup -0.114 ns where the sign-off passed with
       +0.056 ns.
     - low
     - ``make corner-timing`` times each corner and mode in a session of its
       own with its own library and extraction rules. On release 1.1 the flow
       reads +0.146 ns where the sign-off reads +0.214 ns, and every corner
       and mode agrees within 0.083 ns; the flow's final repair still times
       the fast corner on max-rule wires, 21 ps optimistic for hold.
     - ``runs/signoff_08.rst``, section 4, and ``runs/release_1_1.rst``.

5. Review of the clock distribution plan
========================================

The planned trunk of the specification, section 9.1, was reviewed by an
engineer who had no part in it, against the requirements and the trials'
databases (cts_31 on release 1.1's placement and cts_32 on place_67). The
review timed cts_31's database on placement estimates before any repair, at
ss, tt and ff in sessions of one corner each. The trunk was not adopted
(``runs/cts_24.rst``, section 3), so each fix below stands for a later trunk,
and the released trees are covered by release 1.2's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R38
     - Latency against the port budgets and the bridge: the budgets count
       from the mean arrival and the crossings ignore latency, so the trunk
       changes neither. Port registers stood within 0.117 ns of the mean at
       every corner. The trunk's only gain is a smaller latency for the
       chip's tree, which it did not reach (4.98 ns at ss against 3.5).
     - low
     - Latency is given as an integration figure at ss, tt and ff, not as a
       reason for the trunk.
     - Sign-off clocks (port skew) of release 1.2; ``doc/integration.rst``,
       section 9.
   * - R39
     - Hold at ff across taps: a clkbuf_4 pad takes 0.215 to 0.24 ns at ss
       and 0.075 to 0.08 ns at ff, while wire-loaded stages scale by 2.1 to
       2.5, so taps balanced at ss spread by 0.165 ns at ff (target 0.15,
       builder 0.092). Func hold at ff before repair was -0.114 ns with 276
       ends (builder -0.054 ns, 53), 249 of them at the pass-through inputs
       in the most crowded strip.
     - medium
     - Pads are sized on the mean of the ss and ff arrivals, port registers
       are kept early at ff, and scan chains are stitched within a tap.
     - Trunk trials at ff with a count of hold cells; sign-off hold in func
       and shift at ff.
   * - R40
     - The plan puts the SRAM clock pins on the taps of their read capture
       registers, but the script assigns sinks by place only: of 18 read
       ports with capture registers, 2 share all 32 with the pin's tap and 9
       share none. The capture registers stood -0.158 to +0.270 ns from the
       macro pin at ss; no path failed (read half-cycle +1.97 ns at ss, write
       hold into the macros +0.155 ns at ff).
     - medium
     - Each macro clock pin joins the tap that holds most of its capture
       registers.
     - The SRAM lines of ``scripts/clock_arrivals.tcl``; sign-off setup on
       the read data paths.
   * - R41
     - Clock slew at tt: register pins stay at 106 ps at worst against the
       150 ps limit. Inside the trunk, inputs reach 0.34 to 0.48 ns, since
       the script measures a wire straight through the macros, which block
       met1 to met4; routed round them, six branches of 500 to 680 um become
       1,030 to 1,160 um and one passes the 1,300 um rule.
     - low
     - Wire lengths are measured round the macros' obstructions.
     - Sign-off slew at tt; the input slews of the trunk cells once routed.
   * - R42
     - Tracks: the trunk puts 28 mm of clock wire into the pass-through
       strip (builder 9.5 mm), 41 mm into the south row channel (33 mm) and
       110 mm into the lane band (75 mm), and column 2's 60 branch cells
       stand in one cluster of 65 x 27 um at the most crowded spot of the
       east lane strip.
     - medium
     - Branch cells are spread along the band, and the trunk stays out of
       the pass-through strip.
     - A global route of a trunk database with overflow by region against
       route_27.
   * - R43
     - Power and size: 70.7 mW of clock power at tt against 37.4 mW, and
       3,114 clock cells against 1,627, for no requirement. 21 taps have a
       single sink, and 36 taps of at most three sinks carry 160 of the 630
       pads.
     - medium
     - Small taps are merged into their neighbours; the trunk is not taken
       into the flow.
     - ``runs/cts_24.rst``, sections 1 and 3.
   * - R44
     - The tree builder's own latency report of a trial reads the earliest
       arrival at ff and the latest at ss in one session (1.74 ns against
       4.33 ns in a session of one corner).
     - low
     - Trial arrivals are read by ``scripts/clock_arrivals.tcl`` with one
       corner's library loaded.
     - ``runs/cts_24.rst``, section 1.

6. Review of the clock gating plan
==================================

The clock gating plan of the specification, section 9.2, was reviewed by an
engineer who had no part in it, against the requirements and the plan. The
review timed release 1.2's routed database at ss with the sign-off
extraction and simulated the kit's model of the gate cell. Each finding was
fixed before the gated level was laid out, and the table names the run or
test of release 1.3 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R45
     - Enable setup: the plan's 3 ns with a gate clock at most 1 ns early
       fails for enables that are not local registers. Release 1.2's
       pass-through stage-1 gate takes pt_in_valid from a port with a
       4.2 ns budget and a 1.45 ns hold delay cell, +0.645 ns at sign-off,
       with its gate clock 1.3 to 1.7 ns before its registers'. The
       capture writer's accept comes from s_axis_tvalid (3.3 ns budget),
       and a per-word strobe of the core registers passes ten levels of
       address decode.
     - medium
     - The target is set per class (section 9.2): register enables above
       1.5 ns, port enables met. The capture beat gate takes ready_q, a
       register, in place of accept; the core registers' gates take
       access_valid and access_write; the pass-through gate stays as
       released, its port enable timed by sign-off.
     - ``make gate-slack``: the enable slack of every gate at ss on the
       laid-out level; sign-off slack in func and shift.
   * - R46
     - SRAM read capture: the macro's dout has only falling-edge arcs, so
       static timing checks hold against the earlier rising edge, while
       the model holds dout only until the next rising edge. A gate adds
       0.58 ns at ss (0.18 ns at ff) to the capture clock, which already
       comes 0.13 to 0.44 ns after the macro pin at ss. No check would see
       the race.
     - high
     - The 594 capture registers stay on the free clock in the leaves of
       their macro's clock pin, as in section 9.1; the SRAM wrappers are
       not gated.
     - ``make layout-checks`` clock report with every SRAM clock pin and
       its capture registers.
   * - R47
     - Core registers: a gate per word in place of the byte strobe
       multiplexer would let a write with pstrb = 0001 overwrite bytes 3
       to 1, and a gate that opens before the write rule decides would let
       a refused write change a register.
     - medium
     - The configuration gate opens on access_valid and access_write, and
       the byte and write-rule multiplexers stay.
     - Bench run test=regs: all 16 strobe patterns on CHIRP_START and the
       refused SETUP, CHIRP_START and CHIRP_RATE writes while enabled.
   * - R48
     - Named enables miss load conditions. In the multiply pass the
       twiddle unit's read enable is 0 while lane_w loads the reference
       spectrum, and the reduction's running maximum and total are cleared
       by clear in cycles whose stage valid is 0.
     - medium
     - Each gate's enable is the OR of every load condition of its
       registers: the twiddle gate takes the crossbar's lane read valid,
       and the reduction's result gate clear or the last stage's valid.
       Section 9.2 names the built enables.
     - Bench run test=workload (12 pulses with multiply passes, falling
       peaks); the measurement unit bench.
   * - R49
     - A gate that never closes changes no output, so the mutation check
       proves such a mutant equivalent and replaces it, and no test would
       see the lost power.
     - medium
     - ``make gate-count`` compares each gate's share of cycles with its
       enable low on the workload with the table in tests/cases and fails
       beyond 2 points.
     - ``make gate-count``; seen to fail with the FIFO's slot-0 gate held
       open (enable low 0.000 against 1.000).
   * - R50
     - The specification's section 10 still puts the ECO in the rounding
       module, where the ECO revision writes the half-to-even increment at
       the stage-4 register inputs of pcv_bfly.
     - low
     - Section 10 restated.
     - None needed.

7. Review of the hold and clock tree recovery
=============================================

The revised clock sections of the specification (9 to 9.3), the scan order
after the tree and the hold repair settings were reviewed by an engineer who
had no part in the change, against the requirements. The review timed
route_41's final database at ff and ss in modes func and shift, on the
flow's extraction and on one made with the sign-off command's extraction
script from signoff_29's layout, and release 1.3's layout in the same two
ways. The table gives each finding, its fix and the run or test of release
1.4 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R51
     - The final hold margin of 0.125 ns took the 15 ps between the flow's
       and the sign-off extraction at the worst end alone. End by end,
       release 1.3's sign-off extraction read hold up to 79 ps below the
       flow's, and on route_41 ends that the flow read between 0.13 and
       0.15 ns lost up to 29 ps. An end that the repair leaves at exactly
       0.125 ns can read 0.096 ns at sign-off. route_41 read +0.122 ns in
       the flow and +0.109 ns on the sign-off extraction (signoff_29:
       +0.102 ns).
     - medium
     - The repairs on extracted wires aim at 0.135 ns, the 0.10 ns target
       and the worst drop near the margin (``final_hold_margin`` in
       ``flow/settings.tcl``). The flow's extraction is not yet the
       sign-off's own.
     - Sign-off hold at ff in the release run's base and ECO runs, at
       least +0.10 ns; ``make hold-classes`` on the sign-off extraction.
   * - R52
     - The last repair on extracted wires leaves 4 ends below its own
       margin (+0.1218 ns against 0.125 ns on route_41), while the
       antenna stage's summary, read with both corners loaded, reports
       +0.126 ns.
     - low
     - No change to the flow. The run record gives the one-corner figure
       of ``make hold-classes`` beside the summary.
     - ``make hold-classes`` (bands file) against the antenna stage's
       summary in runs/release_1_4.rst.
   * - R53
     - The SRAM read capture registers did not share a leaf with their
       macro's clock pin. On route_41 none of the 576 registers behind the
       dout pins did, and with the derates the capture clock came up to
       0.29 ns after the macro pin at ff and 0.80 ns at ss (u_bank1 port
       1). The macro's view has only falling-edge arcs on dout and its
       model holds dout for a hold time that it calls arbitrary, so no
       check sees this. Sections 9.1 and 9.2 described the plan's trunk
       taps, which are not built. Release 1.3 had the same tree.
     - high
     - ``flow/cts.tcl`` gives each SRAM clock pin a clkbuf_8 of its own
       beside the leaf buffer of its port's latest capture register at ss,
       on that buffer's input net, once the tree stands
       (``sram_leaves.rpt`` in the tree stage's folder). A buffer behind
       the leaf made the SRAM pins the latest sinks (spread 0.868 ns at ss,
       route_47), and one at the macro pin lengthened the leaf to 223 ps of
       clock slew (route_46). The latest capture register still comes up to
       0.25 ns after its macro at ss, against 0.45 ns in release 1.3, which
       stays open. Sections 9.1 and 9.2 restated. A derived macro view with
       a rising-edge arc on dout, which would make the lag a timed check,
       is not written.
     - ``make layout-checks`` SRAM clock report: each macro clock pin's
       arrival against its capture registers' earliest and latest at ss
       on the laid-out level.
   * - R54
     - Shift hops across branches hold at ff in both modes (worst hop
       +0.126 ns in the flow, +0.114 ns on the sign-off extraction), and
       the cause stands. Section 9.3 left out the early derate on the data
       path, so a hold cell buys back only 95% of its delay. The scan
       order counts a change of gate only, so 74 hops on one branch whose
       clock paths part more than 1 ns above them are not counted.
     - low
     - Section 9.3 states the data path's derate. The hops on one branch
       stay as they are.
     - Sign-off hold in mode shift in the release run.
   * - R55
     - The flow never times hold in mode shift, where the scan ports have
       hold checks. On route_41 scan_out[9] reads +0.123 ns at ff, below
       the margin that every other end is held to; release 1.3's sign-off
       read shift hold at ff as +0.123 ns.
     - low
     - No change. Sign-off times shift at every corner.
     - Sign-off slack in mode shift in the release run.
   * - R56
     - The chain list that the ECO's antenna stage reads is written once,
       after the tree, and not again when the antenna stage moves a chain
       end or an ECO adds a flop. A later ECO with a flop on a chain whose
       listed end is a synchronizer first stage would lose that flop from
       its chain in the chain end pass. The ECO script repairs no hold and
       does not stop on hold, although its cells sit between stage 3 and
       stage 4, which stand behind different gates.
     - medium
     - No change in this release. The ECO of this revision adds no flop,
       and route_41's 11,825 listed hops all match its netlist.
     - ``make eco-scan`` (scan shift through the ECO layout) and the ECO
       revision's whole sign-off run with hold, both in ``make signoff``.
   * - R57
     - Counts in the revised sections were wrong or not backed by a run:
       11,710 shift hops for 11,825, 11,693 register clock pins for
       11,697, a run record that did not exist, and placeholders in the
       plan table.
     - low
     - Counts corrected, run record runs/release_1_4.rst written, the
       plan table filled from the release run.
     - None needed.
