Gemshorn-SRC interface
======================

Gemshorn-SRC resamples four carriers, each with two MIMO layers, from the
converter clock onto each carrier's own timing. This document specifies what
is seen at the ports and registers of both levels, ``gemshorn_src`` (the top)
and ``src_carrier`` (the partition, placed four times), exactly enough to
write a cycle-accurate model of each. The reasons behind the numbers are in
the plan (doc/plan.rst).

Conventions
-----------

Every port is sampled at the rising edge of its clock. A value that a
testbench drives during cycle ``c`` is sampled at the edge that ends cycle
``c``. "Registered in cycle ``c``" means held by a register during cycle
``c``, so a port sampled at the end of cycle ``c - 1`` is registered in
cycle ``c``. A latency of ``N`` cycles from input to output means that an
input sampled at the end of cycle ``c`` changes the output first seen by the
testbench at the end of cycle ``c + N``.

Samples are 16-bit two's complement, I in bits 15:0 and Q in bits 31:16 of a
32-bit complex sample. Layer 0 is bits 31:0 and layer 1 bits 63:32 of a
64-bit word. Every data output is 0 in a cycle in which its valid is low.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1474.56 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ddcN_data`` (N = 0 to 3)
     - in
     - 64
     - ``clk``
     - two samples of carrier N, layer 0 in bits 31:0
   * - ``ddcN_valid``
     - in
     - 1
     - ``clk``
     - ``ddcN_data`` holds a sample pair; no back-pressure
   * - ``pilotN_slope``
     - in
     - 24
     - ``clk``
     - signed pilot phase-slope measurement of carrier N
   * - ``pilotN_valid``
     - in
     - 1
     - ``clk``
     - ``pilotN_slope`` is new
   * - ``fft_data``
     - out
     - 256
     - ``clk``
     - carrier c in bits 64c+63:64c, layer 0 in the low half
   * - ``fft_valid``
     - out
     - 4
     - ``clk``
     - bit c qualifies carrier c's slice
   * - ``apb_clk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready`` in a read; 0 in every other
       cycle
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - completes the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - error response, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - static in func
     - 1 during scan shift
   * - ``scan_in``
     - in
     - 37
     - ``clk``, bit 36 ``apb_clk``
     - chain inputs: 8c+7:8c partition c, 35:32 top core chains, 36 APB chain
   * - ``scan_out``
     - out
     - 37
     - as ``scan_in``
     - chain outputs, tied low in RTL and stitched in the layout
   * - ``mbist_start``
     - in
     - 1
     - async
     - a rising edge starts memory BIST
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST of all 16 macros has finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - a macro failed; valid with ``mbist_done``

Partition ports
---------------

``src_carrier`` has parameter ``LANES`` (default 2). Every input other than
``clk``, ``test_mode``, ``scan_en`` and ``scan_in`` is registered on arrival
(the partition input register), and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, synchronous
   * - ``ddc_data``, ``ddc_valid``
     - in
     - 64, 1
     - as ``ddcN_*``
   * - ``pilot_slope``, ``pilot_valid``
     - in
     - 24, 1
     - as ``pilotN_*``
   * - ``out_data``, ``out_valid``
     - out
     - 64, 1
     - one resampled sample of each layer, layer 0 in bits 31:0
   * - ``cfg_enable``
     - in
     - 1
     - carrier enable
   * - ``cfg_step``
     - in
     - 25
     - nominal step, unsigned, 24 fraction bits (1.0 is ``0x1000000``)
   * - ``cfg_depth``
     - in
     - 9
     - history depth in samples
   * - ``cfg_offset``
     - in
     - 24
     - layer 1 phase offset, a fraction of a sample
   * - ``cfg_kp``, ``cfg_ki``
     - in
     - 5, 5
     - loop gains as right shifts
   * - ``cfg_jump_valid``, ``cfg_jump``
     - in
     - 1, 10
     - one-cycle window jump command, signed samples
   * - ``sts_overflow``
     - out
     - 1
     - one-cycle pulse: history overflow
   * - ``sts_underflow``
     - out
     - 1
     - one-cycle pulse: a jump was refused for too small a lag or target
   * - ``sts_jump_dropped``
     - out
     - 1
     - one-cycle pulse: a jump command arrived while another was pending
   * - ``sts_slip``
     - out
     - 1
     - one-cycle pulse: a layer 0 tick advanced by 0 or 2 samples
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chains; ``scan_out`` tied low in RTL
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse: start BIST of both history macros
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - levels; cleared by ``mbist_start``, ``mbist_done`` set at the end

