=============================================
place_02: placement with setup repair
=============================================

The flow of place_01 with setup repair after detailed placement, on the
netlist of synth_01 (78,192 cells; place_01 had 77,515).

1. Results
==========

The table compares the two runs.

================================== =========== ===========
Figure                             place_01    place_02
================================== =========== ===========
Setup WNS (ns)                     -2.38       +0.20
Setup TNS (ns)                     -277        0
Cells without taps                 102,025     103,698
Cell area (mm2)                    0.928       0.955
Global route overflow (tracks)     42,011      49,078
Starting utilization               29.5%       29.7%
================================== =========== ===========

The worst remaining endpoints are the magnitude cross sums
(``u_measure.g_power[*].u_power.cross_sum_q``), the CORDIC rotation stages
(``u_refgen.u_rotate.stage_value``), the lane base registers and the bank
data pins behind the write crossbar, all between +0.20 and +0.26 ns. Repair
added about 25,000 cells over the synthesized netlist (19% area in timing
driven placement, then 4,684 buffers and 35,608 resizes), so the RTL paths
of place_01 still need their fixes.

2. Congestion
=============

The overflow by region, from the global route report::

    row channels, bank columns          18225
    spine                               16744
    band                                 4391
    west column channel                  2818
    east column channel                  2186
    north strip                          2022
    band channel                         1987

The map shows the east bank row channels in red. The magnitude units of the
measurement were placed in the measurement slot, so read data of all eight
banks crosses the east bank column. Most lane cells went into the band below
the spine, and much of the reference builder into the spine.

3. Next
=======

Placement regions for the lanes and magnitude units (spine) and the
reference builder (west), then the global route again. Not checked yet:
clock tree, hold, detailed routing, and the shift mode timing.
