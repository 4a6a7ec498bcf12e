Supply drop hot spots under the power virus
===========================================

Both levels already met their shares of the specification's drop limit
in the whole sign-off runs (``ir_drop.rst``). This record lists where the
drop peaks under the virus, the local fixes that were tried against those
peaks, and what each one did to the drop, the routing and the timing. The
grid that the fixes start from is the one sized from the bumps in the
plan, section Power grid and IR drop.

Every figure of drop comes from sign-off's ``power`` and ``ir`` checks on
the testbench's virus run (0.7 V, typical corner), and every figure of
timing from sign-off's ``slack`` and ``clocks`` checks or the project's
own clock check (``make clock-skew-LEVEL``). Figures that include the
SRAMs rest on their placeholder power and are estimates. The "before" runs are the
whole sign-off runs of the signed-off layouts. Each run below names the
folder under ``build/signoff`` that holds it.

Reading the hot spots
---------------------

Sign-off writes the voltage at every supply pin of every instance to
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. The nodes were sorted by
drop, and each node more than 6 um (partition) or 10 um (top) from a worse
one opens a new spot. What lies beneath a spot was read from the routed
DEF: the cell of the worst node and the instances within 3 um (partition)
or 5 um (top) of it. A partition copy at the top has a single node on each
rail, at the centre of its supply pins, whose voltage stands for the copy
as a whole.

Partition
~~~~~~~~~

Run ``src_carrier`` (the whole run), 81.1 mW. The limit is 0.6%
(4.2 mV).

.. list-table:: Hot spots in ``src_carrier``
   :header-rows: 1

   * - rail
     - drop
     - location (um)
     - worst node
     - beneath
   * - VDD
     - 1.53 mV, 0.219%
     - (98.1, 62.4)
     - ``clkbuf_1_0__f_clk`` (BUFx16f)
     - the tree's first split, over lane 1's multipliers
       (``g_lane[1].u_lane.g_component[1]``)
   * - VDD
     - 1.51 mV, 0.216%
     - (159.5, 17.0)
     - ``clkbuf_0__011525_`` (BUFx12f)
     - root of a gated branch among lane 0's multipliers
   * - VDD
     - 1.45 mV, 0.207%
     - (37.9, 106.1)
     - ``macro_clock8973`` (BUFx5)
     - the history macro's clock buffer in the top row, beside the DDC
       input registers
   * - VDD
     - 1.38 mV, 0.197%
     - (159.1, 44.0)
     - ``clkbuf_0__011524_`` (BUFx12)
     - root of a gated branch among lane 0's multipliers
   * - VDD
     - 1.34 mV, 0.191%
     - (17.7, 83.2)
     - layer 1's history macro
     - the macro's supply pins
   * - VSS
     - 1.49 mV, 0.213%
     - (17.7, 82.8)
     - layer 1's history macro
     - the macro's supply pins (9 mW through its M4 rails)
   * - VSS
     - 1.46 mV, 0.209%
     - (17.7, 24.2)
     - layer 0's history macro
     - as above
   * - VSS
     - 1.43 mV, 0.204%
     - (37.9, 106.4)
     - ``macro_clock8973`` (BUFx5)
     - as on VDD
   * - VSS
     - 1.36 mV, 0.194%
     - (98.1, 62.1)
     - ``clkbuf_1_0__f_clk`` (BUFx16f)
     - as on VDD
   * - VSS
     - 1.31 mV, 0.187%
     - (121.9, 47.5)
     - ``clkbuf_2_2__f__011577_`` (BUFx12f)
     - root of a gated branch among lane 0's multipliers