Partition behaviour
-------------------

The model below is stated on the partition's registered inputs. ``r.x(c)``
is input ``x`` as registered in cycle ``c``. State changes at the end of a
cycle.

Enable and start
~~~~~~~~~~~~~~~~

The carrier is enabled in cycle ``c`` when ``r.cfg_enable(c)`` is 1. A
*start cycle* is an enabled cycle that follows a disabled one. At the end of
a start cycle the carrier takes ``cfg_step``, ``cfg_depth`` and
``cfg_offset`` from ``r(c)`` and sets:

- ``S = 0`` (samples written per layer), ``pos0 = pos1 = 0``,
  ``frac0 = 0``, ``frac1 = offset``;
- ``target = depth``, where depth is ``cfg_depth`` clamped to 56 to 448;
- the loop filter's integral to 0 and the step register to ``cfg_step``;
- no pending jump or re-centre; the lane pipeline empty.

While disabled, and in the start cycle itself, ``ddc_valid``,
``pilot_valid`` and ``cfg_jump_valid`` are ignored and no tick is issued.
Ticks still in the lane pipeline in the first disabled cycle are dropped, so
``out_valid`` is 0 from the second disabled cycle on. A tick that is already
in the output register in the first disabled cycle is still seen there. ``cfg_kp`` and ``cfg_ki`` are read live in every
cycle.

Samples and ticks
~~~~~~~~~~~~~~~~~

In an enabled cycle ``c`` that is not a start cycle:

1. If ``r.ddc_valid(c)``, the sample pair is appended: ``x0[S]`` is bits
   31:0, ``x1[S]`` bits 63:32, and ``S`` increments at the end of the cycle.
2. The lag is ``lag(c) = S(c) - pos0(c)``, using values at the start of the
   cycle. A tick is issued when ``lag(c) > target(c)``. At most one tick is
   issued a cycle, and it serves both layers.
3. At a tick, each layer ``l`` adds the step:
   ``frac_l + step(c) = adv_l * 2^24 + frac_l'``, with ``adv_l`` in 0 to 2.
   ``pos_l`` becomes ``pos_l + adv_l`` (plus a jump, below) and ``frac_l``
   becomes ``frac_l'``. The tick interpolates layer ``l`` at the new
   ``pos_l`` with ``mu_l = frac_l'[23:8]``.
4. A tick with ``adv0`` other than 1 is a slip and pulses ``sts_slip``.

Because ``pos1 + frac1 = pos0 + frac0 + offset`` at all times, ``pos1`` is
``pos0`` or ``pos0 + 1``.

Output timing
~~~~~~~~~~~~~

A tick issued in cycle ``c`` appears as ``out_valid`` with its two samples
on ``out_data`` in cycle ``c + 15`` (a registered output, first seen by a
testbench at the end of that cycle). Ticks leave in the order issued, one a
cycle at most.

Interpolation
~~~~~~~~~~~~~

For a layer at position ``p`` with ``mu``, I and Q are computed alike from
samples ``x[p]`` to ``x[p+5]`` of that component (16-bit signed). With the
coefficient table ``C[k][n]`` of the plan (section Interpolation arithmetic),
all arithmetic in unlimited-width two's complement and ``>>>`` an arithmetic
right shift (floor):

.. code-block:: text

   v[k] = (sum over n = 0..5 of C[k][n] * x[p+n]) >>> 11      k = 0..3
   h3 = v[3]
   h2 = v[2] + ((h3 * mu) >>> 16)
   h1 = v[1] + ((h2 * mu) >>> 16)
   h0 = v[0] + ((h1 * mu) >>> 16)
   y  = saturate to -32768..32767 of ((h0 + 4) >>> 3)

