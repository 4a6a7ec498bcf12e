gemshorn_src: clock tree to GDS
===============================

The top was taken from its netlist to a merged GDS with ``make
final-gemshorn_src``, on the views of the rebuilt partition (the partition's
layout record, last run). A run from the netlist takes about five minutes
on 6 threads, half of it in detailed routing. The top's netlist was
synthesized anew on the way, as the RTL and the constraints changed; the
last netlist has 24,017 cells and 8,884 flops besides the 8 SRAMs and the 4
partition copies.

.. image:: gemshorn_src_routed.png

Clock tree
----------

The top's ``clk`` pin sits at the middle of the north edge. The tree
builder clocks the top's own registers and SRAMs from it, with a 60 ps
skew bound. The partitions' clock pins are taken off the net before the
tree is built (``cts_prepare.tcl``), and afterwards a trunk of placed
``BUFx16f`` buffers feeds them (``top_clock_trunk.tcl``): one root buffer
beside the port, a run of two repeaters to a split halfway between P0 and
P1 (and between P2 and P3), and a leaf above each partition pin, all along
the middle of the north channel. Each pin sees the same five stages over
about 385 um of wire, and the four pins arrive within 7.4 ps of each other
at the slow corner.

A partition's registers lie behind its pin by its own tree, which its
timing view gives as clock tree paths. Midway between their earliest and
latest register that is 232 ps at the slow corner and 137 ps at the fast
one. In the last run the tree builder gave the top's registers 362 to 399
ps (slow), so the partitions' registers came 66 ps (slow) and 48 ps
(fast) after the top's. The trunk step therefore puts delay stages
(``BUFx4f``) between the port and the centre tree, one at a time, for as
long as one more would shrink the gap at the worse corner. Four stages
were taken, which left the top's registers 0.8 ps after the partitions'
(slow) and 9.7 ps before them (fast); other runs took five or eight, as
the placement moved the tree's own insertion. The port registers are then
balanced to within 25 ps of the mean arrival at all registers and of
their own mean: an early one gets a buffer on its clock pin, a late one
moves up to its leaf buffer's input or, where that overshoots, to a
neighbouring leaf.

.. list-table:: Trunk and tree at the end of the clock tree step (estimated wires)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - partition pins
     - 216 ps
     - 139 ps
   * - partitions' registers, midway
     - 448 ps
     - 277 ps
   * - top's registers, mean
     - 451 ps
     - 268 ps
   * - port registers from the mean of all registers
     - -14.8 to +4.5 ps
     - -9.9 to +21.1 ps
   * - port registers from their own mean
     - -10.3 to +9.0 ps
     - -9.8 to +21.2 ps

The project's clock check (``scripts/clock_skew.sh``) was run on the
routed and extracted top at every mode and corner, with the partition's
latency record of its last run. The three modes give the same figures.

.. list-table:: Clock check of the routed top (func, shift and capture alike)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - partition pins
     - 207.7 to 215.2 ps
     - 133.7 to 140.5 ps
   * - top's registers and the four copies' registers
     - 415.9 to 480.0 ps
     - 242.9 to 301.0 ps
   * - skew through the hierarchy (limit 120)
     - 64.1 ps
     - 58.2 ps
   * - 622 port registers on ``clk``, worst from their mean (limit 25)
     - +32.7 ps
     - +33.6 ps
   * - 74 port registers on ``apb_clk`` (limit 25)
     - -3.0 ps
     - -6.1 ps

Skew through the hierarchy passes, but the port window fails in the last
layout, at every mode: ``ddc_valid_in[3]`` arrives +32.7 ps (slow) and
+33.6 ps (fast) from the port registers' mean, and 14 pilot input
registers of carriers 0 and 1 +25.2 to +28.9 ps (slow). The tree step had
left ``ddc_valid_in[3]`` at +21 ps on a leaf buffer of its own, which no
move could pull in without overshooting, and the routed design's repair
(below) closed the pilot inputs' setup partly by their clock. The layout
before the last two changes (the chains and the routed repair) passed the
check at +19.1 and +21.1 ps with 52.1 and 50.1 ps of skew, and one before
that failed it by 1 ps on ten DDC registers of carrier 1, which stand in
the north channel over P1, where routing made them about 16 ps later
against their mean than the tree step estimates. Two attempts to win room
there did worse:

- Balancing to 15 ps in place of 25 delayed 148 early port registers by a
  buffer each. Setup then met (+7.0 ps), but the DDC registers of carrier
  1 came out up to +50.4 ps from the mean after routing.
- Moving P0's output, pilot and status pins to the lower half of its inner
  edge and the FFT and pilot ports under the centre, so that the north
  channel over P1 would carry only settings (the plan's channel
  assignment), left the north channel clean but overflowed the south
  channels over P1 and P2 by 53,000 tracks (188% at the tightest spot).

Sign-off holds port registers to 30 ps of the mean of all registers; its
clock check was not run on this layout.

Routing congestion
------------------

The first global route, on the placement record's floorplan with the new
tree, left 20,900 tracks of overflow, 98% of it on M2, M4 and M6 in the
north channel over P1 and the south channel next to the centre. Detailed
routing still had 6,400 violations after six passes and was stopped. The
channels carry every horizontal wire from the west edge and from P0 to
the centre, since M1 to M6 are blocked over the partitions and M7 runs
north to south. Counting the nets that crossed x = 300 um in the north
channel (386 of them) by the register that starts them showed three
causes besides P0's settings:

- Global placement had spread centre logic into that channel, such as 85
  of the 768 valid-delay entries of ``u_align0``. A partial blockage (30%)
  over the channels still let them in; the channels beside the partitions
  are now fully blocked during global placement and opened again before
  legalization, once the link stages and port registers have moved there
  (``top_macros.tcl``, ``top_links.tcl``). An attempt to hold the centre's
  modules to a region instead put 1,126 endpoints into violation and 46%
  of the die over capacity, and was dropped.
- The scan chains were stitched after the first global placement, before
  the link registers moved out to the partition pins, so about 2,000
  moved registers kept scan wires back to their old neighbours. The top now
  stitches after the moves.
- The DDC ports of a carrier were spread over the whole width of its
  partition, while the partition's DDC pins take only its outer half, so a
  quarter of them ran along the channel. They now stand over the pins.

A path from ``apb_rst_n`` to the APB outputs at -4.6 ns also took the
repairs' effort from the start: the flow's constraints left ``test_mode``
free, which opens the reset bypass, and there the asynchronous inputs'
bound of one core period meets the outputs' 5 ns budget. The flow now
holds ``test_mode`` at 0 and frees only ``scan_en``. Capture mode has the
same path with ``test_mode`` at 1; sign-off judges it there.

Four markers were left at the SRAM banks, where the upper macro of a
column abutted the lower one and a wire to the upper macro's lowest pin
could not keep its M4 spacing to the lower macro's obstruction. The two
rows of a bank now stand 0.54 um apart.

.. list-table:: Global and detailed routing
   :header-rows: 1

   * - run
     - global route overflow (tracks)
     - detailed route
   * - first, placement record's floorplan
     - 20,903
     - 6,424 violations after 6 passes, stopped
   * - channels at 30% density, ``test_mode`` free
     - 2,113
     - 4 violations (SRAM corners)
   * - ``test_mode`` at 0
     - 25,157 (total congestion)
     - 4,140 after 6 passes, stopped
   * - centre modules in a region
     - 46% of the die over capacity
     - not run
   * - channels blocked, chains after the moves, DDC ports over their pins
     - 16,424, 1.3% of the die over 100%
     - 0 violations after 10 passes
   * - the same with the port buffers kept
     - 15,305, 1.3% of the die over 100%
     - 0 violations
   * - the same, chains after the moves with synchronizer pairs kept, routed repair (last)
     - 14,585, 1.3% of the die over 100%
     - 0 violations
   * - the same, port registers balanced to 15 ps
     - 17,137
     - 0 violations
   * - P0's output links south, FFT and pilot ports under the centre
     - 52,975, 2.4% of the die over 100%
     - not run

The 30% run came out low only because the reset-bypass path dominated its
timing-driven placement; with that path gone the same floorplan overflowed
again. The overflow left at global routing sits in the north channel over
P1 (123% at the tightest spot), and detailed routing clears it.

Timing
------

Slack is the flow's final report, from extraction at both corners. The
top has 53,437 cells after routing, 0.2% of them SLVT (19.0% over the
design, with the partition counted four times), and 10,853 hold buffers,
4,757 from the tree step and 6,096 from the global route's repair.

.. code-block:: text

   [INFO RCX-0911] Round 2 kept: setup slack 0.358, total 0.000, hold slack 8.416, pins at or over limits 29.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 0.34
   tns max 0.00
   worst slack min 8.42
   Design area 96803 um^2 79% utilization.

