=========================================
cts_01 to cts_04: first clock trees
=========================================

The clock tree stage (``flow/cts.tcl``), cts_01 to cts_03 on the placement of
place_05 and cts_04 on that of place_09: a
buffer tree for scan_en, the trees of core_clk and apb_clk with every flop
and the 30 SRAM clock pins as sinks, the constraints read again with the
tree built, then repair of slew and load, setup at the slow corner and hold
at the fast corner with a margin of 0.10 ns. Parasitics are estimated from
the placement.

1. Results
==========

The table compares the three trees. Skew is the tree builder's own figure.

=================================== ============ ============ ============ ============
Figure                              cts_01       cts_02       cts_03       cts_04
=================================== ============ ============ ============ ============
Placement                           place_05     place_05     place_05     place_09
Buffers                             clkbuf_4,    clkbuf_8,    as cts_02,   clkbuf_8,
                                    8, 16        16           no timing    16
core_clk latency (ns)               6.07 - 7.28  5.18 - 6.23  5.89 - 7.10  5.97 - 6.56
core_clk skew (ns)                  1.21         1.05         1.21         0.59
Setup WNS, slow (ns)                -1.84        -1.62        stopped      -1.65
Setup TNS, slow (ns)                -377         -341         stopped      -3.2
Hold WNS, fast (ns)                 +0.10        +0.02        stopped      +0.10
apb_clk skew (ns)                   0.03         0.03         0.03         0.01
=================================== ============ ============ ============ ============

Every run reports a skew over the 0.25 ns limit that it was given, and says
that it passes (tools/logs/clock_trees.rst, section 1).

2. Diagnosis
============

The worst path of cts_01 runs between two registers of one magnitude unit::

    Startpoint: u_measure.word_q[154]   clock arrival 9.099 ns
    Endpoint:   u_measure.g_power[4].u_power.high_sum_q[15]
                                        clock arrival 15.653 - 9.430 = 6.223 ns
    slack -1.838 ns

The launch branch passes six buffers of 0.50 to 0.72 ns each
(``clkbuf_11_3_0`` to ``clkbuf_16_5_0``), the capture branch buffers of about
0.2 ns. The SRAMs block met1 to met4 over their whole area, so clock wires
to the spine, the channels and the band are estimated around the macros
(EST-0332), and the builder balances those detours poorly. Leaving clkbuf_4
out (cts_02) took 0.9 ns off the latency and 0.16 ns off the skew. A tree
built without timing and evened out afterwards (cts_03) was no better, and
its repair was stopped. cts_02's settings are kept.

On the free placement (cts_04) the skew halves, and all setup paths but two
meet. Those two end at the port 1 capture registers of ``u_refspec0``::

    u_refspec0.u_macro/dout1[12]   11.866 ns
    max_cap49630 ... max_cap46217  six buffers on long wires
    _071860_ (nand2), _071861_ (o21ai)
    u_refspec0.p1_rdata[12]/D      16.888 ns   slack -1.650 ns

The enable multiplexer takes the data pin in its first gate, which was not in
the capture strip and was placed far away, so the pin drove a long wire
through a chain of load buffers. Every cell that reads a data pin now joins
the capture strip of its port.

3. Open
=======

The skew must come down to the 0.25 ns limit before the setup figures mean
much. The next step is an own trunk by script: a buffer per column and spine
strip, fed from the south pin along the band and the spine, and the builder
run on the tap nets only (-clk_nets). Not checked: the clock-pin slew at the
typical corner, port skew, and the shift mode.

cts_05: tree on place_11
========================

The tree on the placement of place_11 gives 0.25 ns of core_clk skew. After
repair, setup at the slow corner is -0.27 ns (TNS -0.9 ns) and hold at the
fast corner +0.10 ns, from build/flow/cts/summary.rpt. The misses are the
``u_record0`` and ``u_refspec0`` port-1 read captures, whose strip along the
north edge has 13.7 um of rows, so repair buffers crowd its ends. Ten
``u_refspec0`` dout1 pins remain over their 30 fF limit.
