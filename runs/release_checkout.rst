Sign-off from a clean checkout
==============================

``make signoff`` was run as one command in a fresh clone of commit
e9616f8, with an empty ``build/`` folder (07:37 to 09:43, 126 minutes,
beside CI and a partition build of another working copy). It synthesized
both levels, ran the layout flow to GDS and wrote the hand-off views, then
ran the sign-off command's whole run on the partition and on the top with
``-j 8 --record``, and then the project's own checks. Both whole runs gave
SIGNOFF PASS, every own check passed, and the command ended with exit 0.
``runs/signoff.csv`` holds what the runs recorded. The routed DEFs of both
levels came out byte for byte as in the working build that the top's
changes were judged on (``gemshorn_src_hold.rst``).

Partition, ``src_carrier`` (79 minutes)::

   PASS  slack        54 of 54 items passed, 1900 s
   PASS  crossings    4 of 4 items passed, 2874 s
   PASS  bench        14 of 14 items passed, 4289 s
   PASS  drc          3 of 3 items passed, 4374 s
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 4475 s
   PASS  clocks       15 of 15 items passed, 4521 s
   PASS  mutants      2 of 2 items passed, 4722 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS src_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``gemshorn_src`` (33 minutes)::

   PASS  crossings    10 of 10 items passed, 132 s
   PASS  slack        54 of 54 items passed, 173 s
   PASS  clocks       24 of 24 items passed, 455 s
   PASS  bench        16 of 16 items passed, 460 s
   PASS  ir           2 of 2 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 1977 s
           note: the deck ran on 255 of the die's 1274 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gemshorn_src: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup (SS), hold (FF), every mode
     - +7.9 ps, +2.7 ps
     - +68.5 ps, +4.1 ps
   * - clock skew, port registers from their mean (SS), sign-off
     - 20.4 ps, 10.2 ps
     - 46.1 ps, 21.5 ps
   * - clock slew, worst
     - 30.4 ps
     - 47.9 ps
   * - placed cells (synthesized)
     - 72,712 (61,938)
     - 39,390 (24,048); 267,698 over all levels
   * - die, against the outline goal
     - 20,981 um2 (21,200)
     - 124,472 um2 (125,700)
   * - power on the virus (TT)
     - 81.1 mW
     - 386.0 mW
   * - static drop on the virus, VDD
     - 0.219%, 1.53 mV at ``clkbuf_1_0__f_clk``
     - 1.343%, 9.40 mV at ``u_carrier2``
   * - static drop on the virus, VSS
     - 0.213%, 1.49 mV at layer 1's history macro
     - 1.281%, 8.97 mV at ``u_carrier0``
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 99.9%, 99.7%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0

The two levels' drops added come to 1.562% (VDD) and 1.494% (VSS) at
virus power, so 1.87% and 1.79% at 1.2 times that power, against the
specification's 3%. The sum takes each level's worst node wherever it
lies. Power and drop rest on the SRAMs' placeholder power with the
specification's additions, and are estimates. ``FIGURE carrier_msps`` is
2946.17 and ``FIGURE loop_latency_cycles`` 31.

The surviving mutants are ``u_carrier2.u_phase.low_below[0]`` stuck at 0
and the history wrapper's ``macro_we`` stuck at 0 in its ``read_last``
term at the top, neither observable at a port or register, and a bit of
the refill's ``valid_next`` in the partition (``mutants.rst``).

Own checks
----------

``make signoff`` then ran the project's own checks on the routed levels,
and all passed: the four-state reset run, the scan shift through all 37
chains, the Vt share (22.5% SLVT in the partition, 0.1% in the top's own
cells, 19.8% over the design), the clock skew and port-register window at
every mode and corner, the SRAM power, flat timing and the floorplan and
scan checks. Flat timing takes both levels' netlists with sign-off's
parasitics, one session a mode and corner::

   FLAT gemshorn_src func slow: copies u_carrier0 u_carrier1 u_carrier2 u_carrier3, setup 7.7 ps, hold 8.8 ps
   FLAT gemshorn_src func fast: copies u_carrier0 u_carrier1 u_carrier2 u_carrier3, setup 183.6 ps, hold 4.6 ps
   FLAT gemshorn_src shift fast: copies u_carrier0 u_carrier1 u_carrier2 u_carrier3, setup 4155.3 ps, hold 4.7 ps
   FLAT TIMING PASS
   OWN CHECKS PASS

.. list-table:: Own clock check
   :header-rows: 1

   * - level, corner
     - skew (limit)
     - port registers from their mean (limit 25)
   * - partition, SS / FF
     - 35.0 / 21.0 ps (60)
     - 11.0 / 7.4 ps
   * - top, SS / FF
     - 65.3 / 33.9 ps (120)
     - 20.8 / 12.7 ps

