Sign-off from a clean checkout
==============================

Release 1.2
-----------

``make signoff SIGNOFF_JOBS=14`` was run as one command in a fresh clone
of 8b21fa1, with an empty ``build/`` folder (12:31 to 15:18, 167
minutes, beside CI). It synthesized both levels, ran the layout flow to
GDS, the hold take-back included, and wrote the hand-off views, then ran
the sign-off command's whole run on each level with ``-j 14 --record``, and
then the project's own checks. Both whole runs gave SIGNOFF PASS, every
own check passed, and the command ended with exit 0. ``runs/signoff.csv``
holds what the runs recorded (34a8b45). The routed DEFs came out byte for byte as
in the working build: the partition's as in releases 1.0 and 1.1 (MD5
68560032...), the top's new (MD5 1d3b639e...), since the top's RTL changed
(``runs/bist_restart.rst``).

Partition, ``src_carrier`` (88 minutes, the figures of release 1.0)::

   PASS  slack        54 of 54 items passed, 363 s
   PASS  crossings    4 of 4 items passed, 1386 s
   PASS  clocks       15 of 15 items passed, 3111 s
   PASS  bench        14 of 14 items passed, 3399 s
   PASS  mutants      2 of 2 items passed, 5079 s
   PASS  ir           2 of 2 items passed, 5279 s
   SIGNOFF PASS src_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``gemshorn_src`` (50 minutes, its DRC beside CI)::

   PASS  slack        54 of 54 items passed, 255 s
   PASS  crossings    10 of 10 items passed, 326 s
   PASS  clocks       24 of 24 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1758 s
   PASS  drc          3 of 3 items passed, 2983 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gemshorn_src: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table:: The top in release 1.1 and 1.2 (whole runs and own checks)
   :header-rows: 1

   * - figure
     - release 1.1 (ed9c7e5)
     - release 1.2 (8b21fa1)
   * - setup (SS) / hold (FF), every mode
     - +65.8 / +8.1 ps
     - +80.2 / +8.0 ps (``pilot2_slope[8]``; ``u_carrier3/out_data[1]``
       into its output link)
   * - hold at TT / SS
     - +13.9 / +21.1 ps
     - +8.2 / +10.5 ps
   * - clock skew, port registers from their mean (sign-off)
     - 38.5, 18.6 ps
     - 42.9, 19.5 ps
   * - skew SS / FF, port registers SS / FF (own check)
     - 94.8 / 58.1, 19.3 / 11.5 ps
     - 117.8 / 69.8, 23.8 / 14.8 ps
   * - clock slew, worst (TT)
     - 24.1 ps
     - 28.6 ps
   * - flat setup (SS) / hold (FF), both levels on sign-off's parasitics
     - +5.6 / +4.9 ps (``g_lane[0].pilot_slope_in[19]``)
     - +5.6 / +5.4 ps (both inside a copy, as in release 1.0)
   * - placed cells (synthesized), standard-cell area
     - 36,199 (24,044), 5,653.6 um2
     - 36,085 (24,048), 5,639.3 um2
   * - hold buffers (delay cells among them)
     - 1,252 (1,135)
     - 1,634 (1,385)
   * - power on the virus (TT), the top's own (cells + SRAMs)
     - 385.1 mW, 60.42 mW (20.26 + 40.16)
     - 385.1 mW, 60.42 mW (20.26 + 40.16)
   * - static drop on the virus, VDD
     - 1.343%, 9.402 mV at ``u_carrier2`` (672.9, 63.7 um)
     - 1.343%, 9.399 mV at ``u_carrier2`` (672.9, 63.7 um)
   * - static drop on the virus, VSS
     - 1.280%, 8.961 mV at ``u_carrier0`` (102.2, 63.5 um)
     - 1.280%, 8.960 mV at ``u_carrier0`` (102.2, 63.5 um)
   * - worst of the top's own cells, VDD
     - 6.314 mV, ``clkbuf_leaf_176_clk`` (569.1, 1.9 um)
     - 6.305 mV, ``clock_trunk_split8190`` (774.3, 122.3 um)
   * - worst of the top's own cells, VSS
     - 6.281 mV, ``clock_trunk_split8043`` (204.5, 122.6 um)
     - 6.179 mV, ``clock_trunk_split8185`` (203.3, 122.6 um)
   * - Vt share, the top's own and the design
     - 25 SLVT cells, 20.1%
     - 96 SLVT cells, 20.1%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - global-route overflow after the repairs
     - 1 track (south channel)
     - 1 track (north channel, P0/P1 gap)

