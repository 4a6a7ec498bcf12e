gemshorn_src: the north channel over P1
=======================================

The north channel over P1 is 9.9 um high and runs from x = 204.4 um to
398.9 um. The partitions block M1 to M6 and M7 runs north to south, so every
horizontal top wire between the west half of the die and the centre takes
M2, M4 or M6 in this channel or in the south one. Global routing of the
signed-off top (85fd7a3) left 11,881 tracks of overflow there (12,157 in the
count of its last pass), 114% at the tightest spot, which is (320.3, 125.4)
um. Detailed routing cleared it, but with no room left for an ECO.

What crossed the channel
------------------------

We took the global route guides of ``5_1_grt.odb`` and counted the nets
with a horizontal guide across x = 320 um inside the channel. Each net was
followed through buffers and inverters to the register, port or macro pin
that drives it and to those that it feeds. A net can hold guides on more
than one layer, so the layer columns add up to more than the nets.

.. list-table:: Nets across x = 320 um in the north channel
   :header-rows: 1

   * - source and sink
     - signed-off top: nets (M2, M4, M6)
     - bands (706b4f7): nets (M2, M4, M6)
   * - scan chain wires between link registers
     - 279 (140, 121, 72)
     - 33 (22, 12, 3)
   * - settings, register file to carrier 0's link stages
     - 64 (28, 35, 17)
     - 60 (23, 27, 14)
   * - carrier 0's outputs and pilots, link stages to the alignment buffer
     - 44 (23, 25, 4)
     - 30 (10, 15, 6)
   * - APB and test ports on the west edge
     - 27 (12, 10, 8)
     - 26 (10, 8, 9)
   * - clock nets, the trunk among them
     - 3 (0, 0, 3)
     - 2 (0, 0, 2)
   * - other
     - 5 (4, 2, 0)
     - 9 (2, 6, 1)
   * - all
     - 422 (207, 193, 104)
     - 160 (67, 68, 35)

Two thirds of the nets were scan wires. The settings and carrier 0's
outputs and pilots are the channel's planned load, and they stayed.

Cause
-----

The top's four core chains are stripes of equal flop count from west to
east. The westernmost stripe holds the link registers of P0 and P1 in both
channels and part of the centre. The stripe order ran north through the west
half of the stripe sorted by y, and back south through the east half. All
link registers in the north channel sit between y = 118 um and 127 um, so
sorting them by y alone chained them in no order along x, and one scan wire
after another ran from one end of the channel to the other.

Supply straps were not the cause. Beyond the 25% adjustment on each layer,
the grid takes 3.5% of M2 (the rails), 7.4% of M6 (the straps every 4.32
um) and none of M4, by the global router's resource table. No strap was
changed. The clock trunk is a single M6 net in the channel.

Fix
---

The top's chains are now stitched by bands (``SCAN_BAND_ROWS`` = 10 in
``flow/gemshorn_src/config.mk``, ``order_bands`` in
``flow/scripts/scan_stitch.tcl``). The flops of a stripe are grouped by the
clock net at their clock pin, which is a clock gate's output or the root.
The groups are taken in the order of their centres through bands of ten rows
(2.7 um), running east and west in turn from the south edge, and each group's
flops follow the same band order. A chain now crosses a channel once per
band. The partition sets no band height and keeps its stripe order, and its
layout came out byte for byte as before.

The grouping by clock gate is there for hold (``gemshorn_src_hold.rst``).

Results
-------

The figures come from the flow's global route log of each run.

.. code-block:: text

   signed-off top (85fd7a3)
   [INFO GRT-9010] 10320 gcell edges exceed the adjusted capacity by 11881 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (320.3, 125.4) (322.6, 127.7) um: 114% of what detailed routing can fill; 1.1% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 735894 um

   bands (706b4f7)
   Total          5439405        802503           14.75%             2 /  0 /  3
   [INFO GRT-9011] Tightest area (204.1, 118.6) (206.3, 120.8) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 504580 um

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off top (85fd7a3)
     - bands (706b4f7)
   * - global route overflow, end of its passes
     - 11,881 tracks
     - 3 tracks
   * - global route overflow after the stage's repairs
     - 11,994 tracks
     - 5 tracks
   * - tightest spot
     - 114%, north channel over P1
     - 95%
   * - die above 100%
     - 1.1%
     - 0.0%
   * - global route wirelength
     - 735,894 um
     - 504,580 um
   * - nets across x = 320 um in the channel
     - 422
     - 160
   * - detailed route violations
     - 0
     - 0
   * - partition's global route overflow
     - 0
     - 0 (layout unchanged)

