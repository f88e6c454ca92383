=========================================================
place_12 to place_17: measurement slot, spine and lanes
=========================================================

These runs follow place_11 (34,042 tracks of global route overflow at four
lanes). The nets of the worst gcells of route_02 were traced through buffers
to their registers. In the east bank row channels most of them were the
measurement's word registers and magnitude outputs (``u_measure.word_q``,
``u_measure.g_power[].u_power.power``), 256 bits each, which the free
placement carried from the spine to the logic it had put into the measurement
slot. In the spine the overflow was vertical, up to 260 tracks per 50 um
square between the band and the bank3 and bank7 row, from the read and write
crossbars of four lanes, the spectrum reads and the lanes spread into the
band.

Three changes were judged, alone and together:

* Slot without rows. The slot below the twiddle table keeps rows only in a
  40 um strip at its top and bottom, for the read capture strips of the
  macros above and below, so the magnitude units, the walk and the reduction
  stay beside the banks that they read.
* Wider spine. The outline takes the height of the macro stack and the width
  that the 7 mm2 limit leaves, 3095.3 x 2260.3 um (6.996 mm2, core aspect
  1.375), which widens the spine from 455 to 549 um.
* Two lanes. LANES = 2 halves the lanes and the lane side of both crossbars.

1. Results
==========

The table gives the global route overflow at placement and the setup slack at
the slow corner with ideal clocks after repair.

======== ===== ======= ====== ========== =========== ======== ========
Run      Lanes Spine   Slot   Cells      Overflow    Spine    WNS (ns)
               (um)    rows   (no taps)  (tracks)    density
======== ===== ======= ====== ========== =========== ======== ========
place_11 4     455     yes    99,740     34,042      51%      +0.23
place_12 4     455     no     105,551    80,811      n/a      +0.09
place_13 4     549     no     101,253    37,081      n/a      +0.29
place_14 4     549     yes    100,490    38,226      n/a      +0.16
place_15 2     455     yes    77,299     15,388      n/a      +0.20
place_16 2     455     no     76,819     12,046      49.4%    +0.33
place_17 2     549     no     74,898     3,563       48.4%    +0.34
======== ===== ======= ====== ========== =========== ======== ========

At four lanes the slot without rows pushed the measurement into the spine,
which then overflowed by more than twice as much (place_12), and the wider
spine only brought it back to the level of place_11 (place_13 and
place_14). At two lanes the spine routes: in place_16 the overflow left is
in the east bank row channels (5,038 tracks) and the west column channel
(1,691 tracks), and the wider spine of place_17 also lowers both (2,138 and
923 tracks) and leaves 423 tracks in the spine. The regions of place_17 are::

    region                             overflow     gcells     cell um2
    band                                      9         23       142518
    row channels, bank columns             2138        655        34529
    spine                                   423        445       454521
    west column channel                     923        448        18094
    total                                  3563

The bank row overflow of place_17 is in the channel between ``u_bank7`` and
``u_bank6``, where the placer put lane tag registers and the spectrum read
addresses cross to ``u_refspec2`` and ``u_refspec3``. The west column
channel carries the record read data to the reference builder's vectoring
unit and to the lanes.

2. Decision
===========

LANES = 2, the wider spine and the slot without rows are kept. Four lanes
overflowed by 30,000 tracks or more in every floorplan tried (place_03 to
place_14), and the lane count is the parameter that the specification
leaves open for this. At two lanes the workload run gives 8,122 cycles per
pulse against the limit of 9,600, and the block synthesizes to 58,083 cells
(synth_03). Two-lane placements vary as much as the four-lane ones, so the
figures above are single runs.

Not judged on these placements: the clock tree, routing and timing after
the tree.