The flat hold of release 1.2, +5.4 ps at FF, is inside the copies
(``u_carrierN/g_layer[1].u_window.g_slot[1].word[254]``'s scan input), as
in release 1.0; the top's pilot inputs no longer set it. The top's skew
through the hierarchy rose because the trunk step put three delay stages
ahead of the centre tree instead of five, which leaves the top's
registers 21.7 ps after the copies' at SS (5.7 ps at FF), while the
alignment SRAMs stay the earliest sinks. Both own clock bars still pass.
The top's own figures come from the node tables and the instance power
table of the whole run; the hold buffers from ``make
hold-buffers-gemshorn_src`` on the routed DEF; the Vt share, skew and
flat timing from the own checks in ``build/checks``.

Release run of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the record was committed (34a8b45) and the checkout brought to it
(only ``runs/signoff.csv`` changed), the top's release run was started by
hand at 15:08, while ``make signoff`` finished its own checks: ``signoff
run signoff/gemshorn_src.toml -j 14 --release --out
build/signoff/release/gemshorn_src``. It ended at 15:51 with exit 0::

   PASS  slack        54 of 54 items passed, 227 s
   PASS  clocks       24 of 24 items passed, 856 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 2572 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gemshorn_src: 31 passed; not applicable: frozen, antenna, faults

The partition's release run was not made for release 1.2, to land within
the session; the partition's routed DEF, views and whole-run figures are
those of release 1.1, whose release run passed (below).

Release 1.1
-----------

``make signoff`` was run as one command in a fresh clone of commit
ed9c7e5, with an empty ``build/`` folder (01:24 to 03:36, 132 minutes,
beside CI and a sign-off check run on the working build). It synthesized
both levels, ran the layout flow to GDS, the hold take-back included, and
wrote the hand-off views, then ran the sign-off command's whole run on
each level with ``-j 8 --record``, and then the project's own checks. Both
whole runs gave SIGNOFF PASS, every own check passed, and the command
ended with exit 0. ``runs/signoff.csv`` holds what the runs recorded
(4cceaa4). The routed DEFs of both levels came out byte for byte as in the
working build (top MD5 b4bb683e..., partition 68560032..., the
partition's as in release 1.0).

Partition, ``src_carrier`` (93 minutes, the figures of release 1.0)::

   PASS  crossings    4 of 4 items passed, 2482 s
   PASS  slack        54 of 54 items passed, 3177 s
   PASS  bench        14 of 14 items passed, 4309 s
   PASS  clocks       15 of 15 items passed, 4757 s
   PASS  ir           2 of 2 items passed, 4794 s
   PASS  mutants      2 of 2 items passed, 4816 s
   SIGNOFF PASS src_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``gemshorn_src`` (37 minutes)::

   PASS  slack        54 of 54 items passed, 401 s
   PASS  crossings    10 of 10 items passed, 409 s
   PASS  clocks       24 of 24 items passed, 675 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 2188 s
           note: the deck ran on 255 of the die's 1274 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gemshorn_src: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table:: The top in release 1.0 and 1.1 (whole runs and own checks)
   :header-rows: 1

   * - figure
     - release 1.0 (ecc5ae0)
     - release 1.1 (ed9c7e5)
   * - setup (SS) / hold (FF), every mode
     - +34.6 / +9.6 ps
     - +65.8 / +8.1 ps
   * - hold at TT / SS
     - 
     - +13.9 / +21.1 ps
   * - clock skew, port registers from their mean (sign-off)
     - 45.2, 21.9 ps
     - 38.5, 18.6 ps
   * - skew SS / FF, port registers SS / FF (own check)
     - 70.4 / 39.8, 21.5 / 19.4 ps
     - 94.8 / 58.1, 19.3 / 11.5 ps
   * - clock slew, worst (TT)
     - 24.3 ps
     - 24.1 ps
   * - flat setup (SS) / hold (FF), both levels on sign-off's parasitics
     - +5.6 / +5.4 ps
     - +5.6 / +4.9 ps (``g_lane[0].pilot_slope_in[19]``)
   * - placed cells (synthesized), standard-cell area
     - 41,482 (24,044), 6,115.8 um2
     - 36,199 (24,044), 5,653.6 um2
   * - hold buffers
     - 6,508
     - 1,252
   * - power on the virus (TT), the top's own (cells + SRAMs)
     - 387.3 mW, 62.60 mW (22.45 + 40.16)
     - 385.1 mW, 60.42 mW (20.26 + 40.16)
   * - static drop on the virus, VDD
     - 1.345%, 9.415 mV at ``u_carrier2`` (672.9, 63.7 um)
     - 1.343%, 9.402 mV at ``u_carrier2`` (672.9, 63.7 um)
   * - static drop on the virus, VSS
     - 1.281%, 8.969 mV at ``u_carrier0`` (102.2, 63.5 um)
     - 1.280%, 8.961 mV at ``u_carrier0`` (102.2, 63.5 um)
   * - worst of the top's own cells, VDD
     - 6.392 mV, ``clkbuf_5_2_0_clk`` (572.0, 28.9 um)
     - 6.314 mV, ``clkbuf_leaf_176_clk`` (569.1, 1.9 um)
   * - worst of the top's own cells, VSS
     - 7.031 mV, ``clkbuf_leaf_9_clk`` (402.7, 23.8 um)
     - 6.281 mV, ``clock_trunk_split8043`` (204.5, 122.6 um)
   * - Vt share, the top's own and the design
     - 1 SLVT cell, 19.8%
     - 25 SLVT cells, 20.1%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The partition's drop is as in release 1.0 (0.207% and 0.204%, at
``macro_clock8973``), so the two levels added come to 1.550% (VDD) and
1.484% (VSS) at virus power, 1.86% and 1.78% at 1.2 times that power,
against the specification's 3%. The top's own cells now peak at 6.3 mV on
both rails, the VDD spot a leaf buffer in the south channel beside the
pilot registers and the VSS spot a trunk split in the north channel. The
top's own power fell by 2.2 mW, all of it in its cells, and the drop at
the copies' pins by about 0.01 mV. The top's own figures come from the
node tables and the instance power table of the whole run.

Flat timing passed its own bar of 0 ps, but its hold at FF, +4.9 ps on a
pilot input, is 0.5 ps under release 1.0's +5.4 ps, which was inside a
copy and is unchanged. This is the release's one missed target, listed
in ``signoff/pending`` with its cause (``gemshorn_src_padding.rst``).

Release run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the record was committed (4cceaa4) and the checkout brought to it
(the same build inputs, so ``make views`` rebuilt nothing), ``make release
SIGNOFF_JOBS=14`` was started at 03:40, with each level in its own folder
under ``build/signoff/release``. It ended at 04:56 with exit 0, both
levels passing the release bars.

Partition (``signoff run signoff/src_carrier.toml -j 14 --release --out
build/signoff/release/src_carrier``, 55 minutes)::

   PASS  slack        54 of 54 items passed, 178 s
   PASS  clocks       15 of 15 items passed, 1920 s
   PASS  bench        14 of 14 items passed, 2080 s
   PASS  drc          3 of 3 items passed, 2132 s
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2238 s
   PASS  ir           2 of 2 items passed, 3253 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS src_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/gemshorn_src.toml -j 14 --release --out
build/signoff/release/gemshorn_src``, 23 minutes)::

   PASS  slack        54 of 54 items passed, 120 s
   PASS  bench        16 of 16 items passed, 346 s
   PASS  clocks       24 of 24 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  drc          3 of 3 items passed, 1377 s
           note: the deck ran on 255 of the die's 1274 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gemshorn_src: 31 passed; not applicable: frozen, antenna, faults