Hold buffers, timing, power and the clock figures of the same runs are in
``gemshorn_src_hold.rst``.

The gap mouths and the stacked SRAMs
------------------------------------

With the chains in bands, three single-track overflows were left at the
end of global routing (706b4f7), two in the south channel at P1's
south-west corner (x = 204 um, y = 8.6 to 9.1 um) and one beside the 0.54
um gap between the stacked alignment SRAMs (x = 460 um, y = 63.3 um). The
repairs of that stage moved them about and left 5 tracks, at the SRAM
columns' pin edges near the gap and at P0's north-east corner.

.. code-block:: text

   706b4f7, after the repairs (congestion_post_recover_power.rpt)
   capacity:8 usage:9    bbox = (459.9900, 58.1400) - (460.5600, 58.7100)
   capacity:9 usage:10   bbox = (440.0400, 63.2700) - (440.6100, 63.8400)
   capacity:3 usage:4    bbox = (198.9300, 117.4200) - (199.5000, 117.9900)

The global router's tile on this die is 0.57 um, the pitch of the boxes
in its congestion reports. We read what lay in each overflowing tile from
the route guides and the database of the same run.

- P1's south-west corner held the stage-A link registers of P0's inner
  edge. The test for a partition across the gap looked one gap (5.0 um)
  past the pin, and the P0 to P1 gap is 5.01 um, so the test missed P1
  and the registers went two gaps out, over P1, and were legalized into
  the channels at P1's corners. The P2 to P3 gap is 4.962 um and P3's
  pins stand 42 nm inside its edge, so P3's test missed P2 by 4 nm in the
  same way.
- The stack gap was narrower than a tile and fell across two tiles that
  were otherwise macro, next to a pair of M6 supply straps. The router
  counted the few M2 and M4 tracks in it and threaded 6 wires through it
  across the west bank's outer column (at x = 432 um), and the tiles at
  both ends of the gap overflowed.
- P0's north-east corner tile holds 78 nm of the P0 to P1 gap (199.422 to
  199.5 um) and is otherwise partition, where only M7 is free. The
  repairs legalize the last buffer ahead of each P0 input pin into the
  channel straight above the pin, at x = 197 to 199 um, and its wire went
  down that column on the sliver's two M3 tracks and M7.

Fixes
-----

- Link stages (``top_links.tcl``): the test looks where stage A would go,
  two gaps out, and finds the neighbour of P0 and P3. Their inner-edge
  registers now stand in a row along the channel's middle, from the gap
  towards the centre at ``LINK_MOUTH_PITCH`` (0.25 um) before
  legalization, the pin nearest the channel first. Put on one spot at the
  mouth, they drew 560 tracks of overflow from the repairs (the first
  try under "Tried earlier" below).
- Stack gap (``top_macros.tcl``, ``ALIGN_STACK_GAP`` = 1.14 um,
  ``ROUTE_TILE`` = 0.57 um): the gap now covers two whole tiles about the
  die's middle (63.27 to 64.41 um), and the macros stand on the M4 grid
  just outside it, at 63.264 and 64.416 um. It is a corridor of M2 and M4 across each bank that the router can
  count on. Abutting the rows is still ruled out by the M4 spacing at the
  upper macro's lowest pin.
- Gap sliver (``top_macros.tcl``): where a gap between neighbouring
  partitions ends less than half a tile past a partition's edge, the
  sliver is blocked on M3 and M5, so that the router takes the gap's first
  whole column. Only P0's east edge has one (FLW-0954 in the floorplan
  log).

Results of these fixes
----------------------

