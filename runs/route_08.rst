=========================================
route_08 and route_09: extracted timing
=========================================

route_08 is the first run whose route stage times its last repair and its
reports on the extracted wires (``extract_parasitics`` with the router's own
argument, ``tools/README.rst``). It took the RTL with the review fixes and the
flat write crossbar, the port buffers and the antenna stage. route_09 added
the north keep-out of 50.7 um that the top macros' capture strips needed, and
the rename of a net that had kept a port's name. route_09 is the base layout
of the release.

1. Results
==========

The table gives the figures of both runs. Setup is at the slow corner and
hold at the fast corner, on extracted wires from the route stage on.

================================= ============ ============
Figure                            route_08     route_09
================================= ============ ============
Placement                         place_22     place_23
Overflow at placement (tracks)    4,563        11,211
Setup after the tree (ns)         -0.70        -0.43
Global route overflow (tracks)    5,051        11,517
Router violations                 0            0
Setup WNS, routed (ns)            -1.487       +0.008
Setup TNS, routed (ns)            -6.2         0
Hold WNS, routed (ns)             +0.124       +0.113
Antenna repeaters                 1            27
Setup WNS after the antennas (ns) n/a          +0.006
================================= ============ ============

In route_08 the worst path was the read of ``u_bank4`` port 1 into its
capture register, -1.487 ns, with ``u_refspec0`` port 1 at -0.451 ns: the
capture strips of the top macros had five rows along the north edge, and
repair buffers found no room in them::

    -1.487 u_bank4.u_macro  u_bank4.p1_rdata[21]$_DFFE_PP_
    -0.451 u_refspec0.u_macro  u_refspec0.p1_rdata[21]$_DFFE_PP_

With the macro stacks 20.7 um lower (three steps of the row grid, taken from
the band, which is 18% full) every strip has eleven rows, and route_09 meets
setup. Its global route overflow, 11,517 tracks, is over the 10,000 that the
flow then allowed, and the detailed router cleared it in its own iterations
with no violation, as it had cleared 5,051 in route_08. The limit is 20,000
since.

2. Antennas
===========

The antenna stage first read the routed DEF with the kit's LEF views and
found nothing in route_09, while the sign-off command (run signoff_02) found
27 nets, for example::

    fail nets: 27 nets break an antenna rule: s_axis_tdata[29] on met4 at
    input21414/A (ratio 3509.74, at most 2773.88), ... net11544 on met3 at
    u_bank1.u_macro/addr0[2] (ratio 3137.73, at most 2773.88) and 24 more

Read with the platform's LEF views, which the sign-off command uses, the same
check finds the same 27. The stage now reads those views, puts a buf_8 at
each failing pin and routes again: 27 repeaters, no violation left, no
router violation, and slack unchanged.

3. Sign-off run signoff_02
==========================

signoff_02 ran on route_09 before the antenna repeaters and was stopped
after its first checks, once the antenna failure was known. Passed: lock,
design, size, structure, equiv, crossings, placement, coverage and bench.
Failed: antenna (27 nets, above). Not reached: the other checks, which
signoff_03 ran on the final layout.

4. Sign-off run signoff_03
==========================

signoff_03 is the whole sign-off run on route_09 with its 27 antenna
repeaters, in both modes at the slow, typical and fast corners. Its verdict
line::

    SIGNOFF FAIL pcv_top-base (not signed off): 27 passed; failed: clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Timing is met everywhere (slack, 45 of 45 items: setup +0.064 ns, hold
+0.111 ns, with the SRAM paths as estimates on typical-only views), DRC and
LVS are clean, and so are antennas, crossings, equiv, rtl, gatesim, bench,
coverage, mutants, power (337 mW, an estimate), IR drop, grid, routing and
the macros. The failing lines::

    fail slew/func/ss_100C_1v60: 160 pins over; worst antenna_repeater39942/A
         3.083 ns (at most 0.75), ANTENNA_118/DIODE 3.083 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 26 pins over; worst rebuffer7699/Y
         674.3 fF (at most 360.7), rebuffer8872/Y 519 fF (at most 360.7)
    fail capacitance/func/ff_n40C_1v95: 19 pins over; worst
         u_record0.u_macro/dout1[14] 46.6 fF (at most 27.56)
    fail port_skew/func/ss_100C_1v60/core_clk: 0.55264 ns (at most 0.5),
         u_passthru.stage1_valid$_DFF_PP0_/CLK at 5.472, mean 6.024
    fail slew/func/tt_025C_1v80: 295.71 ps (at most 150),
         u_capture.wr_data[14]$_DFF_P_/CLK; 23 of 9619 pins over

The same slew, load and clock lines fail in the shift mode. The slew and
load misses sit on nets that the antenna stage and the route stage's last
setup repair changed after the last repair of slew and load: a repeater's
input takes the whole long wire from a driver sized for a short one.

The own scripts on this layout (``make layout-checks``, reports in
build/flow/reports): the floorplan check passes (26.8% final utilization,
no signal wire above met4, 16 chains of 16), the scan shift simulation
flushes all 16 chains (9,619 flops, no mismatch), and the clock report times
every SRAM clock pin and read capture register (core_clk latency 4.9 to 5.8 ns
at the slow corner with derates, apb_clk 2.66 to 2.98 ns).

5. route_10
===========

route_10 added a slew and load repair after the route stage's last setup
repair and after the antenna repeaters. The antenna stage's repair, on
global-route estimates, left setup at -0.449 ns and hold at -0.009 ns after
extraction, so both changes were taken back, and route_09 stays the base
layout. Its slew and load misses are open.
