=====================================================
route_05 to route_07: first routed passes and sign-off
=====================================================

route_05 took place_17 (two lanes, the wider spine, the slot without rows)
through the clock tree (cts_07), global route, repair, antenna repair,
detailed routing and fill, and the GDS was merged by KLayout. It is the
first layout of the block, and signoff_01 is the first whole run of the
sign-off command on it, in both modes at the slow, typical and fast corners.

1. Routing
==========

Global route left 3,807 tracks of overflow after the tree and 3,381 after
the repair. The detailed router cleared it in seven iterations::

    [INFO DRT-0199]   Number of violations = 7427.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 6048979 um.

No signal wire lies above met4 (``scripts/check_floorplan.py`` on the routed
DEF, which also passed every pin, keep-out, orientation and chain check, 16
chains of 16, at 27.2% utilization of the core less macros and halos).

2. Sign-off run signoff_01
==========================

The verdict was SIGNOFF FAIL: 20 checks passed (among them bench, coverage,
mutants, placement, grid, parasitics, corners, power, macros, exceptions,
constrained, sdc, ir, gatesim, routing, lvs and goals) and nine failed. The
table gives each failure, its cause and what followed.

============ ================================================= =================================================
Check        Failing line (shortened)                          Cause and fix
============ ================================================= =================================================
structure    5 unread inputs: apb_paddr[0], apb_paddr[1],      word-addressed registers and no protection
             apb_pprot[0..2]                                   check; listed under [[allow]] with the reason
equiv, rtl   9,547 registers' next states differ; scan_out     scan inserted after synthesis was compared with
             differs                                           scan_en free; [[inserted]] holds scan_en and
                                                               scan_mode at 0
crossings    100 crossings with no [[crossing]] entry          entries written after the bridge change (R16)
antenna      14 nets break an antenna rule, e.g. net12329 on   the router's own check passes these long met3
             met3 at u_bank1.u_macro/addr0[5] (ratio 8736.67,  runs into SRAM address pins; new antenna stage
             at most 2773.88)                                  reads the DEF back and puts a buf_8 at the pin
drc          15 x npc.2 at (1567.30, 404.16) and 14 more       every marker lies between an and2_0 and an
                                                               o21ai, a21boi or buf_1; and2_0 is left out
slack        recovery/func/ss -0.245 ns at                     one reset net to both band ends; each
             u_passthru.stage1_valid/RESET_B                   pass-through stage has its own synchronizer
slack        setup/func/ss -0.308 ns, lane out_tag to          read-modify-write select in the write
             u_bank4.u_macro/din0[28], 80 endpoints            crossbar; rewritten as a flat OR per bank
slack        hold/shift/ss -0.144 ns, scan_in[1] to the        shift paths are hidden from hold repair in
             first flop's SCD                                  func; a delay cell on each scan input
electrical   port_buffers: 39 ports meet logic with no         buffer_ports on every input and output
             buffer; slew 1.05 ns at res_data[37]
electrical   capacitance 40.9 fF at u_refspec0.u_macro/        capture strip of four rows on the north edge;
             dout1[16] (at most 27.56)                         open, see below
clocks       slew 155 ps (at most 150) at the u_refspec0       same strip; open
             port 1 capture registers, typical corner
============ ================================================= =================================================

The recorded figures (runs/signoff.csv): 58,068 synthesized cells, cell area
0.776 mm2, die 6.996 mm2, setup slack -0.308 ns, hold -0.144 ns (shift),
330.6 mW, 8,122 cycles a pulse at two lanes.

3. route_06 and route_07
========================

route_06 took the RTL of the review fixes (R16 bridge resets, the
pass-through's own synchronizers), the port buffers and a west column
flipped so that no read port faced the north strip. Placement overflow rose
to 17,576 tracks and global route stopped at 11,491. Placements with the
same RTL and either change alone gave 8,422 (neither) and 7,328 (port buffers
only), so the flip was taken back.

route_07 added the flat write crossbar. The route stage's summary gave setup
+0.034 ns, hold +0.102 ns, 3,049 tracks of global route overflow and no
router violation, but those figures came from global-route estimates: the
extraction reached the timer only through the router's own extraction
argument (``EXTRACT_ARGS``, ``tools/README.rst``), which the flow then passed. The antenna stage found one failing net on route_07 and none after
its repeater.

Not run on route_06 and route_07: the sign-off command.