.. code-block:: text

   this record (8327b94)
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (198.4, 118.6) (200.6, 120.8) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 486026 um
   after the repairs
   capacity:8 usage:9    bbox = (440.0400, 60.4200) - (440.6100, 60.9900)

.. list-table::
   :header-rows: 1

   * - figure
     - 706b4f7
     - this record (8327b94)
   * - global route overflow, end of its passes
     - 3 tracks
     - 1 track
   * - global route overflow after the stage's repairs
     - 5 tracks
     - 1 track
   * - global route wirelength
     - 504,580 um
     - 486,026 um
   * - detailed route violations
     - 0
     - 0
   * - partition's layout
     - unchanged
     - unchanged

The runs in between, each from the floorplan to GDS, with the global
route's overflow at the end of its passes and after its repairs:

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks)
     - kept
   * - 706b4f7
     - 3, 5
     - 
   * - stack gap of 0.54 um blocked on M2 to M4
     - 4, 3
     - no, 4 M4 spacing violations at the upper macros' lowest pins
   * - the same, and the link test fixed with the mouth registers in a row
       on both sides of the gap at 0.5 um
     - 3, 2
     - no
   * - stack gap of 1.14 um on whole tiles in place of the blockage
     - 1, 1
     - yes
   * - the P0 and P3 edges split between the mouths by count
     - 3, 1
     - no
   * - mouth registers in a row towards the centre at 0.25 um
     - 1, 1
     - yes
   * - gap sliver blocked on M3 and M5
     - 1, 1
     - yes, P0's corner is clean
   * - stack gap of 2.28 um
     - 1, 1
     - no
   * - the banks' pin edges on tile edges
     - 7, 2
     - no

