CI in a clean checkout
======================

``.ci/run`` was run in a fresh clone of commit 2226373, with the locked
limits beside it, an empty home folder and no ``build/`` folder, while a
whole sign-off run of the partition loaded the same machine. It passed, 16
steps of 16 (setup included), in 41.7 minutes. Both levels are now routed
to GDS in CI and held to sign-off's routed checks, and coverage runs
beside the benches and mutants. Nothing stood open on a pending row.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - synthesis of the partition
     - 88
   * - partition flow to GDS, then its views
     - 197, 12
   * - synthesis of the top, with the partition's views
     - 13
   * - top flow to GDS
     - 159
   * - early sign-off, partition and top (placed DEF)
     - 97, 70
   * - equivalence, partition and top (routed netlists)
     - 24, 5
   * - sign-off's macro, supply, routing, constraint and slack checks on
       the routed partition and top
     - 1,025, 803
   * - floorplan and scan checks, partition and top
     - 4, 2
   * - partition lock, design, bench, mutants and coverage, beside the rest
     - 1,460
   * - top lock, design, bench, mutants and coverage, beside the rest
     - 371

The routed checks set the length now: the flow and the checks before them
take about 11 minutes, the two routed checks 30, and the benches finish
within that time beside them.

Later runs
----------

On 8b21fa1 (release 1.2: the mended BIST controller, its bench, the top
laid out again) it passed 16 of 16 in 101.6 minutes at a lower priority,
beside the clean ``make signoff SIGNOFF_JOBS=14`` of the same commit,
which held most cores for the whole time. Partition flow 354 s, top flow
476 s, routed checks 2,478 s and 1,763 s, partition bench, mutants and
coverage 3,011 s, top 488 s. The routed DEFs of both levels came out the
same, byte for byte, as in that checkout.

On e81a96b (release 1.1's layout of ed9c7e5 with the hold take-back stage,
and its documents) it passed 16 of 16 in 50.0 minutes, beside a clean
``make signoff`` of ed9c7e5 and a sign-off check run on the working build.
Partition flow 288 s, top flow 316 s (the take-back stage included),
routed checks 1,154 s and 801 s, partition bench, mutants and coverage
1,864 s, top 443 s.

On 7f4e4b7 (the sign-off record and documents on top of ef5dc8c) it
passed 16 of 16 in 43.2 minutes at a lower priority beside the release
run of the partition and a DRC run at another seed.

On ef5dc8c, with the partition's hot-spot fixes, the top rebuilt on them
and sign-off's clock check added to the routed checks, it passed 16 of 16
in 46.2 minutes, beside a clean ``make signoff`` of ecc5ae0 (the same
build inputs), the drop-map runs and a DRC run at another seed. Partition
flow 252 s, top flow 114 s, routed checks (now with ``clocks``) 1,214 s and
753 s, partition bench, mutants and coverage 1,932 s, top 411 s.

On ea0e2f5, with the release target added, it passed 16 of 16 in 41.4
minutes on an otherwise idle machine.

On 74cd8a5 (the same build inputs, with the drop-map rules changed) it
passed 16 of 16 again in 44.4 minutes, beside the release run of the
partition. Partition flow 223 s, top flow 137 s, routed checks 1,125 s
and 787 s, partition bench, mutants and coverage 1,739 s, top 422 s.

On e9616f8, with the top's clock trunk aligned at FF, the same command
passed 16 of 16 in 45.4 minutes, beside a clean ``make signoff`` of the
same commit and a partition build of another working copy. Partition flow
251 s, top flow 169 s, routed checks 1,141 s and 763 s, partition bench,
mutants and coverage 1,826 s, top 400 s.

On dd515d1, after the closure work (scan chains by clock gate, the top's
wider scarce-rail straps, the new bench runs), the same command passed 16
of 16 in 42.2 minutes, beside the first steps of a clean ``make signoff``
on the same commit. Partition flow 269 s, top flow 141 s, routed checks
1,003 s and 729 s, partition bench, mutants and coverage 1,759 s, top
417 s. An earlier clean ``make signoff`` on 69cdc69 stopped at sign-off's
design check on the partition (``bench/inside``), because a bench check
was bound into ``src_window``; CI, which runs the same check, was stopped
with it, and dd515d1 takes the bound check out.

The same command passed 16 of 16 on 85fd7a3 (42.0 minutes, beside the
top's whole sign-off run) and on 5cc077c (42.6 minutes), whose routed
checks took 1,041 s at the partition and 880 s at the top. The rebuild of
85fd7a3 gave the same routed DEF and netlist at both levels, byte for
byte, as the builds that sign-off passed.

Earlier runs
------------

On commit 77f028b CI placed the top without routing it and passed 14
steps of 14 in 45 minutes, most of it the partition bench and mutants
(2,285 s). A second run on 07e773a, with the top's mutants added, passed
14 of 14 in 58 minutes on a loaded machine.