Every spot but the macros is a single large clock buffer, and all but one
stand over the lanes' multiplier arrays, where the gated branches of the
lanes have their roots. The multipliers themselves draw less per site than
the buffers and do not make a spot of their own. Solving the same layout
and powers in openroad with one set of layers made ideal showed where the
drop lies: with V2 to V4 and M2 to M4 ideal the worst node fell from 1.53
to 0.25 mV, with M5 and V5 ideal to 1.34 mV, and with M1 and V1 ideal to
1.31 mV. The drop sits in the via stacks between the rails and M5, since
an 18 nm rail takes a single row of cuts, and for the macros in their V4
arrays.

Top
~~~

Run ``gemshorn_src`` (the whole run), 390.7 mW with 81.12 mW a copy. The
limit is 1.9% (13.3 mV).

.. list-table:: Hot spots in ``gemshorn_src``
   :header-rows: 1

   * - rail
     - drop
     - location (um)
     - worst node
     - beneath
   * - VDD
     - 10.49 mV, 1.498%
     - (672.9, 63.7)
     - ``u_carrier2``
     - the copy's supply pins
   * - VDD
     - 10.32 mV, 1.475%
     - (872.3, 63.7)
     - ``u_carrier3``
     - the copy's supply pins, in the east end column
   * - VDD
     - 8.17 and 7.62 mV
     - (301.8, 63.7), (102.3, 63.7)
     - ``u_carrier1``, ``u_carrier0``
     - the copies' supply pins
   * - VDD
     - 7.52 mV, 1.074%
     - (667.1, 7.8)
     - ``clkbuf_5_7__f_clk`` (BUFx12f)
     - a clock buffer clump among lane 3's output link registers in the
       south channel
   * - VDD
     - 7.43 mV, 1.061%
     - (772.1, 123.4)
     - ``clock_trunk_split11962`` (BUFx16f)
     - the clock trunk's split for P3 in the north channel
   * - VDD
     - 7.39 mV, 1.056%
     - (567.2, 1.4)
     - ``clkbuf_leaf_241_clk`` (BUFx4)
     - the pilot input registers of lane 2, south of the east alignment
       bank
   * - VSS
     - 9.71 mV, 1.388%
     - (102.2, 63.5)
     - ``u_carrier0``
     - the copy's supply pins, in the west end column
   * - VSS
     - 9.64 mV, 1.377%
     - (301.6, 63.5)
     - ``u_carrier1``
     - the copy's supply pins
   * - VSS
     - 7.24 mV, 1.034%
     - (404.6, 1.6)
     - ``input387`` (BUFx2)
     - the pilot input registers of lane 1 and their clock buffers, at the
       south-west corner of the centre beside the west alignment bank
   * - VSS
     - 7.20 mV, 1.029%
     - (406.7, 19.4)
     - ``clkbuf_leaf_30_clk`` (BUFx12f)
     - lane 1's output link registers at the west edge of the centre
   * - VSS
     - 6.79 and 6.59 mV
     - (673.0, 63.5), (872.4, 63.5)
     - ``u_carrier2``, ``u_carrier3``
     - the copies' supply pins

The copies dominate. Each draws 116 mA per rail, and the copies in the
east half drop 2.2 to 2.9 mV more on VDD than those in the west, while the
west half drops 2.9 to 3.1 mV more on VSS. The bump lattice explains it.
The rail of a bump alternates with its column and row, so an even column
holds two VDD bumps and one VSS bump and an odd column the reverse. Each
copy lies across five columns, counting the one just beyond either edge,
and these start and end on even columns in the west half (0 to 4 for P0, 4
to 8 for P1) and on odd columns in the east half (11 to 15, 15 to 19). P0
and P1 thus have 8 VDD and 7 VSS bumps around them, and P2 and P3 the
reverse. Solving this layout in openroad with sign-off's powers (within
0.1 mV of sign-off) and one layer made ideal took P2's 10.4 mV to 4.4 mV
for M8, 6.4 mV for M9 and 6.7 mV for M7, against 10.2 mV for V6 and 9.7 mV
for V7. The horizontal M8 mesh, which carries the current from the bump
columns across to the copy, holds most of the drop. The cells' spots are
clock buffers and the register banks of the link stages in the channels, 3
mV below the copies.

