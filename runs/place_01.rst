==============================================
place_01: first placement, no setup repair
==============================================

The first placement of the full design: outline, macros, pins, grid, taps,
scan swap, timing-driven global placement, scan stitch, slew and load repair,
detailed placement and a global route for congestion.

1. Timing
=========

Setup at the slow corner missed by 2.38 ns (TNS -277 ns). The worst paths
are listed below.

============================================================ =========================================== ========
Startpoint                                                   Endpoint                                    Slack
============================================================ =========================================== ========
u_transform.g_lane[1].u_lane.out_tag[3]                      u_bank4.u_macro/din0[17]                    -2.38
u_transform.g_lane[2].u_lane.out_tag[5]                      u_bank5.u_macro/din0[30]                    -2.01
(write crossbar, lanes to banks)                             u_bank0, u_bank1, u_bank6 din0              -1.0 to -1.9
u_refgen.u_vector.stage_value[0]                             u_refgen.u_vector.stage_value[1][32]        -1.41
u_measure.word_q                                             u_measure.g_power[4].u_power.cross_sum_q    -1.21
lane stage 6                                                 u_transform.g_lane[*].u_lane.u_round.out_max -1.10
============================================================ =========================================== ========

The write crossbar path runs from the lane's output tag register through
about 30 cells of select and multiplex logic straight to the bank data pins,
with 9.5 ns of logic and wire; cycle 7 has no bank-side register. The CORDIC
vectoring stage and the magnitude cross sum are one adder too deep for the
period.

2. Congestion
=============

Global route overflowed by 42,011 tracks, mostly in the row channels of the
east bank column and in the spine (see place_02).

3. Fix
======

Setup repair was added after detailed placement (place_02), so that the
paths left are those that the RTL must fix. The write crossbar, the CORDIC
stage and the cross sum are reported for RTL changes.

The check of the floorplan also failed on this run: the 2 kB macros stood
29.9 um from the core edge, because their x was rounded to the site grid
towards the edge. Their position is now rounded away from the edge.
