Sign-off from a clean checkout
==============================

``make signoff`` was run as one command in a fresh clone of commit
dd515d1, with an empty ``build/`` folder. It synthesized both levels,
ran the layout flow to GDS and wrote the hand-off views, then ran the
sign-off command's whole run on the partition and on the top with
``-j 8 --record``, and then the project's own checks. Both whole runs
gave SIGNOFF PASS. The figures below come from these runs, and
``runs/signoff.csv`` holds what they recorded. The partition's layout
came out the same as the one signed off on 4f7b10c, so its figures did
not move. The first attempt, on 69cdc69, stopped at the partition's
design check (``bench/inside``) on a bench check bound into
``src_window``, which dd515d1 takes out (``mutants.rst``).

Partition, ``src_carrier`` (75 minutes)::

   PASS  slack        54 of 54 items passed, 296 s
   PASS  crossings    4 of 4 items passed, 1725 s
   PASS  clocks       15 of 15 items passed, 3145 s
   PASS  bench        14 of 14 items passed, 4259 s
   PASS  drc          3 of 3 items passed, 4379 s
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4474 s
   PASS  ir           2 of 2 items passed, 4494 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS src_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``gemshorn_src`` (32 minutes)::

   PASS  slack        54 of 54 items passed, 370 s
   PASS  crossings    10 of 10 items passed, 376 s
   PASS  bench        16 of 16 items passed, 395 s
   PASS  clocks       24 of 24 items passed, 645 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 1876 s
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
     - +59.9 ps, +8.1 ps
   * - clock skew, port registers from their mean (SS)
     - 20.4 ps, 10.2 ps
     - 43.1 ps, 23.7 ps
   * - clock slew, worst
     - 30.4 ps
     - 48.9 ps
   * - placed cells (synthesized)
     - 72,712 (61,938)
     - 39,401 (24,048); 267,698 over all levels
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

``make signoff`` then ran the project's own checks on the routed levels.
All passed but one: the four-state reset run, the scan shift through all
37 chains, the Vt share, the clock skew and port-register window at
every mode and corner, the SRAM power and the floorplan and scan checks.
Flat timing across the hierarchy, with each level's netlist and
sign-off's parasitics, failed hold at the fast corner by 0.02 ps, so the
command ended with an error (exit 2)::

   FLAT gemshorn_src func slow: copies u_carrier0 u_carrier1 u_carrier2 u_carrier3, setup 7.7 ps, hold 16.7 ps
   FLAT gemshorn_src func fast: copies u_carrier0 u_carrier1 u_carrier2 u_carrier3, setup 190.4 ps, hold -0.0 ps
   FLAT TIMING FAIL: func fast

The path is ``fft_data[9]``. The flat run times the FFT outputs against
the constraints' reference register, which sits inside ``u_carrier3`` and
is clocked at 292 ps at FF, while the top's output registers are clocked
at 244 ps. Clock to port takes 56 ps (the register, an inverter and the
port buffer) against the 56 ps needed with 8 ps of uncertainty. The
flow's own flat timing on its parasitics had read +7.0 ps here
(``gemshorn_src_hold.rst``), and sign-off's run of the top, which counts
from the port registers' mean, reads +8.1 ps. The miss stands in
``signoff/pending`` (``flat_timing``), and is the next work: the top's
output registers need about 10 ps later clock at FF, or the output
buffer a larger delay, without losing the setup margin of +220 ps there.

DRC windows
-----------

Sign-off's DRC samples windows of about 11 um. Beside the whole runs,
``signoff run ... --only drc --seed 2`` and ``--seed 3`` ran on the same
GDS. The windows of each run, listed by ``scripts/drc_windows.py`` from
the run's window GDS files, are in ``runs/drc_windows/``.

.. list-table::
   :header-rows: 1

   * - level, seed
     - windows
     - result
   * - partition, default (whole run)
     - 44 of 220
     - pass, 33,863 markers in rules that stock blocks break too
   * - partition, 2
     - 44 of 220
     - pass, 33,357 such markers
   * - partition, 3
     - 44 of 220
     - pass, 34,003 such markers
   * - top, default (whole run)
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

Not run: ``signoff run --release`` at either level, and ``make all``
(the drop maps of both workloads) in this checkout.
