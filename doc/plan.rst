Gemshorn-SRC plan
=================

Gemshorn-SRC takes four aggregated carriers from the free-running converter
clock onto each carrier's own timing. Each carrier has two MIMO layers and a
partition of its own (``src_carrier``), hardened once and placed four times.
The top (``gemshorn_src``) holds the slot-alignment buffer, the output merge,
the register file, the APB bridge and the test control. The kit is ASAP7 and
the core clock is 1474.56 MHz (678.168 ps) at every level.

The ports, registers and cycle behaviour are specified in the Gemshorn-SRC
interface document. This plan gives the sizes, the arithmetic, the pipeline,
the memories, the clocking and the physical plan, with the figures they rest
on.

Levels and size
---------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
     - synthesized cells, first plan
     - synthesized cells, signed off
   * - ``src_carrier``
     - ``src_carrier``
     - ``u_carrier0`` to ``u_carrier3``, copies 2 and 3 mirrored about the y axis
     - 2 x ``fakeram7_64x256`` (history, one per layer)
     - 70,000
     - 61,938
   * - ``gemshorn_src``
     - ``gemshorn_src``
     - top
     - 8 x ``fakeram_256x64`` (alignment, one per stream), 4 x ``src_carrier``
     - 25,000
     - 24,048

A lane computes one output sample of one layer per cycle, and a tick is one
output sample of both layers. ``LANES`` is a parameter of ``src_carrier``
with the default 2 and no override at the top. Two lanes give one tick a
cycle, 2949.12 Msps over both layers, against the 1966.08 Msps that two
layers at 983.04 Msps need. A third lane adds no throughput, because the
output slot carries one tick a cycle. We keep ``LANES`` at 2 and correct the
planned cell count from the first synthesis instead. Only a partition over
the sign-off capacity of about 110,000 synthesized cells would take it to 1.
The RTL implements ``LANES`` = 2. The signed-off cell counts are those of
the whole sign-off runs (the partition on 4f7b10c, the top on 85fd7a3), so
the partition uses 56% of that capacity.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 678.168 ps (func, capture), 10 ns (shift)
     - partitions and most of the top
   * - APB
     - ``apb_clk``
     - 10 ns in every mode, asynchronous to ``clk``
     - the APB bridge

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - mission operation
   * - shift
     - 1
     - 1
     - scan load and unload at 100 MHz on both clocks
   * - capture
     - 1
     - 0
     - at-speed capture on ``clk``

Each reset passes a two-flop synchronizer in its own domain on both edges,
so no register is cleared in the middle of a cycle. This matters because
every flop is a scan flop with a synchronous reset (the ASAP7 scan flops
have no reset pin), and an asynchronous assertion would reach their D inputs
at an arbitrary point of the cycle. The synchronized core reset is
registered once more at the top side of each partition boundary, once at the
partition input and once in each unit's local reset register. It therefore
reaches partition registers 5 cycles after the port, with the same count in
all four partitions.

The minimum length of ``rst_n`` is set by the slowest thing it must clear.
The core registers need 5 cycles (3.4 ns). The APB bridge must see the core
reset through its own two-flop synchronizer before it can end a pending
access with an error, which takes up to three ``apb_clk`` edges. We round
this up to four APB periods, 40 ns, for both resets. ``apb_rst_n`` needs two
edges to pass its synchronizer and one more for the bridge to drop its
request.

Interpolation arithmetic
------------------------

Each lane is a cubic Farrow interpolator. Four branches filter the six
samples ``x[p]`` to ``x[p+5]`` with fixed coefficients and give the
polynomial coefficients ``v[0]`` to ``v[3]`` of the output in ``mu``; three
Horner steps then evaluate the cubic at the fractional delay. The
interpolation point lies between ``x[p+2]`` and ``x[p+3]``.