``mu`` is unsigned, 0 to 65535. At ``mu = 0`` the output equals ``x[p+2]``.

Loop filter
~~~~~~~~~~~

A pilot slope registered in an enabled, non-start cycle ``c`` with
``r.pilot_valid(c) = 1`` updates the loop:

.. code-block:: text

   inc      = slope >>> ki            (ki, kp from r(c))
   prop     = slope >>> kp
   integral = saturate to 32-bit signed of (integral + inc)
   step     = clamp to 0 .. 2^25 - 1 of (nominal + prop + integral)

The new ``step`` is used by ticks in cycles ``c + 4`` and later. The integral
and the step hold between pilot updates.

Window jumps and re-centring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A jump command registered in enabled cycle ``c`` (``r.cfg_jump_valid(c)``)
with no jump or re-centre pending becomes pending with ``J = r.cfg_jump(c)``
(signed). If one is pending already, the command is ignored and
``sts_jump_dropped`` pulses. A pending jump applies at the first tick issued
in a cycle ``c + 12`` or later. At that tick, after step 3 above, the new lag
is ``L = S - (pos0 + J)`` with ``S`` including the sample of that cycle:

- if ``24 <= L <= 480`` and ``24 <= target - J <= 480``: ``pos0`` and ``pos1``
  both move by ``J`` (the tick's own interpolation uses the moved
  positions) and ``target`` decreases by ``J``, so the tick pattern does not
  change;
- otherwise the jump is refused. ``pos`` is not moved. If ``L < 24`` or
  ``target - J < 24``, ``sts_underflow`` pulses; otherwise (``L > 480`` or
  ``target - J > 480``) ``sts_overflow`` pulses. A re-centre is then armed as below, counted from
  the cycle after the tick. The re-centre is pending from the refusing
  tick, so a jump command registered in the next cycle is dropped.

The check on the new target matters when the lag and the target differ,
for example with a backlog. A forward jump that leaves ``L`` in range could
then set a target below 24, after which the ticks would drain the lag into
samples not yet written. A target above 480 would hold the lag where the
macro has already overwritten the samples it needs. A backward jump early
in a stream can pass both checks and move ``pos0`` below 0: ticks whose
taps lie before ``x[0]`` carry undefined data.

History overflow: in an enabled cycle ``c`` with nothing pending, no jump
command registered and ``lag(c) > 480``, ``sts_overflow`` pulses and a re-centre becomes pending
with ``R = lag(c) - depth``. A re-centre applies at the first tick in a
cycle ``c + 12`` or later: after step 3 both positions move by ``R`` and
``target`` returns to ``depth``. A re-centre is never refused. The target never
exceeds 480, so a lag over 480 keeps a tick due in every cycle until the
apply. Between the arm and the apply the lag therefore falls by at most 26
samples (13 ticks of 2, the apply tick included, with no input) and rises by
at most 13, and with the depth at 56 or more the lag after a re-centre stays
within 30 to 461. The same holds for a re-centre armed by a refused jump,
whichever end refused it, because its apply tick also needs the lag above
the target.

Highest lag
~~~~~~~~~~~

Apart from the cycle in which it first reaches 481, the lag exceeds 480
only while a jump or re-centre is pending. In that cycle either the
overflow is found or a jump command registered in the same cycle is taken,
and after every apply the lag is 480 or less. A refused jump arms its
re-centre only in the cycle after the refusing tick, so the lag can rise
for 25 cycles in all. In every enabled cycle ``lag(c) <= 506``. The largest lag of a tick that
interpolates at positions not moved in the same cycle is 505, because the
apply tick of a re-centre reads the moved positions.

.. list-table::
   :header-rows: 1

   * - case
     - largest lag at the arm or refusal
     - largest lag at the apply tick
   * - overflow found with nothing pending
     - 481 (arm)
     - 493
   * - jump taken at a lag of 480 or less, refused at its first eligible
       tick
     - 492
     - 505
   * - jump taken in the cycle that would have found the overflow (lag
       481), refused at its first eligible tick
     - 493
     - 506
   * - jump refused at a later tick (no tick in ``c + 12``)
     - 481
     - 494