Splitting the edge by count sent 40 pins of the upper half to the south
channel, but their repair buffers were legalized in the north channel
above the pins, and the gap's north end carried 165 wires instead of 145.
The wider stack gap drew more logic across the bank (343 nets over the
west bank's outer column at x = 432 um, against 234) and left the same
tile over. With the pin edges on tile edges the whole M6 row over the
west bank's outer column overflowed at y = 58.1 um.

Tried earlier
-------------

Two changes to the link stages were tried on the layout of 706b4f7 and
dropped:

- With the test looking where the register would go and every stage-A
  register of an edge on one spot at the gap's mouth, 3 tracks were left
  at the end of the passes, but the repairs then buffered the crowd at the
  mouth up to 560 tracks (the flow's setup rose to +41.1 ps). Set back 10
  um over their own partition, the registers left 7 tracks (18 after the
  repairs).
- Spreading those registers back over their own partition by their pin's
  distance from the channel gave 2 tracks (4 after the repairs), but flat
  timing's hold on the FFT outputs fell to -0.3 ps and the DDC inputs'
  setup to +1.0 ps.

The west bank's outer column
----------------------------

One track of overflow is left at the end of the passes and after the
repairs, always in the west bank's outer column (x = 423.9 to 440.6 um)
near the die's middle. The column holds M1 to M4, so only M6 crosses it,
and from y = 51 um to 76 um every tile row of M6 there is full (6 of 6
tracks). We read the route guides and the placement of 8327b94 to see what
crosses there. A net is counted below where one of its M6 guides spans the
whole column, and it was followed through buffers and inverters to the
registers, ports and macro pins at its ends.

.. list-table:: Nets across the west bank's outer column, y = 51 to 76 um (8327b94)
   :header-rows: 1

   * - source and sink
     - nets
   * - register file, its registers and read multiplexer
     - 77
   * - APB request register to the register file's decode
     - 21
   * - alignment buffers 0 and 1, ``sample_data`` to ``forming_data``
     - 20
   * - clock nets
     - 3
   * - other
     - 11
   * - all
     - 132

The same count over the bank's second column (x = 460.6 to 477.3 um)
gives 149 nets between y = 50 and 80 um, most of them from the register
file as well. The register file lies in three pieces on both sides of
both columns, and the APB bridge lies west of the bank.

.. list-table:: Register file and APB bridge cells by area (8327b94, ``3_place``)
   :header-rows: 1

   * - cells
     - west of the bank, x = 403.9 to 423.9 um
     - bank channel, x = 440.6 to 460.6 um
     - spine, x = 477.3 to 497.4 um
   * - register file, carriers 0 and 1, select and decode
     - 260
     - 19
     - 25
   * - register file, carriers 2 and 3
     - 0
     - 97
     - 127
   * - APB bridge (14 more in the channel beside P1)
     - 145
     - 0
     - 0

The read multiplexer was flattened by synthesis, and its cells stand on
both sides of the outer column, at x = 413 to 422 um and 443 to 457 um.
A register of carrier 2 or 3 in the bank channel is read through a
multiplexer cell west of the column, and the select and enable registers
west of it drive multiplexer cells east of it. The placer put the pieces
there because the register file is pulled three ways. The APB bridge and
its write data come from the ports on the west edge, the settings of
carriers 0 and 1 go west, and those of carriers 2 and 3 go east to their
link stages (``g_lane[2].u_settings_link1`` at x = 493 to 516 um) and to
the east bank. Nearly all of the register file sits between y = 48 and
78 um, so its wires cross both columns in the same rows. The ``sample_data`` to
``forming_data`` wires are the bank's planned load (64 a buffer), and they
spread over the whole height of the column.

Regions for the register file
-----------------------------

The floorplan was given an inclusive placement region over a box, with
the cells of a name pattern in its group (``odb::dbRegion_create``,
``dbGroup_create``). Global placement keeps the group inside the box and
also keeps every other cell out of it. With the register file and APB
bridge in the whole spine (p1), 25 of the 3,021 flattened logic cells that
the spine held in 8327b94 stayed there. Each run below went from the floorplan to global routing.
The figures come from each run's global route log (``build/runs/pN``).
Setup and hold are the flow's estimates after that stage's repairs.

.. list-table::
   :header-rows: 1

   * - run
     - cells in the region, box
     - overflow (tracks), end of passes, after repairs
     - setup, hold (ps)
     - hold buffers of the stage
   * - 8327b94
     - none
     - 1, 1
     - +43.5, +8.2
     - 1,101
   * - p1
     - register file and APB bridge, the whole spine
     - 50, 42
     - +32.8, +8.5
     - 2,540
   * - p2
     - register file and APB bridge, x = 403.9 to 423.9 um, full height
     - 238, 444
     - -41.7, +7.9
     - 3,056
   * - p4
     - carriers 2 and 3, spine, y = 50 to 80 um
     - 4, 0
     - +55.0, +7.1
     - 2,228
   * - p5
     - carriers 2 and 3, spine, y = 35 to 95 um
     - 5, 2
     - +30.2, +7.8
     - 1,482
   * - p6
     - carriers 2 and 3, spine, y = 90 to 120 um
     - 6, 4
     - +20.3, +7.5
     - 1,804
   * - p7
     - carriers 2 and 3, spine, y = 45 to 85 um
     - 3, 1
     - +31.1, +7.7
     - 1,454
   * - p8
     - carriers 2 and 3, spine, y = 55 to 75 um
     - 2, 2
     - -5.7, +7.5
     - 1,643
   * - p9
     - carrier 2 at y = 30 to 60 um, carrier 3 at 68 to 98 um, spine
     - 6, 2
     - -19.7, +7.7
     - 1,531
   * - p10
     - carriers 2 and 3, x = 550.8 to 570.8 um, y = 50 to 80 um
     - 5, 1
     - +38.8, +7.8
     - 1,105
   * - p11
     - carriers 2 and 3, x = 550.8 to 570.8 um, y = 35 to 95 um
     - 0, 0
     - +32.2, +7.3
     - 1,664

With the register file and bridge in the spine (p1), the APB wires came in
along the south channel and the spine's south end overflowed (x = 496 um,
y = 6 to 21 um). West of the bank (p2), the logic that the region kept
out went south of the outer column, where 444 tracks overflowed after the
repairs. Carriers 2 and 3 alone in the spine cleared the west bank in p4
to p7, but in p4 and p7 their settings crossed the east bank's outer
column at its pin edge instead (x = 513 to 514 um, y = 60 to 68 um), and
in p8 and p9 the west bank's columns overflowed again. One run (p3, whose logs
were not kept) used the box of p4 with a pattern that matched no cell.
The empty box alone gave 3 tracks and 1 after the repairs, which shows
how much a region moves the rest of the placement.