Fixes
-----

.. list-table:: Fixes, sign-off's virus run before and after
   :header-rows: 1

   * - fix
     - VDD worst, before and after
     - VSS worst, before and after
     - global route over the spot
     - setup, hold, skew, port-register window
     - kept
   * - T1: third M7 strap and 2 um M8 on the scarce rail over each copy
       (``ir_gemshorn_src_1``)
     - 10.49 mV at ``u_carrier2`` to 9.46 mV (1.352%) at ``u_carrier2``
     - 9.71 mV at ``u_carrier0`` to 8.68 mV (1.240%) at ``u_carrier1``
     - M7 capacity 1,101,820 to 932,403 (-15%), usage 4.75% to 5.41%.
       Overflow 11,881 to 13,686, of it the north channel over P1 10,263
       to 11,612
     - flow setup +14.5 to +8.7 ps. Own clock check fails with ``apb_clk``
       skew 155.1 ps (limit 120), port registers -91.0 ps
     - no
   * - T1a: 2 um M8 on the scarce rail over each copy (``ir_gemshorn_src_2``,
       ``timing_gemshorn_src_2``)
     - 10.49 mV to 9.92 mV (1.417%), both at ``u_carrier2``
     - 9.71 mV to 9.17 mV (1.310%), both at ``u_carrier0``
     - unchanged, M8 carries no signal
     - setup +19.3 ps and hold +7.6 ps as before. Sign-off's skew 48.1 to
       48.4 ps, port registers within 16.7 to 15.8 ps. Own check as
       before, 52.5 ps through the hierarchy at SS, port registers within
       19.3 ps, ``apb_clk`` 9.3 ps
     - yes
   * - T2: T1a and 2.6 um M9 on the scarce rail between the bump rows
       (``ir_gemshorn_src_3``, ``timing_gemshorn_src_3``)
     - 9.92 mV to 9.46 mV (1.351%), both at ``u_carrier2``
     - 9.17 mV to 8.98 mV (1.283%), both at ``u_carrier0``
     - unchanged, M9 carries no signal
     - setup +19.3 ps and hold +7.6 ps, sign-off's skew 48.4 ps and port
       registers within 15.8 ps, all as T1a. Own clock check as before
     - yes
   * - P1: extra M5 pairs over the history macros and five clock-buffer
       columns (``ir_src_carrier_1``)
     - 1.53 mV at ``clkbuf_1_0__f_clk`` (98.1, 62.4) to 1.36 mV (0.194%) at
       ``macro_clock9287`` (37.9, 106.1)
     - 1.49 mV at layer 1's history macro (17.7, 82.8) to 1.50 mV (0.214%)
       at ``clkbuf_1_0__f_clk`` (102.9, 59.9)
     - M5 capacity 433,528 to 403,377 (-7.0%), M3 and M4 -0.9% each.
       Tightest area 82% to 85% of what detailed routing fills, no
       overflow before or after
     - own clock check, skew 35.0 to 42.8 ps (SS), port registers +11.0 to
       +10.5 ps. Flow setup +1.7 to +8.2 ps. Sign-off's slack and clocks
       not run
     - no
   * - P2: an M5 pair midway between each two over both history macros,
       as the macros' grid in the floorplan (``hs_fix1a``)
     - not measured
     - not measured
     - M5 capacity 433,528 to 414,156 (-4.5%), all over the macros, where
       M5 carries 0.3% and 3.2% of its tracks. No overflow, no router
       violation
     - placement and tree different throughout. Own clock check 35.0 to
       45.6 ps (SS), port registers +11.0 to -11.1 ps. Sign-off's slack
       and clocks not run
     - no
   * - P2a: the same pairs, added at the start of global routing
       (``hs_fix1b``)
     - 1.53 mV at ``clkbuf_1_0__f_clk`` (98.1, 62.4) to 1.52 mV (0.216%),
       same node. Macros 1.34 and 1.31 to 0.99 and 0.96 mV
     - 1.49 mV at layer 1's history macro (17.7, 82.8) to 1.43 mV (0.204%)
       at ``macro_clock8973`` (37.9, 106.4). Macros 1.49 and 1.46 to 1.08
       and 1.05 mV
     - M5 capacity 433,528 to 413,489 (-4.6%), over the macros only. No
       overflow, no router violation
     - placement and tree as the base run, cell for cell. Sign-off setup
       +7.9 ps, hold +3.1 ps, all 54 slack and 15 clock items pass, skew
       20.3 ps, port registers within 10.0 ps. Own clock check 34.9 ps
       (SS), port registers +11.4 ps
     - yes, in the layout of ecc5ae0
   * - P3: P2a and every clock buffer of x12 and up centred on its nearest
       M5 pair after the tree (``hs_fix2``)
     - 1.52 mV at ``clkbuf_1_0__f_clk`` to 1.45 mV (0.207%) at
       ``macro_clock8973`` (37.9, 106.1). The first split 1.08 mV, the
       gated roots over lane 0 0.99 and 0.97 mV
     - 1.43 mV to 1.43 mV (0.204%), both at ``macro_clock8973``. Next
       ``clkbuf_leaf_1__011566_`` at 1.30 mV
     - no change in capacity. Over the first split M5 27.2% to 30.0% of its
       tracks, M4 63.4% to 70.1%. Tightest area 82% to 85%. No overflow,
       no router violation
     - sign-off setup +7.9 to +8.2 ps, hold +2.7 to +3.2 ps, all 54 slack
       and 15 clock items pass, skew 20.4 to 24.1 ps, port registers within
       10.2 to 10.0 ps, clock slew 30.4 to 31.4 ps. Own clock check 35.0 to
       35.8 ps (SS), port registers +11.0 to +12.5 ps
     - yes, in the layout of ecc5ae0
   * - P4: P2a and a short M5 pair with its stacks under each large clock
       buffer clear of a pair and of other large buffers (``hs_fix3``)
     - 1.52 mV to 1.45 mV (0.206%) at ``macro_clock8973``. The first split
       0.85 mV, the gated roots over lane 0 1.00 and 0.75 mV
     - 1.43 mV to 1.49 mV (0.213%) at ``clkbuf_2_2__f__011577_``
       (121.9, 47.5), a buffer of a clump without a pair
     - M5 capacity 413,489 to 410,002 (-0.8%), M3 and M4 -0.3% each. With
       pairs over the clumps too, 1 track of overflow on M5
     - placement and tree as the base run. Sign-off setup +10.0 ps, hold
       +2.0 ps, all 54 slack and 15 clock items pass, skew 21.5 ps, port
       registers within 10.5 ps. Own clock check 35.8 ps (SS), port
       registers +11.6 ps
     - no
   * - T3: the top's clock buffers of x12 and up centred on their nearest
       M5 pair after the tree, as P3 (``cmp/virus`` in both builds)
     - top cells 6.39 mV at ``clkbuf_5_2_0_clk`` (572.0, 28.9) to 6.35 mV
       (0.907%) at ``clkbuf_leaf_295_clk`` (568.9, 2.4). Copies unchanged,
       9.41 mV at ``u_carrier2``
     - top cells 7.03 mV to 6.55 mV (0.936%), both at
       ``clkbuf_leaf_9_clk`` (402.7, 23.8). Copies unchanged, 8.96 mV at
       ``u_carrier0``
     - 61 buffers moved, 0.66 um on average and 2.59 um at most. Global
       route ended at 1 track of overflow before and after; usage over the
       spots was not counted
     - sign-off setup +35.0 to +40.5 ps, hold +6.0 to +9.9 ps, all 54 slack
       items pass. Flat setup +2.7 ps, hold +6.2 ps at FF before and after,
       +4.8 to +17.9 ps at SS. Own clock check 71.7 to 72.4 ps (SS), port
       registers within 23.3 and 23.6 ps. Sign-off's clocks check not run
     - no