Every sample that a tick reads is intact up to a lag of 540. Each layer's
macro holds 64 words of eight samples, and word ``w`` (samples ``8w`` to
``8w + 7``) is overwritten by word ``w + 64`` at the end of the first cycle
with ``S = 8w + 520``, the cycle after that word's last sample arrives. The
window keeps the four words from the one holding ``pos0``, reads each of
them once, and never reads the macro in a cycle in which a word is written.
When a tick moves ``pos0`` into word ``w``, word ``w + 3`` is requested in
the next cycle, or one later if a word is written then, and read at the
edge after the request, so ``S`` has grown by at most 2 since the cycle
after the tick. Word ``w + 3`` is therefore read intact while the lag after
the tick is 540 or less (the worst case is ``pos0 = 8w + 1`` with
``S = 8w + 541``), and the other three words were read earlier. The window
of a pending jump is loaded from the fourth cycle after the command, at
most 8 ticks before its new lag is checked against 480, so at a lag of 498
or less. The window of a re-centre is loaded at a lag of at most
``depth + 12``. The reachable 506 thus leaves a margin of 34 samples, and
no reachable lag loses a sample.

For example, take a depth of 448, a step of 0 and a sample in every cycle.
The lag rises by one a cycle, and from a lag of 449 a tick is issued in
every cycle with an advance of 0 (a slip). A jump of 0 is registered in
cycle ``c`` with ``lag(c) = 481``, so no overflow is found in ``c``. The
tick in ``c + 12`` sees a lag of 493 and a new lag ``L = 494``, the jump is
refused and ``sts_overflow`` pulses in ``c + 13``. The re-centre is armed in
``c + 13`` with ``R = 494 - 448 = 46`` and applies at the tick in
``c + 25``, which sees ``lag(c + 25) = 506`` and interpolates at the moved
positions. In ``c + 26`` the lag is 461 and the target 448, and the next
overflow is found in ``c + 46``.

Status pulses
~~~~~~~~~~~~~

``sts_*`` pulse in the cycle after the event's cycle (registered outputs).

BIST
~~~~

A registered ``mbist_start`` pulse clears ``mbist_done`` and
``mbist_fail`` and runs a March C- test on each history macro (both in
parallel). The functional path to the macros is blocked for the whole run.
At the end ``mbist_done`` rises, with ``mbist_fail`` set if any read
differed. The top disables the carrier for the whole run, so no traffic
reaches the macros meanwhile. The test overwrites the history, so ticks
before the next start cycle are not defined.

Each BIST unit runs the six March C- elements (up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0) with solid words, one operation a cycle, so
a macro of ``N`` words takes ``10N`` operations. The request register, the
two-cycle read and the two compare stages add 5 cycles, so a unit whose
start pulse is high in cycle ``s`` shows done from cycle ``s + 10N + 5``.

.. list-table::
   :header-rows: 1

   * - macro
     - words
     - operations
     - start pulse to unit done
   * - history, 64x256
     - 64
     - 640
     - 645
   * - alignment, 256x64
     - 256
     - 2560
     - 2565

At the partition ports, an ``mbist_start`` pulse sampled at the end of
cycle ``c`` makes ``mbist_done`` and ``mbist_fail`` 0 from cycle ``c + 2``,
and ``mbist_done`` is 1, with ``mbist_fail`` valid, from cycle ``c + 647``:
the input register, the 645 cycles of the history units, and the output
register.

Top-level behaviour
-------------------

Data path
~~~~~~~~~

``ddcN_*`` pass a top input register to partition N's input register.
``pilotN_*`` pass the top's input register and two link stages. Partition
outputs pass two link stages to the alignment buffer. The settings of
carrier N reach ``cfg_*`` of partition N through two link stages from the
register file, and ``sts_*`` return through two link stages.

