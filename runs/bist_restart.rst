BIST restart near the end of a run (release 1.2)
================================================

A BIST start while a run is busy must start every macro's test again and
clear ``done`` and ``fail`` (interface document, sections Where requests
meet and BIST at the top). The top's BIST controller broke this for a
restart that began in the last few cycles of a run. This record gives the
cause, the bench runs that show it and its mend, and the new top layout
that the RTL change needed.

Cause
-----

``gs_bist_ctrl`` counted a unit as finished at the first rising edge of
its done after the cycle ``b`` in which a run began. A unit's done from the
run before falls only once the new start pulse has reached the unit and
come back: an alignment unit's in ``b + 3`` at the controller, a
partition's in ``b + 7`` (two link stages out, the partition's input and
done registers, two link stages back). A run that begins in ``b0`` shows
the alignment units' done at the controller in ``b0 + 2567``. A restart
that began in ``b0 + 2565`` or ``b0 + 2566`` took that edge as the new
run's, and the run ended when the partitions finished, 654 cycles in,
while the alignment macros were still under test. A restart that began
from ``b0 + 646`` to ``b0 + 651`` took the partitions' done and fail of the
run before in the same way; that run still ended on time, so only its
result was wrong.

Mend (15782a6): the controller ignores done edges for ``SETTLE`` cycles
after a run begins (6 at the top, the partitions' round trip), so a unit
counts as finished only from ``b + 7``. Nothing else in the RTL changed;
the partition's RTL is untouched.

Bench
-----

The top bench's ``bist`` run now restarts a run in every cycle from 10
before to 5 after its end (``b1 - b0`` from 2559 to 2574) and around the
partitions' end (640 to 656), once from ``mbist_start`` and once from a
``CONTROL`` write, and the model checks each restarted run's end cycle
(``b1 + 2569``; for a register start, within the write's window) and the
levels of ``mbist_done``, ``done``, ``fail`` and ``busy`` until then
(99fc2e1, 8b21fa1).

The ``bist`` run on the RTL of 2d7ae44 (the controller before the mend),
with ``+error_limit=100``, in the simulator::

   BENCH FAIL cycle 32074: mbist_done is 1 657 cycles after the port start, expected 0
   BENCH FAIL cycle 34640: mbist_done is 1 657 cycles after the port start, expected 0
   BENCH FAIL cycle 103397: mbist_done rose 667 cycles after the start write began and 608 after it ended
   BENCH FAIL cycle 106863: mbist_done rose 666 cycles after the start write began and 607 after it ended
   BENCH FAIL: 4 errors

These are the restarts at offsets 2565 and 2566 from each source; no other
offset failed. On the mended RTL all 12 top runs and the partition's 11
runs end with BENCH PASS in the simulator (``make bench``). The ``bist``
run takes 211,093 cycles (4.3 s in the simulator).

A partition's fail of the run before, in a restart from ``b0 + 646`` to
``b0 + 651``, does not show at the top's ports unless a history macro is
faulty, and the bench's SRAM models are locked files with no fault in the
history macro. A version of the bench that gave the history macro model
of carrier 2 a stuck bit in every other March C- run (99fc2e1, 3db5343)
showed it: on the RTL of 2d7ae44 its ``bist_fault`` run ended the clean
restarts at offsets 646 to 651, from both sources, with ``mbist_fail`` at
1 (24 errors), and on the mended RTL it passed. Sign-off's lock check
refused the changed models, so that version was taken back (8b21fa1); the
``bist_fault`` run is again the two alignment-fault runs, and the
partition case rests on the same ``SETTLE`` window that the ``bist`` run
tests, not on a test of its own. A gate-level run of that version from a
random start (seed 3) also showed that a count in a model must not start
from an uninitialised variable.

Not covered: a partition's fail of the run before, as above; register
restarts before a run's end are checked within the write's window of
about 45 cycles, not to the cycle.

Layout
------

The top was laid out again by the flow from the mended RTL; no ECO was
made. Synthesis gave 24,048 cells (24,044 in release 1.1). The partition's
routed DEF is unchanged (MD5 68560032...). In the working build and in the
clean checkout of 8b21fa1 the top came out byte for byte the same (routed
DEF MD5 1d3b639e...). Flow figures, from the logs of that layout:

- Clock tree: three ``BUFx4f`` delay stages ahead of the centre tree (five
  in release 1.1), the top's registers +21.7 ps (SS) and +5.7 ps (FF)
  after the copies'; alignment SRAMs clocked 39.3 to 48.7 ps (FF) ahead of
  their launching registers.
- Global route: 2 tracks of overflow at the end of its passes, 1 after
  its repairs, in the north channel at the mouth of the gap between P0
  and P1 (x 198.4 to 198.9 um, y 118.6 to 119.1 um); detailed routing
  clean. 74 cells went to SLVT after global routing.
- Hold take-back: 1,674 of 3,308 hold buffers removed in 5 rounds, none
  added; slow setup 60.7 ps, hold 10.5 ps, fast hold 8.0 ps after it.

Hold buffers of release 1.2 (``make hold-buffers-gemshorn_src``):

.. list-table::
   :header-rows: 1

   * - interface
     - all
     - placement
     - clock tree
     - global route
     - routed
   * - scan inputs (chain steps)
     - 222
     - 12
     - 118
     - 21
     - 71
   * - alignment macros and the registers around them
     - 158
     - 0
     - 118
     - 16
     - 24
   * - DDC inputs to their port registers
     - 549
     - 0
     - 420
     - 117
     - 12
   * - copies' outputs into the top's link stages
     - 147
     - 0
     - 143
     - 3
     - 1
   * - pilot inputs to their port registers
     - 291
     - 20
     - 210
     - 22
     - 39
   * - other
     - 267
     - 0
     - 113
     - 77
     - 77
   * - all
     - 1,634
     - 32
     - 1,122
     - 256
     - 224

1,385 of them are delay cells (``HB1xp67`` to ``HB4xp67``). The SRAM input
pin groups carry none. Release 1.1 had 1,252; the new placement gave the
clock tree step more to pad, and no cause was looked into further.

Sign-off: ``make signoff SIGNOFF_JOBS=14`` in a clean checkout of 8b21fa1
gave SIGNOFF PASS at both levels and every own check passed
(``release_checkout.rst``, section Release 1.2, with the figures of the
top beside release 1.1's).