T1, M7 over the copies. M7 is the only layer between the copy's M6 pins
and the mesh, and it is vertical, so it also links the M8 straps above a
copy. Each copy had two M7 straps of each rail in every 5.4 um. A third
strap of the scarce rail fits between its two neighbours of that rail
(0.416 um, since pdngen drops a 0.544 um strap there), over the copy only.
Together with M8 at 2 um this took 1.0 mV off each rail's worst node. The
cost was in routing. The die's M7 capacity fell by 15%, all of it over the
copies, and the placement, which sees the global router's capacity, came
out different. The congestion in the north channel over P1 grew by 13%,
the top's ``apb_clk`` tree, which runs along that channel from the west
edge, was routed with a 155 ps spread, and the port registers of
``apb_clk`` fell 91 ps apart. The first version of this fix ran the new
straps across the channels as well and left the clock tree's main branch
along the north channel with 109 ps of wire delay and setup at -82.6 ps.
T1 was not kept.

T1a, M8 over the copies. M8 and M9 carry power only, so widening them
leaves the router's capacity, the placement, both clock trees and every
signal wire as they were. Each copy's scarce rail (VSS over P0 and P1, VDD
over P2 and P3) is picked in ``top_pdn.tcl``, in its own part at the end,
as the rail with a single bump in the end column of the copy's half. Over
the copy, that rail's M8 straps are 2 um wide, the most that the kit
allows on M8, which leaves 1.33 um to the other rail (``top_bumps.tcl``,
``MESH_STARVED_WIDTH``). The global route log, the flow's timing report
and the own clock check are the same as before. Sign-off's clock check
moved by less than 1 ps, because the wider M8 adds a little capacitance to
the M7 wires beneath.