Each carrier's alignment buffer delays the carrier's output stream by
exactly ``D`` cycles plus a fixed pipeline. A tick that leaves partition N
as ``out_valid`` in cycle ``t`` appears on ``fft_valid[N]`` and
``fft_data[64N+63:64N]`` in cycle ``t + 6 + D``. So a pilot slope sampled
at the top port at the end of cycle ``c`` is registered in the partition in
cycle ``c + 4``, is used by ticks from cycle ``c + 8``, and such a tick
reaches ``fft_valid`` in cycle ``c + 29 + D``: the loop latency is 29 cycles
plus ``D`` when a tick is due at once.

Alignment capacity
~~~~~~~~~~~~~~~~~~

A sample is held from 3 cycles after it leaves the partition for ``D``
cycles, counted from the last clear of the alignment state. One that
arrives while 512 are held and none leaves is dropped, the carrier's
alignment state is cleared (every held and replayed sample is discarded),
and the alignment-overflow flag is set from cycle ``t + 5``, where ``t`` is
the cycle in which the dropped sample left the partition. Samples that
arrive later are delayed normally. So ``fft_valid[N]`` is never high for a
sample that was not delayed by exactly ``D`` cycles. At one tick a cycle
``D`` up to 512 holds; at 983.04 Msps (two valid cycles in three) any ``D``
up to 767 holds.

Enable at the top
~~~~~~~~~~~~~~~~~

While carrier N's enable bit is 0 in the register file, its alignment state
is held clear, and ``fft_valid[N]`` is 0 from the second cycle in which the
bit is 0 (a sample due in the first still leaves). The alignment delay ``D`` is taken
when the bit rises. The enable reaches the partition three cycles after the
register file (two link stages and the partition input register).

BIST at the top
~~~~~~~~~~~~~~~

