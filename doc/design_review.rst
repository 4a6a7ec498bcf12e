Gemshorn-SRC design review
==========================

The plan was reviewed twice before design work by reviewers who had taken no
part in it and worked from the requirements and the plan alone. They ran
concrete cases through the plan and reported faults they could show. The
table keeps each fault, its severity, the fix now in the plan and the
specification, and the testbench run or flow run that covers it. A run named
``top`` is a run of the top-level testbench and ``partition`` one of the
partition testbench. The status column says whether that run has been seen
to pass on the design as of the commit that last changed this table; the
runs are those of the testbenches in the sign-off command's bench check
and the run records in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - At 983.04 Msps a scheduler that ticks once a whole 8-sample word has
       landed issues 8 ticks and then idles for 4 cycles. A step ready at
       the first idle cycle reaches the bus after 33 cycles, and the loop
       latency moves between 29 and 33 with the input phase.
     - high
     - Ticks are paced per input sample at a fixed lag target: one per
       sample, one extra after a carry of 0, none after a carry of 2. The
       fixed path is 29 cycles and the wait for a tick at 983.04 Msps is at
       most 2, so the latency is at most 31.
     - top ``+test=latency`` (all three input phases, a slip, full rate),
       partition ``+test=latency``
     - passes (top ``FIGURE loop_latency_cycles 31``)
   * - R2
     - At ``D = 0``, or after an odd burst followed by a pause longer than
       ``D``, a replayed valid pops a word whose second sample is not yet in
       the macro. The read returns a sample 512 older, or X after reset,
       marked valid.
     - high
     - A pop whose word is not readable from the macro takes its sample from
       the forming register or the write skid.
     - top ``+test=align`` (``D`` 0 to 8 at full rate and at 983.04 Msps,
       odd bursts with long gaps)
     - passes
   * - R3
     - The delay line allowed 1023 cycles for 512 samples. ``D = 600`` at
       full rate, ``D = 1000`` at 983.04 Msps and a backward jump at
       ``D = 700`` all overwrite held samples without any status.
     - high
     - A 768-entry delay line, ``D`` from 0 to 767, which holds at 983.04
       Msps and up to 512 at full rate. A jump changes the lag target
       instead of causing a catch-up burst. An overflow sets a sticky flag
       and restarts the carrier's alignment state.
     - top ``+test=align`` (767 at 983.04 Msps, 504 and 600 at full rate),
       top and partition ``+test=jump``
     - passes
   * - R4
     - ``D`` written from 300 to 200 on a running carrier skips 67 valids,
       and every later sample is 67 samples older than its slot. The same
       happens at start-up, since ``D`` resets to 0 while the DDC streams.
     - high
     - A per-carrier enable that resets to 0. Start-time settings (step,
       depth, layer offset, ``D``) are taken only at its rising edge, which
       clears the pointers, the accumulators and the alignment state.
     - top ``+test=settings``, partition ``+test=enable``
     - passes
   * - R5
     - Choosing ``LANES`` as the value nearest 70,000 cells picks 1 when
       synthesis comes out 1.3 times the estimate (the carrier then
       overflows at 983.04 Msps) and 3 at 0.8 times (21,600 cells for no
       throughput).
     - high
     - ``LANES`` stays 2 and the planned cell count follows the first
       synthesis. It drops to 1 only above about 110,000 cells, and is
       never 3.
     - first synthesis record in runs/, top ``+test=virus``
       (``FIGURE carrier_msps``, at least 1966.08)
     - passes (60,001 cells; ``FIGURE carrier_msps 2946.17``)
   * - R6
     - BIST started from the register during traffic takes all 16 macros
       while ingress and the valid line run on. About 1,700 samples a layer
       are lost and up to 512 samples of March background per stream go out
       marked valid.
     - medium
     - A BIST run clears every carrier enable for its whole length and
       leaves them cleared.
     - top ``+test=bist`` (from the register and from ``mbist_start``,
       mid-traffic, then re-enable)
     - passes
   * - R7
     - With 34 bumps and about 3.5 W/mm2 under the virus, scaling the
       measured ASAP7 figure gives about 2.8% at the top against a 1.7%
       share. The peak sits at P0's outer history macro, in an end column
       with one bump of each rail.
     - high
     - A bump lattice placed for the most whole pads (18 x 3, 27 a rail),
       the split set to 1.9% at the top and 0.6% in a partition, and M8 and
       M9 reinforced over the end columns.
     - IR on the first top placement with virus activity; sign-off ``ir``
       at both levels, worst drop and location per rail recorded in runs/
     - passes: sign-off's drop under the virus is 0.22% in the partition
       and 1.50% (VDD) and 1.39% (VSS) at the top, estimates on the
       SRAMs' placeholder power
   * - R8
     - Both SRAM Liberty files already carry about 4.1 mW at 1474.56 MHz.
       Adding the full 9 mW and 5 mW counts 66 mW too much over 16 macros.
     - medium
     - Sign-off adds 4.9 mW per 64x256 and 0.9 mW per 256x64, so each
       totals the estimate at full access.
     - virus power report: 9 mW and 5 mW per instance within 5%
     - passes: 9.04 and 9.03 mW per 64x256, 5.02 mW per 256x64 in
       sign-off's virus runs (SRAM power script)
   * - R9
     - The synchronized reset crosses the partition boundary unregistered
       and must reach about 14,000 flops of P0 from the north centre in one
       cycle, which any 15 ps of skew breaks at SS.
     - medium
     - The reset is registered on both sides of each boundary with equal
       stage counts and fanned out from local reset registers. The minimum
       reset length counts these stages.
     - reset-path timing in every mode; top and partition ``+test=reset``
       at the minimum length
     - passes: reset paths meet timing in every mode on the routed partition
       and top, and both ``+test=reset`` runs pass
   * - R10
     - A partition tree within its 60 ps bound can clock the ingress
       registers at the outer edge 60 ps from the egress and pilot
       registers at the inner edge. The mean then lies 35 ps from the
       ingress group, beyond the 30 ps that sign-off allows around it.
     - high
     - Port registers at both levels arrive within 25 ps of their mean at
       every corner, balanced as one group by the clock-tree scripts.
     - the project's skew script at every corner and mode; sign-off
       ``clocks`` at both levels
     - passes: partition port registers within 10.2 ps of their mean
       (sign-off ``clocks``), top within 19.3 ps at every mode and corner
       (skew script)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8
   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - ``apb_rst_n`` falls in the setup window of the edge that captures an
       APB write. An asynchronously asserted reset into synchronous-reset
       flops lets the request flop capture 1 while address and data flops
       capture their reset values, and the core writes a wrong register.
     - high
     - Both edges of each reset pass its two-flop synchronizer and no
       register is cleared asynchronously. The minimum reset lengths count
       these stages.
     - sign-off ``crossings``; top ``+test=reset`` (APB reset at each cycle
       of an access)
     - passes: bench, and sign-off ``crossings`` on the routed top once
       the bypass was built from kit cells
   * - S2
     - A window jump at 983.04 Msps needs about 5 cycles of macro access
       before the target samples are in the window, while 3 or 4 ticks fall
       due. They use wrong samples, are lost, or are delayed, and the lag
       then grows with every jump.
     - high
     - A second window is loaded at the target while ticks continue from
       the first, and both layers switch at one defined tick (the first
       tick 12 or more cycles after the command).
     - partition ``+test=jump`` (ticks continue without a gap across the
       switch), top ``+test=jump``
     - passes
   * - S3
     - The core finishes a read and acknowledges it, then ``rst_n`` falls.
       The core reset clears the held read data before the bridge takes it,
       and the read completes with 0 and no error.
     - medium
     - The held read-data register is not cleared by the core reset and
       changes only when a new read is accepted, so an acknowledged access
       completes with its data.
     - top ``+test=reset`` (core reset in each cycle of an APB read)
     - passes
   * - S4
     - A carrier that settled with a large loop integral is disabled and
       enabled again for another carrier. The integral survives, so the new
       carrier starts off its programmed step, and pilots seen while
       disabled move it further.
     - medium
     - The start clears the integral and the loop pipeline, and pilot
       updates are ignored while the carrier is disabled.
     - partition ``+test=enable`` (second enable after the loop settled),
       top ``+test=settings``
     - passes