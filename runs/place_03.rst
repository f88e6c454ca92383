==================================================
place_03 to place_11: placement regions
==================================================

These runs place the synthesized netlist with placement regions made by
``flow/regions.tcl``. Registers are assigned to a region by their RTL path,
and every logic cell takes the region of the nearest register or macro input
that it feeds. The candidate regions are the lane spine, the band under the
west column (capture writer and reference builder), a measurement region, a
60 um strip at each end of the band for the pass-through stages, and one strip
beside the data pins of every SRAM read port for its capture registers. The
layer adjustments (0.45, 0.35, 0.10 and 0.10 on met1 to met4) act on the
global route only.

Place_03 used the netlist of synth_01 (78,192 cells). From place_04 on, the
netlist is synth_02 (76,164 cells, 11,833 registers), synthesized after the
unread low bits of the lane's post-adder register were dropped from the RTL.

1. Floorplan fix
================

Place_02 had no rows between ``u_record1`` and ``u_refspec1``. Their top edges
were snapped to the 6.9 um grid, which pushed ``u_refspec1`` one step up for
0.02 um below the stack floor and left a 52.7 um channel, 12.7 um between the
halos. Rows that short get no taps and were removed, so the port 0 capture
registers of ``u_record1`` were placed far from the data pins, and those pins
exceeded their capacitance limit. Place_03 to place_09 accepted a bottom edge
up to 0.05 um below the floor, which the floorplan check then failed
(``u_refspec1`` at 370.86 um against 370.88). From place_10 on, the macro tops
sit 0.82 um above the grid instead of 0.80, so the lowest 2 kB macros end
exactly on the floor and every row channel of the west column is 59.56 um
wide.

2. Runs
=======

The table lists what each run held to a region. Every run has the band ends
and the capture strips as well.

======== ==================================================================================
Run      Unit regions and placer settings
======== ==================================================================================
place_03 Spine: transform and magnitude units. West: band and west column channel.
         Slot: rest of the measurement. Density 0.55, no routability mode.
place_04 As place_03 with reduction and walk in the spine, the spine extended over the
         band under both bank columns, and the west column channel left free.
place_05 Spine from the south edge to the north edge, holding the transform and the whole
         measurement but division, decibel conversion and FIFO. Routability mode on.
place_06 As place_05 with the measurement control back in the slot.
place_07 As place_05 with the transform left free.
place_08 As place_05 with the measurement but its front end in the band east of the
         spine, and the result pins moved down beside it.
place_09 No unit regions. Density 0.62, routability mode on.
place_10 As place_09 with every cell that reads an SRAM data pin in the capture strip,
         and macro tops 0.82 um above the 6.9 um grid.
place_11 As place_10 with the result pins back at 0.60 to 0.72 of the east edge.
======== ==================================================================================

3. Results
==========

The table gives global route overflow in tracks by region, from
``build/flow/place/regions.rpt``, and setup slack at the slow corner with
ideal clocks after repair. Spine density counts the cell area in the spine
rows above the band.

======== ======= ====== ========= ====== ============ ============ ====== ======= =====
Run      Total   Spine  Bank rows Band   East channel West channel Over   Spine   WNS
                                                                   macros density (ns)
======== ======= ====== ========= ====== ============ ============ ====== ======= =====
place_02 49,078  16,744 18,225    4,391  2,186        2,818        265    48%     +0.20
place_03 106,069 43,723 27,434    27     7,223        11,450       15,088 55%     +0.08
place_04 156,276 30,957 48,380    10,656 20,509       5,127        26,560 53%     -0.65
place_05 95,299  40,206 21,273    5,354  8,470        8,316        6,788  70%     -0.81
place_06 144,209 39,248 40,545    4      18,399       5,790        23,370 60%     -0.04
place_07 145,966 10,499 28,294    30,860 23,722       12,976       22,651 32%     -0.08
place_08 210,354 39,420 51,883    30,736 18,111       8,867        43,462 60%     -2.38
place_09 51,002  22,524 18,133    2,775  4,843        524          929    58%     +0.10
place_10 27,238  8,300  9,885     796    3,809        3,258        379    56%     +0.17
place_11 34,042  10,913 12,554    3,473  619          876          141    51%     +0.23
======== ======= ====== ========= ====== ============ ============ ====== ======= =====

4. Diagnosis
============

The SRAM views block met1 to met4 over 97% of their area, and met5 belongs to
the grid, so no signal crosses a macro. Everything between the spine and the
outer columns runs through the three row channels of a bank column, the
north strip and the band. The nets of the worst gcells were traced through
buffers to their registers:

- place_04: most run between the measurement registers in the slot and the
  magnitude, reduction and walk logic in the spine, in both directions.
- place_05 to place_06: the walk and reduction results (about 300 bits) and
  the measurement control cross the east bank rows whichever side of the
  split the slot is on (row channels 21,273 against 40,545 tracks).
- place_08: the east bank rows fill with read crossbar, write crossbar and
  repair buffers that belong to no region, once the band below the spine is
  crowded with the measurement.

Every unit region made the overflow worse than a free placement. Held to the
spine, the lanes and the measurement front end fill it to 60 to 70%, and the
spine overflows by about 40,000 tracks. Pushed out of it, they fill the band
or the channels instead (place_04, place_07, place_08). The free placement
(place_09) spreads the spine to 58% on its own and overflows least.

5. Decision
===========

The free placement is kept: the pass-through strips and the capture strips
are made, and the unit regions are reported as budgets only (section 3.2 of
the floorplan). Pulling every reader of an SRAM data pin into the capture
strip and putting the lowest macros back on the band channel's edge halved
the overflow (place_10). Moving the result pins next to the east end of the
band (place_10) against their first place beside the measurement slot
(place_11) changed the east column channel as expected (3,809 against 619
tracks), while the other regions moved by as much again with no cause in
them, so the placements vary by about a quarter from any change. The result
pins stay beside the slot, where the free placement puts the measurement.

The overflow left, about 11,000 tracks in the spine and 12,500 in the bank
row channels, is structural: the spine and its row channels do not carry the
four lanes with their crossbars and the measurement at this outline. The
levers left are the spine width (the outline has about 0.2 mm2 of room under
the 7 mm2 limit) and the lane count.

6. Review items R9, R10 and R12
===============================

The table gives the figures that the design review asks of the first
placement and global route, for place_11. Utilization is that of
``scripts/check_floorplan.py``, which passed on this placement::

    ok    outline 3002.0 x 2260.3 um = 6.785 mm2, limit 7.00 mm2
    ok    core aspect 1.3320, west-east long side (4:3)
    ok    utilization 35.3% of the core less macros and halos, at most 55%

=============================================== ================
Figure                                          place_11
=============================================== ================
Spine rows filled (R9)                          51%
Global route overflow in the spine (R9)         10,913 tracks
Global route overflow in the band (R10)         3,473 tracks
Global route overflow in the band channel       2,792 tracks
Utilization of the core less macros and halos   35.3%
Global route overflow by channel (R12)          section 3 above
=============================================== ================

Not run on these placements: detailed routing, since no global route is free
of overflow.