T2, M9 over the copies. M9 under a pad takes the bump's current, so it
keeps 1.6 um there and the feed points in ``gemshorn_src.bumps.toml`` stay
as they are. Between the bump rows, 1 um clear of each pad, the scarce
rail's M9 straps over a copy are 2.6 um wide (``MESH_STARVED_M9_WIDTH``),
which leaves 1.02 um to the other rail, above the 1 um that wide M9 needs.
Straps within 4 um of the end columns keep their width, because both
rails are 2 um wide there. This took a further 0.46 mV off VDD and
0.19 mV off VSS, as much on VDD as T1 had given with its M7, at no cost
in routing.

P1, M5 pairs in the partition. The drop in the partition sits in the via
stacks under the largest clock buffers and in the macros' V4 arrays. An
extra M5 pair midway between two pairs of the grid, with its stacks and V5
arrays, was added over the whole width of both history macros and in the
columns of the five worst buffers (x = 98.1, 115.7, 121.9, 144.3 and
159.5 um), stopping at the core so as to keep clear of the edge pins. The
extra straps changed the global router's capacity, and the placement and
the clock tree changed with them: the first split ``clkbuf_1_0__f_clk``
moved from (98.1, 62.4) to (102.9, 59.9), off its new column, and the
tree's skew grew from 35.0 to 42.8 ps at SS. Over the macros the fix
worked, and their nodes fell from 1.34 to 0.98 mV on VDD and from 1.49 to
1.07 mV on VSS. The buffers, though, had moved away from the columns
meant for them, so the worst VSS node, now the moved first split, stayed
at 1.50 mV. P1 was not kept, and the partition keeps its grid. A new partition would also have meant a new
top, since the top's synthesis and placement read the partition's timing
views.