Release 1.1 thus passes ``make signoff`` and the release run at both levels
from a clean checkout, every figure within the committed record. The flat
hold target and the one track of global-route overflow are rows of the
project's own in ``signoff/pending``, not sign-off items.

Release 1.0
-----------

``make signoff`` was run as one command in a fresh clone of commit
ecc5ae0, with an empty ``build/`` folder (15:31 to 17:33, 122 minutes,
beside CI, the drop-map runs and DRC runs at other seeds on another
checkout). It synthesized both levels, ran the layout flow to GDS and
wrote the hand-off views, then ran the sign-off command's whole run on the
partition and on the top with ``-j 8 --record``, and then the project's
own checks. Both whole runs gave SIGNOFF PASS, every own check passed, and
the command ended with exit 0. ``runs/signoff.csv`` holds what the runs
recorded (f81afea). The layout holds the partition's hot-spot fixes
(``ir_hotspots.rst``) and the top rebuilt on them with the reach rule of
the port-register balancing (``gemshorn_src_hold.rst``). The routed DEFs
of both levels came out byte for byte as in the working build on which the
changes were judged (same MD5).

Partition, ``src_carrier`` (80 minutes)::

   PASS  crossings    4 of 4 items passed, 2634 s
   PASS  slack        54 of 54 items passed, 4119 s
   PASS  bench        14 of 14 items passed, 4434 s
   PASS  ir           2 of 2 items passed, 4478 s
   PASS  drc          3 of 3 items passed, 4524 s
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4642 s
   PASS  clocks       15 of 15 items passed, 4817 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS src_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``gemshorn_src`` (33 minutes)::

   PASS  slack        54 of 54 items passed, 191 s
   PASS  crossings    10 of 10 items passed, 194 s
   PASS  bench        16 of 16 items passed, 381 s
   PASS  clocks       24 of 24 items passed, 558 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  mutants      2 of 2 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 1988 s
           note: the deck ran on 255 of the die's 1274 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gemshorn_src: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table:: Figures of the whole runs, with those of e9616f8's clean run before them
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup (SS), hold (FF), every mode
     - +8.2 ps, +3.2 ps (was +7.9, +2.7)
     - +34.6 ps, +9.6 ps (was +68.5, +4.1)
   * - clock skew, port registers from their mean (SS), sign-off
     - 24.1 ps, 10.0 ps (was 20.4, 10.2)
     - 45.2 ps, 21.9 ps (was 46.1, 21.5)
   * - clock slew, worst (TT)
     - 31.4 ps
     - 24.3 ps (was 47.9)
   * - placed cells (synthesized)
     - 72,623 (61,938)
     - 41,482 (24,044); 267,694 logic cells over all levels
   * - die, against the outline goal
     - 20,981 um2 (21,200)
     - 124,472 um2 (125,700)
   * - power on the virus (TT)
     - 81.2 mW
     - 387.3 mW
   * - static drop on the virus, VDD
     - 0.207%, 1.45 mV at ``macro_clock8973`` (was 1.53 mV)
     - 1.345%, 9.42 mV at ``u_carrier2``
   * - static drop on the virus, VSS
     - 0.204%, 1.43 mV at ``macro_clock8973`` (was 1.49 mV)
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

