Gemshorn-SRC plan
=================

Gemshorn-SRC takes four aggregated carriers from the free-running converter
clock onto each carrier's own timing. Each carrier has two MIMO layers and a
partition of its own (``src_carrier``), hardened once and placed four times.
The top (``gemshorn_src``) holds the slot-alignment buffer, the output merge,
the register file, the APB bridge and the test control. The kit is ASAP7 and
the core clock is 1474.56 MHz (678.168 ps) at every level.

The ports, registers and cycle behaviour are specified in the interface
document (doc/interface.rst). This document gives the arithmetic, the
pipeline, the memories and the physical plan.

Interpolation arithmetic
------------------------

Each lane is a cubic Farrow interpolator. Four branches filter the six
samples ``x[p]`` to ``x[p+5]`` with fixed coefficients and give the
polynomial coefficients ``v[0]`` to ``v[3]`` of the output in ``mu``; three
Horner steps then evaluate the cubic at the fractional delay. The
interpolation point lies between ``x[p+2]`` and ``x[p+3]``.

The coefficients are integers scaled by 2^14. They were fitted by least
squares to a Kaiser-windowed sinc (beta 4) over ``mu``, with branch 0 fixed
to pass ``x[p+2]`` unchanged and the cubic tied to ``x[p+3]`` at ``mu = 1``.
``model/farrow_design.py`` derives them and checks the RTL's copy.

.. list-table:: Coefficients C[k][n]
   :header-rows: 1

   * - branch k
     - n = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - sum of magnitudes
   * - 0
     - 0
     - 0
     - 16384
     - 0
     - 0
     - 0
     - 16384
   * - 1
     - 3668
     - -14221
     - 612
     - 12934
     - -3245
     - 252
     - 34932
   * - 2
     - -7085
     - 25199
     - -37441
     - 23895
     - -7733
     - 3165
     - 104518
   * - 3
     - 3417
     - -10978
     - 20445
     - -20445
     - 10978
     - -3417
     - 69680

Branch outputs keep 3 bits below the sample's LSB. The largest branch sum is
104518 times 2^15, so ``v[k]`` fits 22 bits signed. ``mu`` has 16 bits.
Each Horner product is 22 by 16 bits and is split over two cycles.

Pipeline
--------

Registers on the path from the pilot input to the FFT output, counted as in
the loop-latency budget:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - where
   * - pilot input register and two link stages
     - 3
     - top
   * - partition input register
     - 1
     - partition
   * - loop filter: scale, integrate, sum
     - 3
     - partition
   * - step register
     - 1
     - partition
   * - accumulator and window
     - 1
     - partition
   * - lane issue register
     - 1
     - partition
   * - branch filters
     - 3
     - partition
   * - three Horner steps
     - 9
     - partition
   * - round and partition output register
     - 1
     - partition
   * - two link stages to the centre
     - 2
     - top
   * - alignment buffer at ``D = 0``
     - 3
     - top
   * - merge and output register
     - 1
     - top
   * - total
     - 29
     - 
