Mutants of both benches
=======================

Sign-off's mutant check draws 30 mutants over all modules of a level and 20
more in its control logic, and runs the level's bench against each one
(``signoff help function``, section mutants). On the top's last whole
sign-off run (85fd7a3) the top bench caught 26 of 30, exactly at the bar,
and 19 of 20 in control logic. This record covers the bench runs written
for the five survivors, the ones that stay, and why.

Results
-------

Each level was run alone, with the draw that sign-off makes without
``--seed``::

   signoff run signoff/gemshorn_src.toml --only mutants -j 4 --out build/signoff/tb_mut_final
   signoff run signoff/src_carrier.toml --only mutants -j 4 --out build/signoff/tb_mut_carrier

.. list-table::
   :header-rows: 1

   * - level
     - before (85fd7a3 and 4f7b10c)
     - after (9191e76)
     - bar
   * - top, all modules
     - 26 of 30
     - 28 of 30
     - 26
   * - top, control logic
     - 19 of 20
     - 20 of 20
     - 14
   * - partition, all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - partition, control logic
     - 18 of 20
     - 19 of 20
     - 14

Both runs passed, the top in 470 s and the partition in 1,666 s:

.. code-block:: text

   gemshorn_src  PASS  mutants      2 of 2 items passed, 470 s
                   note: survivor 10 (all): rtl/src_phase.sv:141: u_carrier2.u_phase.low_below[0] stuck at 0
                   note: survivor 18 (all): rtl/sram_64x256.sv:42: u_carrier3.g_layer[0].u_history.u_sram.macro_we stuck at 0 ...
   src_carrier   PASS  mutants      2 of 2 items passed, 1666 s
                   note: survivor 18 (all): bit 1 of 'or' stuck at 0, in the logic of u_refill.g_update[1].valid_next ...
                   note: survivor 108 (control): rtl/src_phase.sv:167: the case match for '-3'sd1: begin' inverted ...

An earlier top run on 8567f92, before the highest-lag case joined the jump
run, gave the same 28 of 30 and 20 of 20 (``build/signoff/tb_mut``). The
later bench commits change only the bound window check (60f3a69), which
the mutant runs do not contain (see below), and a failure message of the
top bench (3b2ae2c), so these figures stand for them and the mutant runs
were not repeated. At the partition, the exact BIST length now catches the
control mutant that holds ``two_ops`` of a history macro's March unit at 1
(in ``+test=reset``), which had survived. Its other two survivors are
unchanged and were not worked on here.

The top's survivors, from ``mutants/mutants.csv`` before and after:

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - ``u_bist_ctrl.failed[3]`` stuck at 0 in ``|failed``
     - survived
     - caught by ``+test=bist_fault``
   * - ``test_mode`` stuck at 1 on pin A1 of
       ``u_apb_bridge.u_apb_reset_sync.u_bypass``
     - survived
     - caught by ``+test=reset``
   * - bit 3 of ``address - 1'b1`` inverted in
       ``u_align1.u_layer1.u_bist`` (control draw)
     - survived
     - caught by ``+test=bist_fault``
   * - ``u_carrier2.u_phase.low_below[0]`` stuck at 0
     - survived
     - survived, not observable
   * - ``macro_we`` stuck at 0 in ``read_last`` of
       ``u_carrier3.g_layer[0].u_history.u_sram``
     - survived
     - survived, not observable

New runs
--------

Failing macros (top, ``+test=bist_fault``, new)
   The bench's model of the 256x64 alignment macro takes a fault in this
   run only. Until 5 us, carrier 3's layer 0 macro has bit 17 of word 0xA6
   stuck at 1, and a BIST run is started from ``mbist_start``. From 5 us,
   carrier 1's layer 1 macro has a coupling fault instead, where a rising
   write of bit 5 of word 0x5B sets bit 5 of word 0x53, and a second run is
   started from ``CONTROL``. The model expects ``mbist_fail`` with
   ``mbist_done`` after each run and the ``BIST`` register to read 0x6
   (done and fail), with the run lengths of the specification. Each run
   has exactly one faulty unit, so a unit whose fail is lost on the way to
   the port shows. The coupling fault needs the descending March elements,
   because the aggressor lies above the victim. With bit 3 of the
   descending address inverted, the order runs 255, 246, 253, 244 and so
   on, visits 248 of the 256 words, and reaches 0x53 before 0x5B, so the
   fault escapes and ``mbist_fail`` stays low.

Accesses just after the APB reset (top, ``+test=reset``, extended)
   Four accesses, a write and a read each set up in the first and in the
   second ``apb_clk`` edge after ``apb_rst_n`` rises. The specification
   passes both edges of each reset through a two-flop synchronizer, and no
   port may accept a transfer while the logic behind it is in reset. The
   bridge is therefore in reset through the second edge, can take the
   access at the third at the earliest, and needs at least the shortest
   plain access of the run from there (3 edges from the setup phase to the
   edge that samples ``apb_pready``). The bench fails an access that
   completes before the sixth edge, or with an error. The design completes
   both at the sixth edge. The mutant leaves reset as the port rises and
   completes them at the fourth and the fifth. The specification gives no
   exact completion edge (its reset table keeps ``apb_pready`` low only
   until the port rises, and an access takes "about 4" cycles), so the
   bench holds the design to the bound that the reset rule gives.

