=========================================
route_08 and route_09: extracted timing
=========================================

route_08 is the first run whose route stage times its last repair and its
reports on the extracted wires (``extract_parasitics -for_timing``). It took
the RTL with the review fixes and the flat write crossbar, the port buffers
and the antenna stage. route_09 added the north keep-out of 50.7 um that the
top macros' capture strips needed, and the rename of a net that had kept a
port's name. route_09 is the base layout of the release.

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