The settings of carriers 2 and 3 go to their link stages east of the east
bank, so in p10 and p11 their registers stand between the east bank and
P2 (x = 550.8 to 570.8 um), where those wires cross no column. The write
data and read-back then cross both banks, and the taller box of p11
spreads them over y = 35 to 95 um. p11 is the only run that ended with 0
tracks at the end of the passes and after the repairs. Its last global
route (after the power recovery) stored no congestion markers, but the
routes between the repairs still held 1 track.

p11 went on to GDS, and detailed routing left 0 violations. Its figures
against 8327b94 are below, from the flow's final report, the own checks
(``build/runs/own_checks3.log``) and sign-off's routed checks
(``build/signoff/phys_top3``).

.. list-table::
   :header-rows: 1

   * - figure
     - 8327b94
     - p11
   * - global route overflow, end of its passes
     - 1 track
     - 0
   * - global route overflow after the repairs
     - 1 track
     - 0
   * - detailed route violations
     - 0
     - 0
   * - setup, flow's final report
     - +51.1 ps
     - +37.0 ps
   * - hold buffers
     - 4,936
     - 5,655
   * - clock skew of clk, slow and fast (own check)
     - 44.8, 31.8 ps
     - 76.7, 42.2 ps
   * - port register window, worst, slow and fast (limit 25 ps)
     - +23.4, +14.8 ps
     - -18.7, +22.2 ps
   * - flat timing, setup (slow) and hold (fast)
     - +1.7, +5.8 ps
     - +1.7, +2.0 ps
   * - sign-off setup and hold
     - +59.9, +8.0 ps
     - +42.4, +7.5 ps
   * - sign-off's clocks check
     - pass
     - fail, clock slew 66.9 ps against 60 ps at TT on 63 of 8,884 pins

The own checks of the top that ran on 8327b94 pass on p11 (floorplan, Vt
share, clock skew, flat timing and scan shift). The x-propagation and SRAM
power checks were not run. The clock skew of clk grew by 32 ps at the slow corner,
and flat timing's hold at the fast corner fell by 3.8 ps, so p11 is less
clean than 8327b94 on both. The latest sinks are 15 registers of
``g_lane[2].u_output_link2`` (``q[0]`` to ``q[15]``) in the east bank's
channel at x = 530 um, y = 66 to 69 um, which one clock leaf reaches at
495 to 498 ps at the slow corner. We read this from a copy of the skew
check that lists the latest sinks, run outside the project, and did not
look further into the tree. Sign-off's routed checks failed on p11 in
``clocks``, which passed on 8327b94.

.. code-block:: text

   p11, build/signoff/phys_top3
   FAIL  clocks       21 of 24 items passed, 692 s
           fail slew/func/TT: 66.91 ps (at most 60), ddc_data_in[201]$_DFF_P_/CLK; 63 of 8884 pins over
   figures: wire_length_um=4.4128e+05 period_ns=0.67817 setup_slack_ns=0.042362 hold_slack_ns=0.007534 timed_endpoints=59066

The other nine checks of that run passed. p11 was therefore not kept. The flow's scripts and settings are those of
8327b94, and the setting of p11 is described here so that it can be
rebuilt. Each entry named a pattern of cell names, matched without the
backslashes of escaped brackets (``u_regfile.g_carrier?[23]?.*``), and a
box in um. It was made in the floorplan hook with ``odb::dbRegion_create``
(inclusive), ``dbBox_create``, ``dbGroup_create`` and ``addInst``.

Not done
--------

The track of overflow over the west bank's outer column is left in the
layout of 8327b94. It is within the 25% that the router holds back, and
detailed routing is clean. p11 removes it, and what remains is to find
why the tree reaches those 15 link registers late in p11 and why 63
clock pins break the slew limit, and to bring its skew and flat hold
back to the figures of 8327b94. The read multiplexer that joins the register
file's pieces has no names after synthesis, so a region cannot take it
with the registers. Another order of the bank's columns was not tried.
