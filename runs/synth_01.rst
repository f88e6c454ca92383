=========================================
synth_01: first synthesis at LANES = 4
=========================================

The first synthesis of the complete RTL at LANES = 4, at the slow corner
(ss, 100 C, 1.60 V) with the functional constraints, every register kept
under its own name and polarity, and ``pcv_round`` kept as a module.

The synthesis report gives::

    cells 78192
    registers 12057
    area 4135422.624

The RTL changed while its units were landing: the first synthesis that
linked gave 78,844 cells, the netlist of place_01 had 77,515, and the one
above, of place_02, 78,192. The area includes the 15 macros (3.424 mm2), so the
cells take 0.712 mm2, and 0.787 mm2 with every flop at the area of its scan
twin. That is below the planned 1.0 mm2 and 90,000 cells.

The timing figure of synthesis (-2.89 ns, ideal clocks and wires by fan-out)
is not used; the placement runs judge timing.

Decided: the full design is used from here on, and the outline follows from
this cell area (see the floorplan, section 2).

Lane count
==========

LANES stays at 4, the top of the accepted range. The lane unit synthesizes
to about 5,300 cells, so LANES = 2 would give about 67,000 cells, further
from the planned 90,000 than the 78,192 of four lanes. The four-lane design
also keeps the larger throughput margin (4,591 cycles per pulse in the
testbench's workload run against 4,800, in steady state as release 1.5's
run measures it). The specification's planned size is
corrected to about 78,000 synthesized cells, which placement repair and taps
bring to about 104,000 instances.
