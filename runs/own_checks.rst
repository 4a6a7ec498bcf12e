Own checks: first runs
======================

The project's own checks cover what the sign-off command does not measure.
They are make targets in ``scripts/checks.mk`` and run together as ``make
own-checks``, which fails if any of them fails or cannot run. This record
gives their first runs on the databases that existed then, and the bad
inputs on which each was seen to fail.

At the time the partition had been routed (``6_final.odb``, with
``4_cts.odb`` and ``3_place.odb`` before it) and the top had been placed
(``3_place.odb``). No sign-off run had yet written a power table or
parasitics. Every check that needs a routed or clocked top or a sign-off
run therefore failed as "cannot run", as it must.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - level
     - input
     - result
   * - reset in four states
     - ``src_carrier``
     - RTL, 59-cycle reset
     - pass, no unknown output in 400 cycles after reset
   * - reset in four states
     - ``gemshorn_src``
     - RTL, both resets for 40 ns
     - pass, no unknown output, both APB reads completed
   * - scan shift
     - ``src_carrier``
     - netlist of ``6_final.odb``
     - pass, 8 chains of 1,371 flops, 10,968 scan flops in all
   * - clock skew, every mode
     - ``src_carrier``
     - ``6_final.odb``, extracted
     - pass, see below
   * - Vt share
     - ``src_carrier``
     - netlist of ``6_final.odb``
     - fail, 31.0% SLVT (22,168 of 71,562 cells)
   * - scan shift
     - ``gemshorn_src``
     - netlist of the top's ``3_place.odb``, partition netlist of
       ``6_final.odb``
     - pass, 37 chains: 32 of 1,371 through the copies, 4 core chains of
       2,201 and 2,202, APB chain of 77
   * - Vt share
     - ``gemshorn_src``
     - netlist of the top's ``3_place.odb``
     - pass, 5.7% (1,774 of 30,872 cells)
   * - Vt share
     - design
     - top once, partition four times
     - fail, 28.5% (90,446 of 317,120 cells)
   * - clock skew
     - ``gemshorn_src``
     - no clocked database
     - cannot run
   * - SRAM power
     - both
     - no power table from sign-off
     - cannot run
   * - flat timing
     - top with four copies
     - top not routed
     - cannot run

Clock skew of the routed partition, the same in func, shift and capture
(the test controls do not change the clock paths):

.. list-table::
   :header-rows: 1

   * - corner
     - latency (ps)
     - skew (ps)
     - port registers
     - their mean (ps)
     - worst offset (ps)
   * - slow
     - 203.6 to 235.6
     - 32.0 (limit 60)
     - 243
     - 213.8
     - +14.9 (limit 25)
   * - fast
     - 118.3 to 141.8
     - 23.4 (limit 60)
     - 243
     - 127.1
     - +11.5 (limit 25)

The skew counts every register and both history macros (10,970 clock
pins). The port registers are those that an input reaches through logic
before any other register, and those that drive an output. The clock, scan
and test ports are left out.

SLVT share
----------

Synthesis left the partition at 14.2% SLVT (8,565 of 60,519 cells). After
placement, the clock tree and routing the share is 31.0%, above the 25%
that the specification allows. Most of the new SLVT cells are small
inverters, full adders and majority gates (4,131 ``INVx1``, 2,366 ``FAx1``
and 1,061 ``MAJx2`` in SLVT), which points at the layout's timing repair
swapping cells to SLVT. The check was not changed for this. The figure goes
to the flow owner as a miss, and a Vt limit in the layout's repair or a
recovery step after it is the likely fix.

A later run of ``make own-checks`` on the partition's next routed database
gave the same chains and a skew of 27.8 ps (slow) and 14.8 ps (fast), with
the port registers within +8.4 ps and +4.4 ps of their mean. Its SLVT share
had risen to 33.5% (23,017 of 68,716 cells), and the design's to 30.5%.

How the checks work
-------------------

The scan shift check writes the level's netlist from its newest database
(``write_verilog``), simulates it from X with ``test_mode`` and ``scan_en``
at 1 and a random pattern on every ``scan_in``, and finds each chain's
length as the delay at which ``scan_out`` repeats the pattern. LVT and SLVT
cells run as the kit's RVT models. Flop and latch outputs get 10 ps of
delay, because in a zero-delay run the clock tree's buffers would otherwise
let a flop on a short branch change before one on a long branch has
sampled it. A chain passes when its pattern arrives intact. Each group of
chains (a clock of the level, or a partition copy at the top) must hold
exactly its scan flops, and no chain may differ from an even share by one
flop or more.

The reset check starts both levels from X with their data inputs unknown
and their valids low. It holds the resets for their minimum length (40 ns,
which is 59 core cycles at the partition) and checks every cycle from the
release on. Control outputs must be known, and data outputs must be 0
while their valid is low. At the top it also makes two APB reads.

The clock skew check runs one timing session per mode and corner. A routed
database is extracted once and read back as SPEF. Before routing the wires
are estimated. At the top, each partition copy adds the spread of its own
registers behind its clock pin, from the partition's latency record
(``latency.txt``), so the top must run after the partition.

No SDC in ``constraints/`` limits clock-path slew with ``set_max_transition
-clock_path``, so there is no clock slew check.

Failure demonstrations
----------------------

