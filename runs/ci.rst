CI in a clean checkout
======================

``.ci/run`` was run in a fresh clone of commit 77f028b, with the locked
limits beside it, an empty home folder and four cores. It passed, 14
steps of 14, in 45 minutes. One step stood open on its pending row (the
top's chains that leave a synchronizer's first stage).

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - synthesis of the partition
     - 108
   * - partition flow to detailed route, then its views (final stage)
     - 223
   * - synthesis of the top, with the partition's views
     - 15
   * - top flow to placement
     - 52
   * - early sign-off, partition (placed DEF) and top (placed DEF)
     - 259, 183
   * - equivalence, partition (routed netlist) and top (synthesized netlist)
     - 35, 6
   * - floorplan and scan checks, partition and top
     - 5, 2
   * - partition bench and mutants, beside the rest
     - 2,285
   * - top bench, beside the rest
     - 57

The partition's bench and mutants set the length: building the partition
bench takes about a quarter of an hour, and the mutants build it again.
The rest finishes in 18 minutes.

The top's mutants were then run on their own (lock, design, bench and
mutants, 11 minutes): all 11 bench runs passed and the mutants passed with
four survivors. They run in CI from here on, beside the partition's, so
they do not lengthen it.

A second clean-checkout run, on commit 07e773a with both levels' mutants,
also passed 14 of 14, in 58 minutes on four cores of a machine that other
flows were loading. The partition's bench and mutants took 3,054 s and the
top's 983 s; the synthesis, flow, early, equivalence and floorplan steps
took 20 minutes together. CI is therefore about twice its 30-minute aim,
and the partition bench's build is where time can be won.
