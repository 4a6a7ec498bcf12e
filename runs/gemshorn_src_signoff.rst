Top sign-off
============

This record follows the top from the last layout of
``gemshorn_src_layout.rst`` to its first sign-off runs. Two changes came
first, both from misses found on that layout, and the top was laid out
again with them.

Changes
-------

The reset synchronizer's test-mode bypass was written as a mux, which
synthesis mapped with a consensus term: an OA222 kept the raw ``rst_n``
on two of its inputs, so with ``test_mode`` held at 0 the raw reset still
reached ``bist_rst_n``, ``bridge_rst_n``, ``carrier_rst_n``, ``lane_rst_n``
and ``regfile_rst_n``. Sign-off's crossings check failed on it in func
mode. The bypass is now an inverter and an AND-OR cell of the kit,
instantiated in ``reset_sync`` (commit 2c6bb01), which synthesis keeps as
written. With ``test_mode`` at 0 the raw reset meets a constant 0 on the
AND-OR's first pair and stops there.

In capture mode ``apb_rst_n`` reaches the APB outputs combinationally
through that bypass. Under the asynchronous inputs' bound of one core
period against the outputs' 5 ns budget this path missed by 6.1 ns. The
input reaches only APB registers, so its bound is now one APB period
(commit 0b0d6e7). ``rst_n`` and ``mbist_start`` keep the core period.

The flow ran from synthesis to GDS in 2 minutes 43 seconds with these
changes, and the flow's own report read setup +14.5 ps and hold +7.8 ps.
Global routing left 12,157 tracks of overflow in the north channel over
P1, which detailed routing cleared with no violation, as before.

Sign-off's routed checks
------------------------

``signoff run signoff/gemshorn_src.toml --only
macros,grid,routing,constrained,sdc,slack,crossings,clocks,electrical``
on commit 2c6bb01's layout:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   FAIL  crossings    10 of 11 items passed
           fail pending/reset/rst_n: nothing fails under the pending row gemshorn_src:crossings:reset/rst_n: remove the row
   PASS  macros       11 of 11 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed

The crossings check failed only on the stale pending row, which was then
removed. The worst paths:

.. list-table::
   :header-rows: 1

   * - item
     - slack
     - path
   * - setup, func and capture, SS
     - +19.3 ps
     - ``u_align2.u_valid_delay.write_index[4]`` to ``echo``
   * - hold, every mode, FF
     - +7.6 ps
     - ``ddc_data_in[252]`` to the scan input of ``ddc_data_in[209]``
   * - port registers, clk, SS
     - 16.7 ps from their mean (limit 33.9)
     - ``ddc_data_in[99]``, 622 port registers

The project's clock check, which also counts each copy's registers through
the partition's latency record, reads 52.5 ps of skew through the
hierarchy at SS in capture mode (limit 120) and the port registers within
19.3 ps of their mean (limit 25), and passes at every mode and corner.
The window that had failed on ``ddc_valid_in[3]`` at +33.6 ps on the last
layout is closed on this one. The scan shift check passes through all 37
chains, and the four-state reset check passes on the new RTL.

The other checks
----------------

The rest of sign-off's checks were run with ``--only`` beside the
partition's whole run, before the whole run of the top. All passed but
one:

- ``structure`` failed on ten APB inputs that no register reads (address
  bits 1:0, data bits 31:25 and ``apb_penable``). The specification makes
  the address a byte address with bits 1:0 ignored, gives no field above
  bit 24, and the bridge starts each access in the setup phase, so it
  never reads the strobe. They are listed under ``[[allow]]`` with that
  reason (commit a72b140), and the check passes.
- ``power`` and ``ir`` passed, but in that run the partition copies drew
  nothing: their own sign-off run was being rewritten at the time, and
  sign-off takes a hardened block's power from it. The top's own cells
  drew 66.3 mW and dropped 0.72% at the worst. These figures leave out
  the partitions and do not stand; the whole run's figures follow.

Whole run
---------

Once the partition's whole run had passed, the top went through one whole
run, ``signoff run signoff/gemshorn_src.toml -j 8 --record``, on commit
85fd7a3 (32 minutes, beside a CI run). The top is signed off:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
           note: each src_carrier counts with the 81.12 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 255 of the die's 1274 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gemshorn_src: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, hold (every mode and corner)
     - +19.3 ps, +7.6 ps
   * - power on the virus run (TT)
     - 390.7 mW, the four copies at 81.12 mW each
   * - static drop, VDD
     - 1.50% (10.49 mV) at ``u_carrier2``'s supply pins; top cells 1.07%
   * - static drop, VSS
     - 1.39% (9.71 mV) at ``u_carrier0``'s supply pins; top cells 1.03%
   * - alignment macros (SRAM power script)
     - 5.02 mW each (target 5 mW)
   * - ``FIGURE carrier_msps``, ``FIGURE loop_latency_cycles``
     - 2946.2, 31
   * - coverage, lines and branches
     - 99.78%, 99.36%
   * - mutants
     - 26 of 30 (bar 26), 19 of 20 in control logic (bar 14)

Power and drop rest on the SRAMs' placeholder power plus the limits'
additions, and are estimates. The drop is detailed in ``ir_drop.rst``.

The mutant count fell from 27 to 26 of 30, at the bar. The survivors,
from ``mutants/mutants.csv``:

- ``u_carrier2.u_phase.low_below[0]`` stuck at 0 (``src_phase.sv``);
- bit 3 of the BIST controller's ``failed`` stuck at 0 in ``|failed``,
  which needs a failing macro;
- the history wrapper's ``macro_we`` stuck at 0 in its ``read_last`` term;
- ``test_mode`` stuck at 1 on the first pair of the APB reset
  synchronizer's bypass cell, which is new with that cell;
- in the control draw, bit 3 of the descending March address inverted.

The new one releases the bridge from reset as ``apb_rst_n`` rises instead
of two edges later, and no bench run starts an access within two
``apb_clk`` edges of that release. A run that does would catch it; it is
not yet written.