The worst flat hold is now on the DDC inputs (``ddc_data_in[15]`` at FF),
and the FFT outputs, which missed by 0.02 ps on dd515d1, have more. The
cause and the fix, the top's clock trunk aligned at the fast corner, are
in ``gemshorn_src_hold.rst``.

Release run
-----------

After the record above was committed, the release checkout was brought
to 74cd8a5, whose build inputs are those of e9616f8 (``make views`` rebuilt
nothing), and ``signoff run signoff/LEVEL.toml -j 8 --release`` ran on the
partition and then on the top (09:56 to 11:55, 83 and 35 minutes). Both
gave SIGNOFF PASS. A release compares every main figure with
``runs/signoff.csv`` and allows no open item::

   PASS  drc          3 of 3 items passed, 4761 s
   PASS  mutants      2 of 2 items passed, 4890 s
   PASS  ir           2 of 2 items passed, 5000 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS src_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

   PASS  slack        54 of 54 items passed, 349 s
   PASS  clocks       24 of 24 items passed, 579 s
   PASS  bench        16 of 16 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  drc          3 of 3 items passed, 2110 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gemshorn_src: 31 passed; not applicable: frozen, antenna, faults

The DRC windows and the mutants were drawn as in the whole runs (44 of
220 windows at the partition, the same two partition survivors), so the
release adds the record check and the rule that nothing may be open. The
top's one track of global-route overflow is a row of the project's own
in ``signoff/pending`` and not a sign-off item.

A first try, ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of
889e0d9 (the partition's hot-spot changes, ``ir_hotspots.rst``), built both
levels and then stopped at once at each level::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make release`` now runs the release on its own, after ``make signoff``.

Drop maps
---------

``make all`` then ran in the same checkout (37 minutes, two jobs). It
rebuilt nothing, ran sign-off's power and drop checks on the virus and on
the sustained workload at each level, each in a folder of its own, and
drew the maps and node tables into ``build/LEVEL/views``. The top's runs
took each copy's power from the partition's run on the same workload
(81.12 and 61.51 mW).

.. list-table:: Worst static drop, ``make all``
   :header-rows: 1

   * - level, workload
     - power
     - VDD
     - VSS
   * - partition, virus
     - 81.1 mW
     - 1.53 mV (0.219%) at ``clkbuf_1_0__f_clk``
     - 1.49 mV (0.213%) at layer 1's history macro
   * - partition, sustained workload
     - 61.5 mW
     - 1.44 mV (0.205%) at ``input730`` (37.8, 106.1)
     - 1.49 mV (0.213%) at layer 1's history macro
   * - top, virus
     - 386.0 mW
     - 9.40 mV (1.343%) at ``u_carrier2``
     - 8.97 mV (1.281%) at ``u_carrier0``
   * - top, sustained workload
     - 307.5 mW
     - 7.20 mV (1.029%) at ``u_carrier2``
     - 6.82 mV (0.974%) at ``u_carrier0``

On the sustained workload the two levels add to 1.234% (VDD) and 1.187%
(VSS), against 1.562% and 1.494% on the virus.

Earlier clean runs
------------------

On dd515d1 the same command gave SIGNOFF PASS at both levels (top setup
+59.9 ps, hold +8.1 ps, same partition), but flat timing missed hold at FF
by 0.02 ps on ``fft_data[9]`` and the command ended with an error. The
first attempt, on 69cdc69, stopped at the partition's design check
(``bench/inside``) on a bench check bound into ``src_window``, which
dd515d1 takes out (``mutants.rst``).

DRC windows
-----------

Sign-off's DRC samples windows of about 11 um. Beside dd515d1's whole
runs, ``signoff run ... --only drc --seed 2`` and ``--seed 3`` ran on the
same GDS. The partition's GDS is unchanged since, and the top's was not
checked again at other seeds. The windows of each run, listed by ``scripts/drc_windows.py`` from
the run's window GDS files, are in ``runs/drc_windows/``.

.. list-table::
   :header-rows: 1

   * - level, seed
     - windows
     - result
   * - partition, default (whole run of dd515d1)
     - 44 of 220
     - pass, 33,863 markers in rules that stock blocks break too
   * - partition, 2
     - 44 of 220
     - pass, 33,357 such markers
   * - partition, 3
     - 44 of 220
     - pass, 34,003 such markers
   * - top, default (whole run of dd515d1)
     - 255 of 1274
     - pass, 663,596 such markers
   * - top, 2
     - 255 of 1274
     - pass, 669,650 such markers
   * - top, 3
     - 92 of 255 drawn windows written when stopped
     - not finished: started late beside the top's whole run, and stopped before landing; the windows it had done were not judged

The three partition runs together covered 101 distinct windows of 220,
and the top's two finished runs 357 of 1274.
Windows that no run drew were not checked.

Not run: sign-off's DRC at other seeds on the top's current GDS.
