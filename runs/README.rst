====
Runs
====

Each row is one run of the flow at full size. Runs that decided something
have a record of their own.

========================= ========== ======== ========= ======= ========== ===== ========== ======================
Run                       Stage      WNS (ns) TNS (ns)  Hold    Overflow   DRC   Area (mm2) Record
========================= ========== ======== ========= ======= ========== ===== ========== ======================
synth_01                  synthesis  n/a      n/a       n/a     n/a        n/a   0.712      `synth_01.rst`_
place_01                  placement  -2.38    -277      n/a     42,011     n/a   0.928      `place_01.rst`_
place_02                  placement  +0.20    0         n/a     49,078     n/a   0.955      `place_02.rst`_
========================= ========== ======== ========= ======= ========== ===== ========== ======================

Area is the standard-cell area without taps (at synthesis without scan
flops). Timing is at the slow corner with ideal clocks; hold is not judged
before the clock tree. Overflow is global route overflow in tracks.

.. _synth_01.rst: synth_01.rst
.. _place_01.rst: place_01.rst
.. _place_02.rst: place_02.rst