The coefficients are integers scaled by 2^14. They were fitted by least
squares to a Kaiser-windowed sinc (beta 4) over ``mu``, with branch 0 fixed
to pass ``x[p+2]`` unchanged and the cubic tied to ``x[p+3]`` at ``mu = 1``.
``model/farrow_design.py`` derives them and checks the RTL's copy.

.. list-table:: Coefficients C[k][n]
   :header-rows: 1

   * - branch k
     - n = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - sum of magnitudes
   * - 0
     - 0
     - 0
     - 16384
     - 0
     - 0
     - 0
     - 16384
   * - 1
     - 3668
     - -14221
     - 612
     - 12934
     - -3245
     - 252
     - 34932
   * - 2
     - -7085
     - 25199
     - -37441
     - 23895
     - -7733
     - 3165
     - 104518
   * - 3
     - 3417
     - -10978
     - 20445
     - -20445
     - 10978
     - -3417
     - 69680

Branch outputs keep 3 bits below the sample's LSB. The largest branch sum is
104518 times 2^15, so ``v[k]`` fits 22 bits signed. ``mu`` has 16 bits.
Each Horner product is 22 by 16 bits and is split over two cycles.

Pipeline
--------

Registers on the path from the pilot input to the FFT output, counted as in
the loop-latency budget:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - where
   * - pilot input register and two link stages
     - 3
     - top
   * - partition input register
     - 1
     - partition
   * - loop filter: scale, integrate, sum
     - 3
     - partition
   * - step register
     - 1
     - partition
   * - accumulator and window
     - 1
     - partition
   * - lane issue register
     - 1
     - partition
   * - branch filters
     - 3
     - partition
   * - three Horner steps
     - 9
     - partition
   * - round and partition output register
     - 1
     - partition
   * - two link stages to the centre
     - 2
     - top
   * - alignment buffer at ``D = 0``
     - 3
     - top
   * - merge and output register
     - 1
     - top
   * - total
     - 29
     - 

The loop latency is 29 cycles from ``pilotN_valid`` at the port to
``fft_valid[N]``, plus the programmed alignment delay. A timing fix may move
a register on this path but never add one, because the loop's stability
margin was set with this latency. The first tick that uses a new step may
also wait for the input pattern. At 983.04 Msps that wait is at most 2
cycles (one, or two at a slip), so the latency is at most 31 cycles against
the limit of 32. At full rate a tick is due in every cycle and the wait is 0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - words x bits
     - use
     - access at full rate
   * - ``fakeram7_64x256``
     - 8 (2 per partition)
     - 64 x 256
     - history, 8 samples a word, 512 samples a layer
     - one write per 8 cycles, about one read per 8 cycles
   * - ``fakeram_256x64``
     - 8 (top)
     - 256 x 64
     - alignment, 2 samples a word, 512 samples a stream
     - one write and one read per 2 cycles

Each macro sits behind a wrapper (``sram_64x256``, ``sram_256x64``) that
holds the BIST multiplexer and the read-data register beside the macro. A
read issued at an edge returns data two edges later. The Liberty views of
both macros carry the same placeholder power, 1.345 pJ per clock edge and
129 uW of leakage, which is about 4.1 mW at 1474.56 MHz. The specification
estimates 9 mW per 64x256 and 5 mW per 256x64 at full access, so sign-off
adds 4.9 mW and 0.9 mW per instance. All power and IR figures that include
the macros are estimates for that reason. The macros have one typical timing
view (218 ps clock to output, 50 ps setup and hold), which sign-off derates
by 10%.

Alignment capacity
~~~~~~~~~~~~~~~~~~

A stream's macro holds 512 samples. Samples stay in the buffer for exactly
``D`` cycles, so at one tick a cycle the buffer holds ``D`` samples, and at
983.04 Msps (two ticks in three cycles) it holds at most
``ceil(2 (D + 1) / 3)``. The delay line has 768 entries, so ``D`` runs from 0
to 767, which at 983.04 Msps needs at most 512 places. A sample is held
from 3 cycles after it leaves the partition for ``D`` cycles, and one that
arrives while 512 are held and none leaves is dropped, so at full rate
``D`` up to 512 holds. A carrier that exceeds the capacity sets its alignment-overflow
flag and restarts its alignment state instead of sending stale samples.