P2 to P4 were built one after another in one work tree from commit
e9616f8, and each layout was copied aside before the next build. Sign-off
ran on each copy with a configuration in the build folder that is
``signoff/src_carrier.toml`` with the copy's file names, under the runs
``hs_base``, ``hs_fix1a`` (P2), ``hs_fix1b`` (P2a), ``hs_fix2`` (P3) and
``hs_fix3`` (P4). The base layout, rebuilt from e9616f8, read exactly the
whole run's 1.53 and 1.49 mV, setup +7.9 ps and hold +2.7 ps. Usage over
a spot counts the global router's guides (``route.guide``) in a 4.32 um
square around the spot, or over a macro, against the tracks that the grid
leaves free there.

P2 and P2a, the macros alone. Each history macro is fed through the V4
cuts where the core grid's M5 pairs cross its M4 supply rails. P2 gave the
macros a grid of their own with a pair every 1.08 um, the core grid's
pairs and one midway between each two, with V5 up to M6. Once a macro grid
has M5 straps, pdngen takes the core grid's M5 out of its area and halo,
so the halo is 0, or the rails in the row gap between the macros lose
their stacks. The V4 cuts over the macros went from 2,100 to 3,930 a rail.
No strap was added in the logic area, yet 53,961 of 66,668 cells came out
elsewhere and the first split moved from (97.5, 62.1) to (110.3, 52.9).
The placer's routing estimate reads the grid, and this is all that
changed in its log::

    base  [INFO GPL-0047] Routing estimate: top 1% at 0.825 of the target, ...
    P2    [INFO GPL-0047] Routing estimate: top 1% at 0.824 of the target, ...

The flow itself repeats exactly: P2a, built from the same netlist with the
base grid in the floorplan, placed every cell and built the tree as the
base run did. P2a adds the same pairs in ``history_straps.tcl``, which
global routing sources first (``PRE_GLOBAL_ROUTE_TCL``). A grid defined
with ``-existing`` keeps the core grid as it is, and pdngen adds only the
midway pairs, 3,929 V4 cuts a rail in all. It warns of 90 vias that it did
not insert (``PDN-0110``), all on the core grid's own straps, where the
cuts are already in place. The macros' nodes fall by a quarter on both
rails. The pairs take a sixth of M5 over the macros, where almost no
signal runs.