The two levels' drops added come to 1.552% (VDD) and 1.485% (VSS) at
virus power, so 1.86% and 1.78% at 1.2 times that power, against the
specification's 3%. The sum takes each level's worst node wherever it
lies. Power and drop rest on the SRAMs' placeholder power with the
specification's additions, and are estimates. ``FIGURE carrier_msps`` is
2946.17 and ``FIGURE loop_latency_cycles`` 31. The survivors among the
mutants are those listed in ``mutants.rst``.

The top's setup margin halved and its hold buffers rose from 4,970 to
6,508 in this layout. Its worst setup path is the ``u_align2`` bank's SRAM
address behind hold padding for the macro (``gemshorn_src_hold.rst``).
The top's worst hold is now a scan shift path in the output links
(+9.6 ps), and the DDC inputs have +14.9 ps.

Own checks
~~~~~~~~~~

``make signoff`` then ran the project's own checks on the routed levels,
and all passed: the four-state reset run, the scan shift through all 37
chains, the Vt share (22.6% SLVT in the partition, 1 SLVT cell among the
top's own 41,482, 19.8% over the design), the clock skew and
port-register window at every mode and corner, the SRAM power (9.04 and
9.03 mW a history macro, 5.02 mW each alignment macro), flat timing and
the floorplan and scan checks. Flat timing takes both levels' netlists
with sign-off's parasitics, one session a mode and corner::

   FLAT gemshorn_src func slow: copies u_carrier0 u_carrier1 u_carrier2 u_carrier3, setup 5.6 ps, hold 17.3 ps
   FLAT gemshorn_src func fast: copies u_carrier0 u_carrier1 u_carrier2 u_carrier3, setup 160.9 ps, hold 5.4 ps
   FLAT gemshorn_src shift fast: copies u_carrier0 u_carrier1 u_carrier2 u_carrier3, setup 4054.9 ps, hold 5.4 ps
   FLAT TIMING PASS
   OWN CHECKS PASS

.. list-table:: Own clock check
   :header-rows: 1

   * - level, corner
     - skew (limit)
     - port registers from their mean (limit 25)
   * - partition, SS / FF
     - 35.8 / 22.6 ps (60)
     - 12.5 / 8.7 ps
   * - top, SS / FF
     - 70.4 / 39.8 ps (120)
     - 21.5 / 19.4 ps

Flat setup at SS is the partition's own worst path inside a copy, which
reads +8.2 ps when the partition is timed alone.

Release run
~~~~~~~~~~~

After the record above was committed (f81afea), the release checkout was
brought to that commit, whose build inputs are those of ecc5ae0 (``make
views`` rebuilt nothing), and ``make release`` started at 17:42. It ran
``signoff run signoff/src_carrier.toml -j 8 --release --out
build/signoff/release/src_carrier``, which gave SIGNOFF PASS with the
release bars (77 minutes)::

   PASS  slack        54 of 54 items passed, 756 s
   PASS  clocks       15 of 15 items passed, 2184 s
   PASS  bench        14 of 14 items passed, 4292 s
   PASS  drc          3 of 3 items passed, 4321 s
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4439 s
   PASS  ir           2 of 2 items passed, 4612 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS src_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

To finish within the working session, ``make release`` was then stopped
as it started the top's run with 8 cores, and the same command was started
by hand with 14 cores once CI had finished on the machine (``signoff run
signoff/gemshorn_src.toml -j 14 --release --out
build/signoff/release/gemshorn_src_top``, from 18:59).

It gave SIGNOFF PASS with the release bars (19 minutes)::

   PASS  slack        54 of 54 items passed, 96 s
   PASS  bench        16 of 16 items passed, 229 s
   PASS  clocks       24 of 24 items passed, 362 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 640 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gemshorn_src: 31 passed; not applicable: frozen, antenna, faults

Both levels thus pass the release bars on the layout of ecc5ae0, with
every main figure within 2% of the committed record. The top's one track
of global-route overflow is a row of the project's own in
``signoff/pending`` and not a sign-off item.

Drop maps
~~~~~~~~~

``make all`` ran in the working checkout that holds the same layout
(routed DEFs of both levels with the same MD5 as the clean checkout's),
with one job. It rebuilt nothing, ran sign-off's power and drop checks on
the virus and on the sustained workload at each level, each in a folder of
its own, and drew the maps and node tables into ``build/LEVEL/views``.
The top's runs took each copy's power from the partition's run on the same
workload (81.17 and 61.54 mW).

.. list-table:: Worst static drop, ``make all``
   :header-rows: 1

   * - level, workload
     - power
     - VDD
     - VSS
   * - partition, virus
     - 81.2 mW
     - 1.45 mV (0.207%) at ``macro_clock8973`` (37.9, 106.1)
     - 1.43 mV (0.204%) at ``macro_clock8973`` (37.9, 106.4)
   * - partition, sustained workload
     - 61.5 mW
     - 1.44 mV (0.206%) at ``input730`` (37.8, 106.1)
     - 1.42 mV (0.203%) beside ``macro_clock8973`` (37.8, 106.4)
   * - top, virus
     - 387.3 mW
     - 9.41 mV (1.345%) at ``u_carrier2``
     - 8.97 mV (1.281%) at ``u_carrier0``
   * - top, sustained workload
     - 308.7 mW
     - 7.22 mV (1.031%) at ``u_carrier2``
     - 6.83 mV (0.976%) at ``u_carrier1``

On the sustained workload the two levels add to 1.237% (VDD) and 1.179%
(VSS), 1.48% and 1.41% at 1.2 times, against 1.552% and 1.485% on the
virus.

DRC windows
~~~~~~~~~~~

Sign-off's DRC samples windows of about 11 um. Beside the whole runs,
``signoff run ... --only drc --seed 2`` and ``--seed 3`` ran on the same
layout in the working checkout (the partition's on the GDS of the merge
ce734cc, whose routed DEF is the same as ecc5ae0's). The windows of each
run, listed by ``scripts/drc_windows.py`` from the run's window GDS files,
are in ``runs/drc_windows/``.

.. list-table::
   :header-rows: 1

   * - level, seed
     - windows
     - result
   * - partition, default (whole run of ecc5ae0)
     - 44 of 220
     - pass, 34,043 markers in rules that stock blocks break too
   * - partition, 2
     - 44 of 220
     - pass, 33,590 such markers
   * - partition, 3
     - 44 of 220
     - pass, 34,442 such markers
   * - top, default (whole run of ecc5ae0)
     - 255 of 1274
     - pass, 660,854 such markers
   * - top, 2
     - 255 of 1274
     - pass, 669,069 such markers
   * - top, 3
     - 255 of 1274
     - pass, 667,991 such markers

The three partition runs together covered 101 distinct windows of 220,
and the top's three runs 446 of 1274.
Windows that no run drew were not checked.

Earlier clean runs
------------------

On e9616f8 (the partition before its hot-spot fixes) the same command gave
SIGNOFF PASS at both levels, and the release run of the same build inputs
(74cd8a5) passed both levels with the release bars (29 and 31 checks).
On dd515d1 it gave SIGNOFF PASS at both levels (top setup +59.9 ps, hold
+8.1 ps), but flat timing missed hold at FF by 0.02 ps on ``fft_data[9]``
and the command ended with an error. The first attempt, on 69cdc69,
stopped at the partition's design check (``bench/inside``) on a bench
check bound into ``src_window``, which dd515d1 takes out
(``mutants.rst``). A clean ``make signoff`` of the merge ce734cc passed
the partition and then failed the top's clock check on 13 DDC input
registers at 83.2 ps of clock slew, and was stopped there
(``gemshorn_src_hold.rst``). A ``make signoff SIGNOFF_ARGS=--release`` on
889e0d9 stopped at once at each level, because sign-off refuses
``--release`` beside ``--record``, so ``make release`` runs the release
on its own.
