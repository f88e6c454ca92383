============================================
route_01 and route_02: tree and global route
============================================

The flow from placement to global route on the kept settings: clock tree
with repair at both corners (cts_05 on place_10, cts_06 on place_11), then
the route stage (``flow/route.tcl``), which stops after the global route when
it overflows. Both runs stopped there, so neither reached antenna repair,
detailed routing, fill or the GDS.

1. Results
==========

The table gives the figures of each stage. Setup is at the slow corner and
hold at the fast corner, with parasitics estimated from the placement after
the tree and from the global routes at the route stage, before its repair.

=================================== ============ ============
Figure                              route_01     route_02
=================================== ============ ============
Placement                           place_10     place_11
core_clk latency (ns)               5.26 - 5.53  5.58 - 5.83
core_clk skew (ns)                  0.27         0.25
apb_clk skew (ns)                   0.01         0.02
Clock buffers, core_clk             833          n/a
scan_en buffers                     1,079        n/a
Setup WNS after the tree (ns)       +0.08        -0.27
Setup TNS after the tree (ns)       0            -0.9
Hold WNS after the tree (ns)        +0.10        +0.10
Global route overflow (tracks)      30,851       30,260
Overflow in the spine               11,034       11,586
Overflow in the bank row channels   11,067       10,510
Setup WNS on global routes (ns)     -4.05        -1.46
Hold WNS on global routes (ns)      +0.01        -0.14
=================================== ============ ============

The scan_en tree of route_01 has 1,079 buffers to 11,835 scan enable pins,
with a fanout of 38 at most. The tree builder reports a latency of 5.58 to
5.83 ns, a skew of 254 ps and a largest slew at a register of 167 ps, and
expects routing to add 261 ps of skew (tools/logs/clock_trees.rst,
section 1).

With the free placement the skew came down from 0.59 ns (cts_04) to the
0.25 ns limit, once the capture registers and their multiplexers sat at the
SRAM pins. The setup loss from the placement to the global routes comes from
routes that detour round the overflowing channels, so it is not judged until
the overflow is gone.

2. Capture paths
================

The setup misses left after the tree of route_02 are read paths into the port
1 capture registers of ``u_record0`` and ``u_refspec0``::

    u_record0.u_macro/dout1[19]          11.369 ns
    wire46965, max_cap46915 ... rebuffer40631   eight buffers
    _066538_ (a22o, enable multiplexer)
    u_record0.p1_rdata[19]/D             14.528 ns   slack -0.268 ns

Both ports face the north edge, where the capture strip has only four rows
(13.7 um) beside the 30 um keep-out. Repair buffers, which belong to no
region, find no room there and are legalized at the two ends of the strip,
so the chain runs to and fro along it. A trial that also moved each enable
multiplexer under its pin (route_04) did not help (-1.59 ns at
``u_refspec0.p1_rdata[12]``, whose buffers stand at x = 176 to 595 um) and
was taken back.

3. Open
=======

Global route overflows by about 30,000 tracks, mostly in the spine and the
bank row channels, so detailed routing, antenna repair, fill and the GDS were
not run on the design. ``u_refspec0`` port 1 still has ten data pins over
their 30 fF load limit (at most 50 fF) after the tree. Not checked: clock-pin
slew at the typical corner, port skew, the shift mode, and any figure of
the sign-off command.