The pilot inputs bound the top through the last runs. Each path is the
port's input buffer and about twelve ``BUFx2`` hold buffers (250 ps at the
slow corner) into a register that stands beside the port, and at the fast
corner these paths kept up to 55 ps more hold slack than the 6 ps margin:
the tree step and the global route's repair size their padding on
estimated wires. Depending on the placement they missed setup by 15 ps
(15 endpoints), met it (+1.1 ps), or missed it by 45 ps (TNS -1.08 ns,
after the chains were stitched the new way). The routed design is now
repaired once more on extracted parasitics (``route_repair.tcl``), which
in two rounds took -44.6 ps to +0.36 ps.

Sign-off's electrical check found that the repairs had taken away the
input buffer of ``apb_rst_n`` to split its fanout, so the buffers that
placement puts at the ports are now kept (``top_place_repair.tcl``).

Sign-off's slack and electrical groups were run on the last layout
(``signoff run ... --only slack,electrical``, 2 minutes):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 123 s
   FAIL  slack        50 of 54 items passed, 123 s
           fail output_setup/capture/SS: -6.1183 ns (at least 0), apb_rst_n to apb_prdata[28]; 34 of 333 endpoints miss
           fail setup/capture/SS: -0.21019 ns (at least 0), apb_rst_n to u_apb_bridge.state[1]$_DFFE_PP_/D; 3 of 19355 endpoints miss

Setup and hold pass in func and shift at every corner. What fails is the
reset bypass in capture mode, which the flow cannot mend (above): with
``test_mode`` at 1, ``apb_rst_n`` reaches the APB outputs and the bridge's
state register within the asynchronous inputs' bound of one core period.
The constraints need an exception or a budget for it. Before sign-off took
the partition's typical view at the typical corner, hold also failed there
by 18 ps on 82 paths into the copies' DDC pins.

Scan chains
-----------

The floorplan and scan check (``make check-floorplan-gemshorn_src``)
passes all 31 items on the last layout. Before, chains 32 and 36 ran from
a synchronizer's first stage into another flop's scan input, which sign-off's
crossings check refuses; the stitching now puts each synchronizer's second
stage right after its first.

Supply drop on the routed top
-----------------------------

``make ir-gemshorn_src`` on the routed top, with the partition's
estimate, gives these worst nodes (``ir_drop.rst`` has the method and
the fixes):

.. list-table::
   :header-rows: 1

   * - rail
     - worst, a partition copy
     - worst cell
   * - VDD
     - 15.39 mV, 2.20%, ``u_carrier2``
     - 11.12 mV, 1.59%, ``clock_trunk_split`` (772.6, 122.8)
   * - VSS
     - 14.45 mV, 2.06%, ``u_carrier1``
     - 11.54 mV, 1.65%, ``clkbuf_0__09910_`` (411.8, 10.3)

The top's own cells are within the 1.9% at this power, the partition
copies are not. The worst cells are clock buffers: a trunk split buffer
in the north channel and a gated root at the south-west corner of the
centre, where the grid trials had found 12.00 mV before the top's clock
buffers were padded.

Not done or not checked
-----------------------

- Sign-off was run on the routed top for its slack and electrical groups
  only.
- Global routing still reports 14,585 tracks of overflow in the north
  channel over P1 (1.3% of the die over 100%), which detailed routing
  clears. No channel assignment tried removed it without moving it.
- The project's clock check fails on the port window in the last layout
  (``ddc_valid_in[3]`` at +33.6 ps, 14 pilot registers up to +28.9 ps),
  while an earlier layout passed it; skew through the hierarchy passes.
- The partition copies read 2.06 to 2.20% of drop at the top by the
  vectorless estimate, and 1.38 to 1.45% with sign-off's partition power
  (``ir_drop.rst``). Sign-off's drop at the top was not run.
- Capture mode keeps the reset-bypass path from ``apb_rst_n`` to the APB
  outputs under the asynchronous inputs' bound; the constraints' owner has
  to give it an exception or a budget.
- The top's own views (LEF, Liberty) are not written; nothing reads them
  yet.
- Flat timing across the hierarchy and the scan shift check were not run
  on this routed top.

All of these but the global-route overflow were taken up on the next
layout, in ``gemshorn_src_signoff.rst``.