P3, large clock buffers on the pairs. A clock buffer of x12 and up is 0.86
to 1.62 um wide, under the 2.16 um between two M5 pairs, and most stood
between two pairs, with their rail current running sideways to the stacks
on either side. Sign-off counts 17.2 ohm for each V2 or V3 cut and 0.83
and 1.27 ohm a square for M2 and M1, so half a micron of 18 nm rail costs
about as much as a cut. Once the tree is built and hold repaired, ``cts_finish.tcl`` moves
each such buffer to the site that centres it on its nearest pair, locks it
while the rest is legalized, and unlocks it. A locked buffer is not moved
for padding, so one whose padding would hold a fixed cell or a buffer
already moved goes to the next pair. All 206 moved, by 0.69 um on average
and 4.27 um at most (the clock tree step's log), and 6,172 other
cells moved in the legalization. The three named buffers fell by a third.
The worst node on both rails is now ``macro_clock8973``, the BUFx5 that
clocks layer 1's history macro from the top row. It lies above the last
M6 pair, so its current reaches M6 only downwards, and the rule leaves out
buffers under x12.

P4, stacks under the buffers (commit f5f4ad8, taken back in the next
one). Instead of moving the buffers, a short M5
pair centred on each large buffer that stands clear of a pair runs from
the M6 pair below its row to the one above, with a stack on every rail of
its net and V5 to both M6 pairs. The stacks take pdngen's own vias and its
M3 patch, without which the router reported 2,460 violations of M3's
rectangles-only rule. Over the clumps of gated roots (near (56, 72) and
(66, 23)) the pairs took the M5 tracks on which the clock nets rise, and
global routing kept 1 track of overflow, so a buffer with another large
buffer within 3 um gets no pair. That left 46 buffers with pairs. Their
nodes fell further than with P3, but the worst VSS node moved to
``clkbuf_2_2__f__011577_``, a clumped buffer that got no pair, at 1.49 mV
against 1.31 mV in the base run. It stands where it stood and draws what
it drew, so its neighbours differ: the flow's own repair after global
routing moves cells off the rails that sag most (``RSZ-9496``), and it
moved 28 cells in P4 against 58 in the base run. P4 was not kept. Note
that its own clock check also read 35.8 ps, with the base run's placement
and tree, so P3's 0.8 ps of skew is no more than the routing gives.

T3, the top's large clock buffers on the pairs. The top's cells peak at
6.4 mV (VDD) and 7.0 mV (VSS) in the layout of the merge ce734cc, against
9.4 mV at the copies' pins. Each spot is a clock buffer or a hold buffer
among dense repair and link logic: in the channel north of P3 around the
trunk's split, in the south band of the centre beside the alignment banks
and the pilot input registers, and at the west bank's clock tree. The
median node within 2 to 6 um of each spot lies 0.6 to 1.3 mV below it, and
the median 6 to 15 um away another 0.1 to 0.5 mV lower (the six worst
spots of each rail, read from the nodes of ``cmp/virus``), so most of each
spot's drop is that of its region, fed through the top's M8 and M9 mesh,
and the buffer adds about 1 mV. The top's M5 pairs stand 2.16 um apart, so
a buffer is never more than 1.08 um from one. T3 turned on the partition's
rule at the top (``CLOCK_BUFFERS_ON_PAIRS = 1`` in the top's configuration,
commit cd4b77d on the branch ``top_hotspot``). The trunk's buffers, whose
nets the trunk step makes, are not clock nets to the rule and stayed where
they stood. Both runs are sign-off's ``power`` and ``ir`` alone on the
virus, with a configuration in the build folder that includes
``signoff/gemshorn_src.toml`` and gives each copy 81.12 mW, the same in
both, so the two runs compare, though neither gives the copies the
partition's own figure. T3 took 0.5 mV off the worst VSS cell and almost
nothing off VDD, and was not kept: it came after the release candidate's
sign-off had started, and the copies' pins, the worst nodes at the top,
do not change with it. The top's layout has changed since (ecc5ae0, a
clock tree repair), so its own cells were not measured again on the
release candidate's layout beyond the whole run's worst nodes.

Result
------

The fixes kept are T1a and T2 at the top and P2a and P3 in the partition.
The figures below come from the whole runs of the clean ``make signoff``
of ecc5ae0, which holds all four (``release_checkout.rst``), and its
copies count with the partition's 81.17 mW.

.. list-table:: Worst static drop under the virus, after the fixes kept
   :header-rows: 1

   * - level
     - rail
     - worst
     - where
     - limit
     - run
   * - ``src_carrier``
     - VDD
     - 1.45 mV, 0.207%
     - ``macro_clock8973`` (37.9, 106.1)
     - 0.6%
     - ``src_carrier``, whole run of ecc5ae0
   * - ``src_carrier``
     - VSS
     - 1.43 mV, 0.204%
     - ``macro_clock8973`` (37.9, 106.4)
     - 0.6%
     - ``src_carrier``, whole run of ecc5ae0
   * - ``gemshorn_src``
     - VDD
     - 9.42 mV, 1.345%
     - ``u_carrier2``'s supply pins (672.9, 63.7), worst top cell
       ``clkbuf_5_2_0_clk`` (572.0, 28.9) at 6.39 mV, 0.913%
     - 1.9%
     - ``gemshorn_src``, whole run of ecc5ae0
   * - ``gemshorn_src``
     - VSS
     - 8.97 mV, 1.281%
     - ``u_carrier0``'s supply pins (102.2, 63.5), worst top cell
       ``clkbuf_leaf_9_clk`` (402.7, 23.8) at 7.03 mV, 1.004%
     - 1.9%
     - ``gemshorn_src``, whole run of ecc5ae0