Window read range (withdrawn)
   Synthesis once warned that the tap read of ``window`` in
   ``src_window.sv`` can pass the end of its 512 bits. That warning came
   from an earlier version of the file, in which the read started at a
   variable offset. Today every read is a constant part-select
   (``window[511:32]`` or ``window[479:0]``, then ``window_from[32*offset
   +: 192]`` with ``offset`` a loop constant from 0 to 7, so bit 415 of
   480 at most), and no jump, slip or overflow moves an index. A check
   bound into every ``src_window`` of both benches asserted the one-hot
   offset select and the read range in every cycle, and a forced empty
   select in a scratch partition jump run failed it::

      ERROR: tb/src_window_checks.sv:40: window tap read from bit -1 with offset select 00000000, outside the 512 window bits

   Sign-off's design check refuses a bench that reaches inside the design
   (``bench/inside``, on the bind), which the first clean ``make signoff``
   showed, so the check was taken out of both benches. The range is held
   by the constant part-selects alone, and no bench assertion covers the
   one-hot select now.

Highest lag (partition ``+test=lag_peak``, new; top ``+test=jump``, extended)
   The specification's example of the highest lag: depth 448, step 0 and a
   sample in every cycle, with a jump of 0 registered in the cycle where
   the lag first reaches 481. The partition run takes that case twice. It
   checks that the jump is refused at the tick of ``c + 12`` with a new lag
   of 494, that the re-centre applies at the tick of ``c + 25`` at a lag of
   506, and that the next overflow is found in ``c + 46``, while every
   output is compared with the model. At the top the jump is written over
   APB, so the bench holds carrier 1's lag at 480 with its input stopped
   and resumes the input a set number of cycles after the write's setup
   edge, moving that number by one until the model, once it has pinned
   the landing cycle down, shows the case. It did on the first try. Both
   models now flag any lag above 506 in every run.

BIST length (both benches)
   The partition bench used to accept any BIST length from 640 to 4096
   cycles. It now requires ``mbist_done`` exactly 647 cycles after the
   start is sampled, as the specification gives. The top bench's figures,
   2572 cycles from ``mbist_start`` and 2570 from the ``CONTROL`` write,
   were taken from the implementation and are the specification's too.

Survivors that no test can show
-------------------------------

``u_carrier2.u_phase.low_below[0]`` stuck at 0
   The flag ``low_below[0]`` decides a refusal only at a jump's apply tick
   with an advance of 0 and a sample both in that cycle and in the cycle
   before, with no advance between. A tick needs the lag above the target,
   so in that case the new lag is at least the new target plus 2. A new
   lag under 24 then comes with a new target under 22, which the target
   flags refuse on their own, and ``sts_underflow`` pulses either way.
   No refusal, move or status pulse changes, so no output does. The
   argument uses reachable state (the lag exceeds the target at every
   tick and the target flags are in step at the apply), not the gates
   alone. The same holds in every copy of the partition.

``macro_we`` stuck at 0 in ``read_last`` of the history wrapper
   With the term gone, the history wrapper's read-data register also loads
   in the cycle after a macro write. Its users, the window slot loads at a
   read's arrival and the BIST compare, sample it only in the cycle after
   a read has loaded it. A read and a write never share a cycle on the
   single port, so no user sees an extra load. With the bench's macro
   model, which holds its output through a write, the extra load even
   takes the same value.

Bench and coverage
------------------

Both levels then passed ``signoff run ... --only bench,coverage -j 4``,
each with its own output folder, the partition on 60f3a69 (2,667 s, nearly
all of it building the bench) and the top on 3b2ae2c, which changed only a
failure message of the top bench:

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - lines
     - branches
     - output
   * - ``gemshorn_src``
     - 12
     - 99.89% (908 of 909)
     - 99.68% (311 of 312)
     - ``build/signoff/tb_bench_top``
   * - ``src_carrier``
     - 11
     - 99.82% (568 of 569)
     - 99.48% (190 of 191)
     - ``build/signoff/tb_bench_carrier``

The top's ``bist_fault`` run reaches the BIST miscompare branch
(``mbist_march.sv:143``), which no run reached before, and leaves only the
bridge's unused state code (``gs_apb_bridge.sv:115``). The partition's
figures are those of ``coverage.rst``, with the miscompare branch still
unreached there, because no partition run puts a fault into a history
macro. ``FIGURE
carrier_msps`` and ``FIGURE loop_latency_cycles`` still print 2946.2 and
31. The first top bench check, on 9191e76, failed every run: in the
sign-off's two-state simulator the window check's select registers read 0
at time 0, before their first load. The check now starts at the second
clock edge (60f3a69).

Not checked
-----------

The flattened design that the mutant check builds has no ``src_window``
module, so the bound window check is absent from mutant runs, and it is
absent from netlist simulations for the same reason. The new runs were not
run on the netlists (sign-off's gatesim check). The fault model finds its
macros by instance path, which a netlist may write differently. The
Makefile's bench rule passes only the ``+test`` plusarg, which is why the
faults are selected by the run's name and not by plusargs of their own.