A run is started by a rising edge of ``mbist_start`` or by a ``CONTROL``
write with ``bist_start`` set. It begins in cycle ``b``. In ``b + 1`` one
start pulse goes to the four alignment units and, through two link stages,
to the four partitions. The run ends when every unit has reported done, and
the alignment macros, the longest, set its length.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``b``
     - the run begins: 3 cycles after a rising edge of ``mbist_start`` is
       sampled (two synchronizer stages and the edge detector), or 1 cycle
       after the register file takes the ``CONTROL`` write
   * - ``b + 1``
     - ``busy`` reads 1, ``done`` and ``fail`` read 0, every ``enable``
       bit is 0, ``mbist_done`` and ``mbist_fail`` are 0
   * - ``b + 2``
     - ``fft_valid`` is 0
   * - ``b + 3``
     - the start pulse is at the partitions' ``mbist_start``
   * - ``b + 652``
     - the partitions' done reaches the top controller (``mbist_done`` of
       the partitions at ``b + 650``, then two link stages)
   * - ``b + 2567``
     - the alignment units report done (2565 cycles from the pulse in
       ``b + 1``, and the unit's result register)
   * - ``b + 2569``
     - ``mbist_done`` and ``done`` are 1, ``mbist_fail`` and ``fail``
       valid, ``busy`` 0

So ``mbist_done`` rises 2572 cycles after a rising edge of ``mbist_start``
is sampled at the end of a cycle, and 2570 cycles after the cycle in which
the register file takes a ``CONTROL`` write that starts the run. Because
``mbist_start`` is asynchronous, the edge is counted from the first
``clk`` edge at which the synchronizer sees it high. A rising edge of
``mbist_start`` first sampled at least one ``clk`` edge after ``rst_n``'s
rise is first sampled starts a run. An earlier one, or a level held through
reset, does not. A unit counts as finished at the first rising edge of its
done from ``b + 7``, when the start pulse has cleared every unit's done at
the controller, so neither a done nor a fail of an earlier run is taken,
whichever cycle of that run a restart begins in.

Register map
------------

Addresses are byte offsets on ``apb_paddr``. Bits 1:0 are ignored, so every
register is one 32-bit word. Reads of unmapped addresses return 0 with no
error, and writes there are ignored, as are writes to read-only fields.
Fields not listed read 0 and ignore writes. Carrier ``N`` (0 to 3) has its
own block of eight registers at ``0x100 + 0x20 N``, so carrier 2's ``DEPTH``
is at 0x144.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - behaviour
   * - 0x000
     - ``ID``
     - 31:0
     - 
     - RO
     - 0x47530002
     - Identification.
   * - 0x004
     - ``CONTROL``
     - 3:0
     - ``enable``
     - RW
     - 0
     - Bit ``N`` enables carrier ``N``. A rising bit starts the carrier with
       its ``STEP``, ``DEPTH``, ``OFFSET`` and ``ALIGN`` and clears its
       ``SLIPS``. Writes are ignored while ``BIST.busy`` is 1, and every bit
       is cleared when a BIST run starts.
   * - 
     - 
     - 8
     - ``bist_start``
     - W, reads 0
     - 0
     - Writing 1 starts memory BIST of all 16 macros and clears every
       ``enable`` bit, whatever the same write gives them. Written during a
       run, it starts the run again.
   * - 0x008
     - ``BIST``
     - 0
     - ``busy``
     - RO
     - 0
     - A BIST run is in progress.
   * - 
     - 
     - 1
     - ``done``
     - RO
     - 0
     - The last run has finished. Cleared when a run starts.
   * - 
     - 
     - 2
     - ``fail``
     - RO
     - 0
     - The last run found a fault. Valid with ``done``.
   * - 0x100 + 0x20 N
     - ``STEP``
     - 24:0
     - 
     - RW
     - 0x1000000
     - Nominal step, unsigned with 24 fraction bits. Taken when the
       carrier starts.
   * - 0x104 + 0x20 N
     - ``DEPTH``
     - 8:0
     - 
     - RW
     - 64
     - History depth in samples, used clamped to 56 to 448. Taken when the
       carrier starts.
   * - 0x108 + 0x20 N
     - ``OFFSET``
     - 23:0
     - 
     - RW
     - 0
     - Layer 1 phase offset, a fraction of a sample in 24 bits. Taken when
       the carrier starts.
   * - 0x10C + 0x20 N
     - ``ALIGN``
     - 9:0
     - 
     - RW
     - 0
     - Alignment delay ``D`` in cycles, used clamped to 767. Taken when the
       carrier starts.
   * - 0x110 + 0x20 N
     - ``GAIN``
     - 4:0
     - ``kp``
     - RW
     - 8
     - Proportional gain as a right shift, used live.
   * - 
     - 
     - 12:8
     - ``ki``
     - RW
     - 16
     - Integral gain as a right shift, used live.
   * - 0x114 + 0x20 N
     - ``JUMP``
     - 9:0
     - 
     - RW
     - 0
     - A write issues a window jump of the signed value, which a disabled
       carrier ignores. A read returns the last value written.
   * - 0x118 + 0x20 N
     - ``FLAGS``
     - 0
     - history overflow
     - W1C
     - 0
     - Sticky event flags. Writing 1 clears a flag. They are not cleared
       when the carrier starts.
   * - 
     - 
     - 1
     - underflow
     - W1C
     - 0
     - 
   * - 
     - 
     - 2
     - jump dropped
     - W1C
     - 0
     - 
   * - 
     - 
     - 3
     - alignment overflow
     - W1C
     - 0
     - 
   * - 
     - 
     - 4
     - slip seen
     - W1C
     - 0
     - 
   * - 0x11C + 0x20 N
     - ``SLIPS``
     - 15:0
     - 
     - RO
     - 0
     - Slips since the carrier last started, wrapping from 65535 to 0.

Every register is cleared by ``rst_n`` and none by ``apb_rst_n``. A setting
that is taken when the carrier starts can be written at any time, but a
write while the carrier runs has no effect until the carrier is next
enabled.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A ``FLAGS`` write of 1 and a flag event in the same cycle: the flag is set
  afterwards (the event wins).
- ``SLIPS`` read and a slip in the same cycle: the read returns the count
  before that slip. A start clears the count, and a slip in the start cycle
  cannot happen.
- ``CONTROL`` write and a BIST start: writing ``bist_start`` clears every
  ``enable`` bit in the same write, whatever the written enable bits are.
  A rising edge on ``mbist_start`` clears them too. While ``busy``, writes
  to ``enable`` are ignored. After BIST the carriers stay disabled.
- A BIST start while a run is busy, from the register or the port, starts
  every macro's test again and clears ``done`` and ``fail``.
- A jump command while a jump or re-centre is pending is ignored and sets
  flag 2. An overflow found while a jump is pending waits until the jump
  has applied or been refused.
- In the alignment buffer, a sample entering and a sample leaving in one
  cycle are both counted in that cycle's held count only after the one
  leaving has gone, so a full buffer with one leaving accepts one entering.

Resets
------

Both resets are synchronized in their own domain with both edges passing a
two-flop synchronizer, so neither clears a register in the middle of a
cycle. In ``test_mode`` the synchronizers are bypassed and the port drives
the reset directly, so every latency counted from a reset port is two
edges of its clock shorter.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - ports while asserted
     - minimum length
   * - ``rst_n``
     - every control and status register of the core domain, the register
       file, the partitions, the alignment and valid-delay state, and the
       BIST controllers; not the SRAM contents nor the bridge's held read data
     - ``fft_valid`` 0, ``fft_data`` 0; DDC and pilot inputs ignored; APB
       accesses end with ``apb_pslverr`` after one wait state once the bridge
       has seen the reset
     - 4 ``apb_clk`` periods (40 ns)
   * - ``apb_rst_n``
     - the APB bridge only
     - ``apb_pready`` 0 from the third ``apb_clk`` edge after the port
       falls (the edge at which the synchronized reset reaches the bridge)
       until the port rises
     - 4 ``apb_clk`` periods (40 ns)

The core reset takes effect at the partition registers 5 cycles after the
port falls (two synchronizer stages, a top stage, and the partition's input
and local stages), and ends as many cycles after it rises. The bridge learns
of the core reset through a two-flop synchronizer in the ``apb_clk`` domain.
An access in flight when either reset asserts is ended, never left hanging:
a core reset ends it with ``apb_pslverr`` unless the core has already
acknowledged it, in which case it completes normally with its data. After
``apb_rst_n`` the bridge waits for the core's acknowledge of any earlier
request to fall before it accepts the next access. A write in flight when
``apb_rst_n`` asserts may or may not land in the register file. An access
set up in the first or second ``apb_clk`` edge after ``apb_rst_n`` rises is
taken when the bridge leaves reset, and completes at the sixth edge, or
with ``apb_pslverr`` at the fifth while the core is in reset.

Outputs are defined only once their domain's reset has been asserted. At
power-up, before that, a four-state simulation of the netlist can show x on
every output. The reset pipelines, the data registers and the bridge's
request and read registers have no reset, and where such a register selects
an output the cells pass x even when both inputs of the choice agree, while
a simulation of the RTL shows the common value. Once the reset has reached
the output registers, no output is x again:

.. list-table::
   :header-rows: 1

   * - outputs
     - at their reset values, and not x from then on, after
   * - ``fft_valid``, ``fft_data``, ``mbist_done``, ``mbist_fail``
     - the fourth ``clk`` edge after ``rst_n`` falls
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - the second ``apb_clk`` edge after ``apb_rst_n`` falls

The RTL holds no other x that can reach a port. Where an ``if`` chain in a
register update leaves a case unassigned (the bridge's ``req``, each
alignment buffer's held count and each stream's ``stored_any``), the
elaborated design carries an x arm. That arm is selected only in cycles in
which none of the conditions holds, and in those cycles the register keeps
its value, so the x never reaches a register.

APB timing
----------

The bridge inserts wait states while the access crosses to the core and
back. At the rated clocks ``apb_pready`` is high at the third to fifth
``apb_clk`` edge after the edge that samples the setup phase; the fifth is
for an access that directly follows another, since the bridge then waits
for the last acknowledge to fall. ``apb_pready`` is low in the setup phase
and high for exactly one cycle per access. The register file takes a
write, and samples a read, in one ``clk`` cycle that begins at least two
``clk`` edges after the ``apb_clk`` edge that samples the setup phase, and
no later than the ``apb_clk`` edge two before the one that completes the
access. ``apb_clk`` may stop between accesses.
