Coverage of both benches
========================

Sign-off's coverage check (``signoff help function``, section coverage)
holds all bench runs of a level together to 90% of the RTL's lines and
90% of its branches (both arms of each ``if`` and ``?:``, each case item).
CI runs it at both levels from commit f946376 on.

Measurement
-----------

Each level was measured alone, in the background, with its own output
folder::

   signoff run signoff/src_carrier.toml --only coverage -j 3 --out build/cov/src_carrier
   signoff run signoff/gemshorn_src.toml --only coverage -j 1 --out build/cov/gemshorn_src

The sources measured are those of commit 4ecd6be: every file that
``report.json`` lists as an input (the design JSON, the RTL, the benches,
the reference models and the macro models) has the same hash there as at
4ecd6be. The partition's inputs are unchanged since 6d6529d; the top's
reset synchronizer is the kit-cell bypass of 2c6bb01.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - lines
     - branches
     - not reached
   * - ``src_carrier``
     - 10
     - 99.82% (568 of 569)
     - 99.48% (190 of 191)
     - ``rtl/mbist_march.sv:143``
   * - ``gemshorn_src``
     - 11
     - 99.78% (907 of 909)
     - 99.36% (310 of 312)
     - ``rtl/mbist_march.sv:143``, ``rtl/gs_apb_bridge.sv:115``

Both levels pass with a wide margin, so the figures after this work are
the figures before it: no stimulus was added, no bench or model file was
changed, and no ``[[coverage.exclude]]`` entry was written. Every run of
both benches ended in ``BENCH PASS`` under coverage. Sign-off's note says
that three points at each level lie in constant functions or in code that
parameters switch off, and are not counted. The top's figures include the
partition's modules, counted once for the four copies, as reached by the
top's bench.

What is not reached
-------------------

``rtl/mbist_march.sv:143``, ``if (|group_miss) fail <= 1'b1;``
   The branch that records a BIST miscompare. The macro models are
   fault-free, and the interface blocks the functional path to the macros
   for the whole BIST run, so no run reads back a wrong word. It is
   reachable on silicon with a faulty macro, which is what BIST is for, so
   "no input reaches it" would not be true, and it is not excluded. A run
   that reaches it would need a fault-injecting macro model, which the
   bench rules do not provide for (no override of parameters, no reaching
   inside ``dut``), and a faulty model in the macro's place would serve
   every run of the level.

``rtl/gs_apb_bridge.sv:115``, ``default: state <= IDLE;``
   The fourth code of the bridge's three-state machine (two bits), which
   no transition enters from reset. It could be excluded with that reason,
   but the bar is met without it, so it is left counted.

Bench check
-----------

Both levels were also run with ``--only bench,coverage`` (output in
``build/cov/LEVEL_ci``), the pair that CI now runs beside lock, design and
mutants. Both checks passed at both levels, with the coverage figures
above:

- ``gemshorn_src``, one core: all 11 runs and the clock and reset items;
  bench 147 s, coverage 151 s.
- ``src_carrier``, three cores: all 10 runs and the clock and reset items;
  2,293 s for the pair. Sign-off built the coverage bench and then the
  plain one, each about 21 minutes, on a machine that other sign-off runs
  were loading.

CI
--

Commit f946376 adds ``coverage`` to ``CI_SIGNOFF_src_carrier`` and
``CI_SIGNOFF_gemshorn_src`` in the Makefile, so that CI's sign-off step at
each level is now ``lock,design,bench,mutants,coverage``. The coverage
check builds a bench of its own with line coverage. The first
clean-checkout CI run with it (commit 2226373, ``ci.rst``) took 1,460 s
for the partition's lock, design, bench, mutants and coverage together,
and 41.7 minutes in all.

Not run, not written
--------------------

- Mutants, at either level: no bench, model or RTL file was changed.
- The lock and design checks in this measurement (CI runs them).
- No row in table.rst: its rows are flow and layout runs (timing, overflow,
  DRC, area), and a coverage run has none of those figures.
