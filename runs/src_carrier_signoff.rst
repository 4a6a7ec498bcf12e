First sign-off run of the partition
===================================

The routed partition of 12:17 (the flow's ``6_final``, from the synthesis
with provable rewrites) was run through sign-off's logic, timing, layout
and deck groups (``signoff run signoff/src_carrier.toml --only
logic,timing,layout,decks``, 41 minutes on four cores). The bench, coverage
and mutant checks were left out, since the partition bench was still
changing. 18 checks passed, and three failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, structure, grid, macros, corners, parasitics, routing, electrical, clocks, sdc, constrained, exceptions, crossings
     - pass
   * - equiv
     - pass, with ``scan_en`` at 0 and the scan outputs left out
   * - rtl
     - pass; 1,633 of 33,523 compare points (the branch filters' sums) rest on 20,000 random cycles rather than a proof
   * - drc, lvs
     - pass (44 of 220 windows; no device extraction on this kit)
   * - slack
     - setup +8.7 ps; hold fails in shift mode only, -42 ps at SS, -36 at TT, -30 at FF
   * - power, ir
     - cannot run: the virus workload fails on the final netlist

Hold in shift
-------------

All eight misses run from ``scan_in[k]`` to the first flop of chain k,
``scan_in[0]`` to ``g_layer[0].u_history.u_sram.rdata[247]`` being the
worst. Since the scan ports were bounded by the shift period outside
shift (scan_ports.rst), the func constraints that the flow times carry no
hold check on them, and the flow's hold repair never sees these paths.
Only the shift mode checks them, with an input delay of 0 against the
mean clock arrival. The func constraints now put an 80 ps floor on the
scan inputs (``set_min_delay -ignore_clock_latency``), which covers the
60 ps skew bound and the 8 ps hold uncertainty, so that the flow's hold
repair sees these paths. ``signoff run --early`` accepts the new
exception on both levels. No layout has been made with it yet, so the fix
is not yet seen to close the miss.

Power and IR drop
-----------------

The virus run of the partition bench fails on the final netlist in cycle
3 with ``scan_out is ff, expected 00``. The RTL ties ``scan_out`` low, and
the bench holds it to that, but in the layout the stitched chains drive
it. Sign-off leaves the scan outputs out of its own comparisons
(``[[inserted]]``); the bench has to leave them alone too.

Both misses stand in signoff/pending with these figures.

Bench and mutants
-----------------

The bench and mutant checks ran separately, on the working tree of the
early afternoon, in which the partition bench was not yet committed. All
ten bench runs passed (974 s, nearly all of it building the bench). The
mutant check passed in 1,314 s with three survivors, within its bars:

- bit 1 of an OR stuck at 0 in ``u_refill.g_update[1].valid_next``;
- ``element >= 3'd1`` stuck at 1 in the BIST engine of layer 1
  (``two_ops``);
- the case match for -1 inverted in ``u_phase.below``.

CI runs the partition's mutants from here on. The top's bench still failed
its reset run, so its mutants wait.

After the scan inputs' hold floor
---------------------------------

The flow laid the partition out again with the 80 ps floor (its run of
13:57), and the benches' scan_out check was dropped. Slack, power and IR
drop were run again on that layout (``--only slack,power,ir``, 26
minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the floor
   * - setup slack, worst mode and corner (ps)
     - +8.7
     - +7.9 (func and capture at SS)
   * - hold slack, worst mode and corner (ps)
     - -41.6 (shift at SS)
     - +2.7 (func, shift and capture at FF)
   * - power on the virus run (mW)
     - not run
     - 81.1, of which 18.1 in the two history macros
   * - static IR drop (limit 0.6%)
     - not run
     - 0.22% (1.5 mV)

All three checks pass, and their pending rows were removed. The power
rests on the macros' placeholder Liberty power plus the 4.9 mW per macro
that the limits add, so it and the drop are estimates.

Whole run
---------

The routed partition (flow run of 17:53 on 25 December, unchanged since
6d6529d) went through one whole sign-off run, ``signoff run
signoff/src_carrier.toml -j 4``, on commit 6d6529d. It took 131 minutes on
four cores, while CI and a coverage run loaded the same machine; the bench
build alone took most of 100 minutes. Every check but one passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  bench        13 of 13 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for src_carrier: run once with --record, and commit it
   SIGNOFF FAIL src_carrier (not signed off): 27 passed; failed: record

The record check needs a committed row of the run's main figures, which
only a run with ``--record`` writes. The whole run was made again on the
same layout with ``signoff run signoff/src_carrier.toml -j 8 --record``
(commit 4f7b10c, whose partition files are those of 6d6529d; 68 minutes
beside other runs), which wrote the row to
``runs/signoff.csv`` and ended with the partition signed off:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS src_carrier: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of the two runs are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func and capture, SS)
     - +7.9 ps, ``g_lane[1].u_lane.g_mu[3].mu[4]`` into the lane's Horner step
   * - hold slack, worst (every mode, FF)
     - +2.7 ps
   * - clock skew, port registers (func, SS)
     - 20.4 ps; port registers within 10.2 ps of their mean (limit 33.9)
   * - clock-pin slew at TT
     - 30.4 ps (limit 60)
   * - power on the virus run (TT)
     - 81.1 mW, 18.1 mW of it in the two history macros
   * - static IR drop, VDD
     - 0.219% (1.53 mV) at ``clkbuf_1_0__f_clk`` (98.1, 62.4)
   * - static IR drop, VSS
     - 0.213% (1.49 mV) at layer 1's history macro (17.7, 82.8)
   * - cells (synthesis), cell area, core
     - 61,938; 10,922 um2 in a 20,295 um2 core

The project's SRAM power check read this run's instance table: 9.04 and
9.03 mW for the two history macros, each within 5% of 9 mW (pass). The
power and the drop rest on the macros' placeholder Liberty power plus the
4.9 mW per macro that the limits add, so both are estimates.