Floorplan
---------

The first plan assumed 70,000 cells of 0.12 um2 a partition, a 182 x 99 um
partition and an 892 x 119 um die. The sizes below are those of the
signed-off layouts, derived from the measured cells. Every flop is swapped
for its scan flop before the core is sized, so the 64% holds for the cells
that are placed.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - partition cells and macros
     - 61,938 synthesized cells, 9,901 um2 after the scan swap (0.160 um2
       a cell), and 2 x 1,556 um2 of history macros
     - 13,013 um2
   * - partition core
     - 13,013 / 0.64 at an aspect ratio of 0.55 (the outline's 7.5 : 1)
     - 192.24 x 105.57 um, 20,295 um2
   * - partition
     - core with 1.08 um on each side
     - 194.43 x 107.91 um, 20,981 um2
   * - die height
     - partition plus two 10 um channels, in whole rows, less two tracks of
       play for the partitions' track alignment
     - 127.71 um
   * - centre width
     - two banks of 2 x 16.72 + 20 um of macros, with 20 um for rows beside
       and between them (126.4 um by area at 64%, 150.1 um by the aspect
       ratio)
     - 166.9 um
   * - die
     - 4 x 194.43 + 166.9 + 6 x 5 wide
     - 974.65 x 127.71 um (7.63 : 1), 124,472 um2
   * - channels
     - partitions on the track grid of their pins
     - 9.89 um south, 9.91 um north, 4.96 to 5.03 um between blocks and at
       the ends

The partition's cells and core are those of its floorplan step in the
signed-off build, and the outline is from the top's placement record
(``runs/gemshorn_src_placement.rst``). The alignment macros' banks set the
centre's width, so the die is 7.63 : 1 rather than 7.5. A narrower centre
would leave no row in the 20 um channel between the banks, because rows
are cut 2.16 um around every macro and pieces under 14 um, which would get
no tap, are dropped. The 5 um gaps hold no rows for the same reason.

The partitions sit at x = 4.99, 204.43, 575.80 and 775.19 um, 9.89 um
above the die's south edge, with copies 2 and 3 mirrored (``FN``).

From west to east the row is P0, P1, centre, P2, P3. Data flows from each
partition's outer edge to its inner edge, which faces the centre. In a
partition the two history macros stand stacked against the outer edge with
their pin edges facing inward. Ingress and window registers sit beside the
macro pins, the lanes fill the middle, and the egress, pilot and settings
registers line the inner edge. Copies 2 and 3 are mirrored about the y axis,
so their inner edge is their local east edge too. In the centre the west
bank (carriers 0 and 1) and the east bank (carriers 2 and 3) each hold four
alignment macros in two columns whose pin edges face a shared logic
channel. The merge, register file, APB bridge and BIST control sit between
the banks, and the output registers along the south edge.

DDC inputs enter on the north edge above their partition. The FFT bus and
the pilots use the middle third of the south edge, and APB and test pins the
west edge. P0 and P3 outputs, pilots and status run to the centre along the
south channel, and their settings along the north channel, in two register
stages so that no wire is longer than 250 um. A partition routes on M1 to M6
and the top on M1 to M7. Over a partition only M7 is free to the top, so
horizontal top wiring stays in the channels.

Bump lattice
~~~~~~~~~~~~

Bumps are 16 um pads on a 50 um lattice, placed to fit the most whole pads
inside the die and centred. Across 974.65 um, 20 columns fit
(19 x 50 + 16 = 966 um) with 4.32 um margins, at x = 12.33 + 50 i um. Across
127.71 um, 3 rows fit (116 um) with 5.86 um margins, at y = 13.86, 63.86
and 113.86 um. That gives 60 bumps, 30 a rail, with the bump in column i
and row j on VDD when i + j is even. On the virus run the top draws
386.0 mW at 0.7 V (sign-off's power check on fe09ab2's build, with each
copy at the partition's 81.12 mW), so each rail carries 551 mA, 18.4 mA a
bump on average, and 662 mA at 1.2 times the virus.

Power grid and IR drop
----------------------

The specification allows 3% of the supply per rail at 1.2 times the power
under the virus workload, which is 2.5% at virus power. The drops of the two
levels add, so the limit is shared as 1.9% for the top (bumps to partition
pins, and the top's own cells) and 0.6% inside a partition (its pins to its
cells). Static drop scales with the current, so a level's figure at 1.2
times the virus is 1.2 times its figure at the virus.

Bumps
~~~~~

Bumps are 16 um pads on a 50 um lattice over the whole die, placed to fit
the most whole pads and centred. On the 974.65 x 127.71 um die, 20 columns
fit (19 x 50 + 16 = 966 um) at x = 12.3 + 50 i um, and 3 rows at y = 13.9,
63.9 and 113.9 um. That gives 60 bumps, 30 per rail. The bump in column i
and row j is VDD when i + j is even and VSS otherwise, so an even column
carries two VDD bumps and one VSS bump, and an odd column the reverse. The
west end column (i = 0) therefore has a single VSS bump and the east end
column (i = 19) a single VDD bump. Feed points are the M9 straps inside
each pad.

At the virus the top draws about 391 mW at 0.7 V, about 560 mA per rail
or 18.6 mA per bump. Each bump feeds about 4,150 um2 of die, a disc of
36 um radius around a pad of 8 um radius.

Grid sized from the bumps
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is first sized uniformly, the same over the whole die at each
level. Pitches are given per rail, and each strap of VDD has a VSS strap
beside it.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - reason
   * - M9, M8
     - vertical, horizontal
     - 1.6
     - 6.25
     - eight straps of each rail a bump pitch, in phase with the lattice
       (VSS 1.56 um before each bump centre, VDD 1.56 um after), so that
       every pad lies on two straps of each rail. The rails are 1.5 um
       apart, above the 1 um that wide M8 and M9 need.
   * - M7
     - vertical
     - 0.544
     - 5.4
     - the widest M7 in the kit's width table, a pair every 100 sites,
       landing on the partitions' M6 pins
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - as in a partition, over the channels and the centre
   * - M5
     - vertical
     - 0.12
     - 2.16
     - as in a partition
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - the rows' rails

.. list-table:: Partition grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - reason
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - the partition's supply pins over its whole area, every 16 rows
   * - M5
     - vertical
     - 0.12
     - 2.16
     - a via stack to the rails every 40 sites
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - the rows' rails, joined by V1 along their length

As a sheet, M8 and M9 together give each rail about 0.78 ohm per square
(0.401 ohm per square at 26% of each layer). Over a bump's disc that is
about 2.4 mV from the pad's edge to the disc's edge at virus current,
under a fifth of the top's 13.3 mV. The rest is left for M7 and the vias,
and for the crowding where a partition copy draws its 116 mA through one
part of the mesh.

A partition draws 81 mW at the virus, 116 mA or 5.5 uA per um2 of its
area, and is fed over all of its M6 straps. Its drop is mostly in the V2
to V4 stacks between the M2 rails and M5, since a rail of 18 nm takes a
single row of cuts. The virus powers here are those of the whole sign-off
runs of both levels, and the layer shares are measured in
``runs/ir_hotspots.rst``.

Reinforcements
~~~~~~~~~~~~~~

The uniform grid leaves hot spots where current gathers or bumps of one
rail are scarce. Each of these is reinforced locally:

.. list-table::
   :header-rows: 1

   * - level
     - where
     - reinforcement
     - reason
   * - top
     - end columns, 37.3 um at each end
     - M8 and M9 at 2.0 um on both rails
     - each end column has one bump of one rail, and the history macros of
       P0 and P3 stand there
   * - top
     - every partition copy
     - a second M7 pair a quarter pitch from the first
     - the drop into a copy runs mostly through M7 and its vias below the
       mesh, and few top wires cross a copy
   * - top
     - every partition copy, on VSS over P0 and P1 and on VDD over P2 and
       P3
     - that rail's M8 straps at 2.0 um over the copy, the widest M8 that
       the kit allows, and its M9 straps at 2.6 um between the bump rows,
       1 um clear of the pads
     - a copy lies across five bump columns, from an even column to an
       even one in the west half and from odd to odd in the east, so P0
       and P1 have 8 VDD and 7 VSS bumps around them and P2 and P3 the
       reverse. M8 and M9 carry no signal.
   * - both
     - every clock buffer and inverter
     - 20 free sites on either side
     - the roots of gated branches stood in clumps beside their gates
   * - partition
     - both history macros
     - an M5 pair midway between each two of the grid's, added at the
       start of global routing
     - each macro draws 9 mW through its V4 cuts. Added in the floorplan,
       the pairs changed the placer's routing estimate and with it the
       whole placement and clock tree.
   * - partition
     - every clock buffer of x12 and up
     - centred on its nearest M5 pair after the tree is built
     - a buffer between two pairs sends its current along 18 nm rails to
       the stacks on either side

Hot spots under the virus are found in sign-off's node voltages, and the
worst drop per rail and its location are recorded before and after each
fix, with the routing that each added strap costs and the timing and skew
beside it (``runs/ir_hotspots.rst``). A strap on M1 to M7 changes the
global router's capacity, and with it the placement and both clock trees.
Extra M7 over the copies and extra M5 columns in the partition were
tried and not kept for that reason.

Clock trees
-----------

Each partition's ``clk`` pin sits at the middle of its north edge. Its tree
is bounded to 60 ps of skew, and the SRAM clock pins hang on the register
tree rather than on a separate macro tree. Each history macro is taken off
the net before the tree is built and gets a buffer of its own beside the
leaf buffer of its nearest register, because on that leaf itself the macro
pin's load made 36 registers 34 ps late.

At the top the tree builder clocks only the top's own registers and SRAMs
from the ``clk`` pin at the middle of the die's north edge. The partition
pins are fed by a trunk of placed ``BUFx16f`` buffers along the middle of
the north channel: a root buffer beside the port, two repeaters, a split
halfway between P0 and P1 (and between P2 and P3), and a leaf above each
partition pin. Every pin sees the same five stages over about 385 um of
wire. A partition's registers lie about 232 ps (SS) behind its pin, so the
trunk step puts ``BUFx4f`` delay stages between the port and the centre
tree until the top's registers come no earlier than the partitions' at FF.
A stage delays the clock about 1.8 times as much at SS as at FF while the
trunk is mostly wire, so the two corners cannot both be matched. FF is the
corner chosen, because hold is decided there and flat timing of the whole
hierarchy counts the port budgets from a mean arrival that is mostly the
partitions'. In release 1.2 the step put in three, which leave the top's
registers 21.7 ps after the copies' at SS and 5.7 ps after them at FF by
its estimate (clock tree log of the release's layout). The number of
stages follows the top's own tree: five in release 1.1, six in release 1.0
and eight on the layout before it. The 5.7 ps at FF puts the whole
hierarchy's mean arrival, which flat timing counts the port budgets from,
a few ps before the top's own mean, and the input ports' hold in flat
timing is that much less than the top alone reads.

The alignment SRAMs hang on the top's register tree, but ahead of the
registers that drive them. The SRAM model asks for 50 ps of hold on every
input at every slew, more than a register's clock-to-output and the short
wire to the macro give at FF. Hold at a macro input is met when

.. math::

   L \ge t_{hold} + u + m + d - (t_{cq} + t_{path})

where :math:`L` is how far the macro's clock comes before the launching
register's, :math:`t_{hold}` = 50 ps, :math:`u` = 8 ps of hold uncertainty,
:math:`m` = 6 ps of repair margin and :math:`d` the 5% derates on the two
clock paths below the point where they part. With the macro's clock taken
two levels above a leaf, they part two to four levels up, about 60 to 90 ps
of latency each at FF, so :math:`d` is 6 to 9 ps. The shortest paths into
the macros are a scan flop's clock-to-output of 29 to 33 ps at FF and an
``AO21`` or an inverter with its wire, 10 to 20 ps, so :math:`L` must be 17
to 34 ps. The clock tree step therefore moves each macro's own clock buffer
(a ``BUFx12f``) up the tree, a level at a time, until the macro is clocked
at least 35 ps before the mean arrival of the registers in its input cone
at FF (``MACRO_CLOCK_LEAD``). Those registers spread over about 20 ps, and
the few early ones that the mean leaves short get a buffer or two from the
repair.

The lead costs setup into the macro and gains the same out of it. A buffer
stage is about 2.2 times slower at SS than at FF. In release 1.2 the step
put the macros 39.3 to 48.7 ps ahead at FF (clock tree log of the
release's layout), which is about 85 to 105 ps at SS. Into the macro that
is affordable, because the inputs are a register and a few gates away (the
worst, an address of ``u_align2.u_layer1``, keeps 120.5 ps at SS after the
50 ps setup), and the macro's 218 ps access time leaves 412.4 ps on its
outputs at SS. The least hold slack at a macro input is 14.6 ps at FF, on
a write enable of ``u_align2.u_layer0``. These slacks are from the top's
whole sign-off run in the clean make signoff of 8b21fa1. The lead also
shows in the skew through the hierarchy, since the own clock check counts
the macros' clock pins among its sinks, and they are its earliest.

Port budgets count from the mean clock arrival at the port registers, and
sign-off holds those registers to about 30 ps of their mean. A partition
tree that meets its 60 ps bound could still put the ingress registers at the
outer edge 60 ps away from the egress and pilot registers at the inner edge.
The port registers of each level are therefore balanced as one group, within
25 ps of their mean arrival at every corner. An early port register gets a
buffer on its clock pin, and a late one moves up to its leaf buffer's input
or to a neighbouring leaf. At the top a register moves up only where the
upper net's driver stands within 25 um, because a register hung on a net
driven from across a partition sees too slow a clock edge. At the top, the
input port registers are
balanced around a point 8 ps before the mean of all registers and the
output port registers around one 8 ps after it, which adds hold margin at
both kinds of port. The routed top of release 1.2 holds 1,634 hold
buffers, most of them on the DDC and pilot inputs
(``runs/bist_restart.rst``), against 1,252 in release 1.1 and 6,508 in
release 1.0 (``runs/gemshorn_src_padding.rst``). ``apb_clk`` enters on the west edge and
feeds only the bridge.

.. list-table:: Clock trees as built (SS unless stated)
   :header-rows: 1

   * - figure
     - built
     - limit
     - run
   * - partition, mean arrival at the registers
     - 230 ps (SS), 170 ps (TT), 136 ps (FF)
     - 
     - partition's whole sign-off run in the clean make signoff of 8b21fa1
       (``runs/release_checkout.rst``)
   * - partition skew, own clock check (sign-off)
     - 35.8 ps (24.1 ps)
     - 60 ps
     - own clock check and whole sign-off run, as above
   * - partition port registers from their mean, own check (sign-off)
     - 12.5 ps (10.0 ps)
     - 25 ps
     - as above
   * - top, registers and SRAMs through the hierarchy
     - 375.6 to 493.4 ps (SS), 228.1 to 297.8 ps (FF), the SRAMs
       earliest
     - 
     - own clock check in the clean make signoff of 8b21fa1
       (``runs/release_checkout.rst``)
   * - skew through the hierarchy
     - 117.8 ps (SS), 69.8 ps (FF)
     - 120 ps
     - as above
   * - top port registers on ``clk`` from their mean, own check (sign-off)
     - 23.8 ps (19.5 ps) at SS, 14.8 ps (15.4 ps) at FF
     - 25 ps
     - own clock check and the top's whole sign-off run, as above
   * - ``apb_clk``, skew and port registers
     - 3.0 ps and 1.8 ps (SS), 8.3 ps and 5.0 ps (FF)
     - 120 ps, 25 ps
     - own clock check, as above
   * - top, worst clock slew at a register
     - 28.6 ps at TT
     - 60 ps
     - top's whole sign-off run, as above

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - reference
   * - DDC inputs
     - 240 ps input delay
     - mean clock arrival at the port registers
   * - pilot slopes
     - 300 ps input delay
     - mean clock arrival
   * - FFT output
     - 270 ps output delay
     - mean clock arrival
   * - APB
     - 5 ns in and out
     - ``apb_clk``
   * - APB to core crossing
     - one core period from launch to the first synchronizer stage
     - 

Setup is checked at SS (0.63 V, 100 C) with 5% OCV and 20 ps of
uncertainty, hold at SS and FF with 8 ps. Every partition port other than the
clock and the test controls is registered on both sides of the boundary, so
a boundary path is one register to one register over a short wire.

Drop split as built
-------------------

The specification's 3% per rail at 1.2 times the virus power is 2.5% at
the virus itself, shared as 1.9% for the top and 0.6% inside a partition.
Sign-off's drop check measured the split as follows. The partition's
figures hold in every copy because each copy draws the same power, and the
top's are at the copies' supply pins, which is where the two levels meet.

.. list-table:: Static drop on the virus run, 0.7 V at TT
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``gemshorn_src``
     - 1.9%
     - 1.343% (9.40 mV), ``u_carrier2``
     - 1.280% (8.96 mV), ``u_carrier0``
     - top's whole sign-off run in the clean make signoff of 8b21fa1
   * - ``src_carrier``
     - 0.6%
     - 0.207% (1.45 mV)
     - 0.204% (1.43 mV)
     - partition's whole sign-off run, as above
   * - sum
     - 2.5%
     - 1.550%
     - 1.484%
     - 

The top's own cells drop at most 0.90% (VDD) and 0.88% (VSS). The scarce
rail's wider M8 and M9 straps over each copy (section Reinforcements) took
the copies from 1.50% and 1.39%, and the partition's fixes took its worst
node from 1.53 and 1.49 mV. At 1.2 times the virus the sum is 1.86% (VDD)
and 1.78% (VSS), against the specification's 3%. The SRAM
power behind these figures is the views' placeholder plus the
specification's additions, so they are estimates.

Test
----

Every flop is a scan flop. Chains stay in one clock domain, so no lock-up
latches are needed: each partition has 8 chains, and the top has 4 core
chains and 1 APB chain, 37 chains at the top ports. Clock gates are kit ICG
cells behind a wrapper, with their test enable on ``scan_en``. Synchronizers
are two flops behind a wrapper and never end a chain. In ``test_mode`` each
reset synchronizer is bypassed by an AND-OR cell of the kit, instantiated
as written, because synthesis mapped a plain mux with a consensus term
that kept the raw reset on the output in functional mode. Memory BIST runs a
March C- test on each macro at the core clock. The top's controller starts
its own eight macros and the four partitions' controllers in parallel, from
a register bit or from ``mbist_start``, and reports on ``mbist_done``,
``mbist_fail`` and in the register file. A BIST run clears every carrier
enable, so traffic during BIST is dropped and nothing stale is marked valid
afterwards.
