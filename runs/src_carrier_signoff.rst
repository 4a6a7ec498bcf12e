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