.. list-table:: The two levels added, against the specification's 3% at 1.2 times the virus
   :header-rows: 1

   * - rail
     - at the virus, before
     - at the virus, after
     - at 1.2 times the virus, before
     - at 1.2 times the virus, after
   * - VDD
     - 1.717%
     - 1.552%
     - 2.06%
     - 1.86%
   * - VSS
     - 1.601%
     - 1.485%
     - 1.92%
     - 1.78%

"Before" is the first whole runs of both levels (4f7b10c and 85fd7a3).
The sum takes each level's worst node, wherever it lies, so it is an
upper bound. Static drop is linear in the current, so the figure at 1.2
times the virus is 1.2 times the figure at the virus. Sign-off was not
run at 1.2 times the virus power.

.. image:: gemshorn_src_ir_fixed.png

The map above (``make ir-map-gemshorn_src`` on ``ir_gemshorn_src_3``)
uses the colour scale of the map before the fixes in ``ir_drop.rst``
(red at 10.49 mV), VDD above VSS. The squares of the copies, P2 and P3 on
VDD and P0 and P1 on VSS, went from red to orange. The top's grid has not
changed since, and the whole run of ecc5ae0 reads the copies within
0.05 mV of ``ir_gemshorn_src_3``.

.. image:: src_carrier_ir_virus_fixed.png

The partition's map with P2a and P3 (``make all`` on the layout of
ecc5ae0, its own colour scale) has no single hot square left over the
lanes. The worst squares are the top row at the history macro's clock
buffer and the macros' columns.

On the sustained workload the figures come from ``make all`` on the
layout of ecc5ae0 (``release_checkout.rst``), with each copy at the
partition's own 61.54 mW. "Before" is as in the table above.

.. list-table:: Worst static drop on the sustained workload
   :header-rows: 1

   * - level
     - rail
     - before
     - after
   * - ``src_carrier``
     - VDD
     - 1.44 mV, 0.205%
     - 1.44 mV, 0.206% at ``input730``, beside ``macro_clock8973``
   * - ``src_carrier``
     - VSS
     - 1.49 mV, 0.213%
     - 1.42 mV, 0.203% beside ``macro_clock8973``
   * - ``gemshorn_src``
     - VDD
     - 8.04 mV, 1.149% at ``u_carrier2``
     - 7.22 mV, 1.031% at ``u_carrier2``, top cells 0.783%
   * - ``gemshorn_src``
     - VSS
     - 7.41 mV, 1.058% at ``u_carrier1``
     - 6.83 mV, 0.976% at ``u_carrier1``, top cells 0.845%
   * - both levels added
     - VDD
     - 1.354%
     - 1.237% (1.48% at 1.2 times)
   * - both levels added
     - VSS
     - 1.271%
     - 1.179% (1.41% at 1.2 times)

.. image:: gemshorn_src_ir_workload_fixed.png

The workload map (``workload_gemshorn_src_3``) uses the virus's colour
scale as well.

Not done
--------

- The partition's worst node is now ``macro_clock8973``, a BUFx5 in the
  top row above the last M6 pair (1.45 mV and 1.43 mV). The clock buffers
  under x12 and the rows above the last M6 pair were not treated.
- The top's own cells peak at 6.39 mV (VDD) and 7.03 mV (VSS), about 1 mV
  above their surroundings (T3). They were not spread further, and the
  trunk's buffers were not moved.
- Sign-off's ``slack`` and ``clocks`` were not run on P2, and its drop
  was not measured.
- T1 and P1 were judged by global route, the flow's timing and the own
  clock check. Sign-off's ``slack`` and ``clocks`` were not run on them.
- T3's drop runs give each copy 81.12 mW, the partition's figure before
  P3, in both runs, and its layout came before the reach rule of ecc5ae0.
- The partition's map was redrawn on its own colour scale, so it does not
  compare square for square with the map in ``ir_drop.rst``.