Each check was fed a bad input once. The inputs are in
``build/checks/demo/`` and are not committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - scan shift
     - partition netlist (``4_cts``) with the scan input of one flop in
       ``g_lane[1]`` tied to 0
     - ``FAIL chain 6: no delay repeats the pattern, first known bit after 666 cycles``
   * - scan shift
     - the same netlist with that flop skipped, its successor's scan input
       on its predecessor's output
     - ``FAIL chain 6: 1370 flops, where an even share of clk is 1371.0`` and
       ``FAIL clk: the chains hold 10967 flops, the netlist has 10968``
   * - scan shift
     - a netlist path that does not exist
     - ``FAIL missing netlist build/checks/demo/none.v``
   * - reset in four states
     - ``src_egress.sv`` with an unreset register ORed into ``out_valid``
     - ``unknown output: out_valid x sts 0000 mbist 00`` and
       ``XPROP FAIL: src_carrier, 400 errors``
   * - reset in four states
     - a bench that does not compile, and a run with no simulator named
     - ``XPROP FAIL: src_carrier (exit 1)`` and ``FAIL SIM names no simulator``
   * - Vt share
     - partition netlist with every ``INVx1`` and ``FAx1`` made SLVT
     - ``FAIL src_carrier: SLVT is 42.0% of cells, above 25%``
   * - clock skew
     - ``4_cts.odb`` with six buffers ahead of the clock pin of
       ``ddc_valid_r``
     - ``FAIL clk skew 111.4 ps is over 60 ps`` and ``FAIL ddc_valid_r$_SDFF_PP0_
       (port ddc_valid) arrives +101.8 ps from the mean`` (slow)
   * - clock skew
     - the same with two buffers
     - skew 41.8 ps passes, ``arrives +32.5 ps from the mean`` fails (slow);
       the fast corner passes at +18.4 ps
   * - clock skew
     - no clocked database of the top
     - ``FAIL gemshorn_src has no database after the clock tree``
   * - clock skew
     - a stock tree of our own on the placed top, with the partition's
       latency record raised by 100 ps
     - ``FAIL clk skew 126.8 ps is over 120 ps`` (slow), 128.4 ps (fast)
   * - clock skew
     - the same top with a latency record that does not exist
     - ``FAIL missing input build/checks/demo/no_such_latency.txt``
   * - SRAM power
     - a table with one ``fakeram7_64x256`` at 3.0 mW
     - ``FAIL g_layer[1].u_history.u_sram.u_macro: 7.900 mW, outside 9 mW +-5%``
   * - SRAM power
     - a table without one macro, and one with a line cut short
     - ``FAIL fakeram7_64x256: 1 instances in the table, the level has 2`` and
       ``FAIL ... line 3 has 5 fields``
   * - flat timing
     - the top's synthesized netlist, which has no clock tree, with the
       partition's netlist and stub parasitics of one net a level
     - before the annotation check was added: ``setup -3974.0 ps, hold
       -2323.9 ps`` and ``FLAT TIMING FAIL: func slow``
   * - flat timing
     - the same top with the partition's routed netlist and extraction
     - ``FAIL 24661 loaded drivers without parasitics, such as apb_clk ...``
       (all of them top nets)
   * - flat timing
     - no routed top
     - ``FAIL missing input build/gemshorn_src/flow/results/6_final.v``

The same SRAM table with both macros at the Liberty's 4.099 mW passed, at
8.999 mW each with the configuration's 4.9 mW added. The clean netlists and
databases passed every check that could run, as listed above.

The flat timing run also served to test how the partition's parasitics
reach the copies. With the partition's routed netlist and extraction read
under ``u_carrier0`` to ``u_carrier3``, no loaded driver inside a copy was
left without parasitics. In a test with hand-written parasitics on one net
that crosses the boundary (``rst_n`` of ``u_carrier0``), the net took its
top part and its partition part together, in either order of reading.

Runs on both routed levels
--------------------------

Every check was run again once both levels were routed and signed off by
group or whole: the partition's layout of 6d6529d with its whole sign-off
run (SIGNOFF PASS, ``src_carrier_signoff.rst``), and the top's layout of
2c6bb01 with the top's whole sign-off run (``gemshorn_src_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - reset in four states
     - both
     - pass, no unknown output after reset (the top on the new bypass)
   * - scan shift
     - ``src_carrier``
     - pass, 8 chains of up to 1,372 flops
   * - scan shift
     - ``gemshorn_src``
     - pass, 37 chains through the routed top and the copies
   * - Vt share
     - both
     - pass: partition 22.5% (16,340 of 72,712 cells), top 0.1% (43 of
       53,429), design 19.0% (65,403 of 344,277)
   * - clock skew
     - ``src_carrier``
     - pass at every mode and corner
   * - clock skew
     - ``gemshorn_src``
     - pass at every mode and corner: 52.5 ps through the hierarchy at
       SS (limit 120), port registers within 19.3 ps of their mean (limit
       25), ``apb_clk`` 9.7 ps
   * - SRAM power
     - ``src_carrier``
     - pass, 9.04 and 9.03 mW (target 9 mW within 5%)
   * - SRAM power
     - ``gemshorn_src``
     - pass, 5.02 mW for each of the eight alignment macros (target 5 mW)
   * - flat timing
     - both, sign-off's netlists and SS and FF parasitics
     - pass in every mode: setup +7.7 ps at SS, hold +0.4 ps at FF (the
       top's ``fft_data[154]`` output), 42 s for the six sessions

The worst flat hold of the core clock is the top's ``fft_data[154]``
output, so no path inside a copy is worse than +0.4 ps at FF. The report
lists only the worst paths, so how much the copies' own paths lost
against the partition alone (+2.7 ps at FF) is not known from this run.

Drop maps
---------

The drop maps of both levels, on the virus and on the sustained workload,
are pictures made by ``scripts/ir_map.py`` from sign-off's node voltages
and are given in ``ir_drop.rst``. The script judges nothing.
