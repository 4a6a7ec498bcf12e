Supply drop under the power virus: first estimates
==================================================

The specification allows 3% of static drop per rail at 1.2 times the power
virus, which is 2.5% at the virus itself. The plan shares that out as 1.9%
at the top (bumps to the partition pins and the top's own cells) and 0.6%
inside a partition (its pins to its cells). This record gives the first
estimates at both levels, the reference for each rail, and the fixes made
so far with their figures before and after. Sign-off's own drop, from the
testbench's virus run, has not been run on these layouts.

How the estimate is made
------------------------

``make ir-LEVEL`` (``flow/scripts/ir_power.tcl``, then ``ir_drop.tcl``)
works on a stage's database at the typical corner (0.7 V):

- The power is vectorless: every input and every register output toggles
  0.5 times a cycle at 1474.56 MHz, and the logic between them takes what
  that gives. This stands in for full-scale random samples on every lane,
  and it is an estimate, not the virus run.
- Each SRAM gets the rest of the specification's figure on top of its
  view's placeholder (4.1 mW): 4.9 mW more for a 64x256 and 0.9 mW for a
  256x64, so 9 mW and 5 mW at full access, as sign-off counts them.
- Each partition copy at the top draws the partition's own estimate
  (128.1 mW). The top's own cells and SRAMs draw 118 mW with the SRAMs'
  additions, so 630 mW in all, against the plan's first figure of about
  370 mW.
- The top is fed at the bumps' feed points on M9 (``power_sources.toml``,
  each a square of strap width), a partition over its M6 supply pins.
- Sheet and via resistances are the platform's (``setRC.tcl``, with M8 and
  M9 from ``top_layer_rc.tcl``).
- The solver runs in openroad. The router's own solver joins a hardened
  block to the grid at one point and read 11% at the top for that alone.

Partition
---------

.. list-table:: Worst drop in ``src_carrier`` (limit 0.6%)
   :header-rows: 1

   * - layout
     - VDD
     - VSS
   * - run I (reference)
     - 2.84 mV, 0.41%, ``clkbuf_0__011578_`` (65.9, 22.9)
     - 3.30 mV, 0.47%, ``clkbuf_0__011579_`` (66.5, 22.7)
   * - run I placement, clock buffers padded by 5 sites
     - 3.04 mV, 0.43%, same clump
     - 3.00 mV, 0.43%, same clump
   * - run I placement, clock buffers padded by 20 sites
     - 2.58 mV, 0.37%, ``clkbuf_0__011579_`` (66.2, 22.9)
     - 2.69 mV, 0.38%, ``clkbuf_0__011579_`` (66.2, 22.7)
   * - full rebuild with the scan inputs' hold floor, 20 sites (last)
     - 2.38 mV, 0.34%, ``clkbuf_leaf_0__011579_`` (51.2, 13.8)
     - 2.94 mV, 0.42%, ``clkbuf_leaf_1__011583_`` (53.1, 36.7)

Sign-off's own power and drop checks on the last layout (the partition's
sign-off record, run of 13:57) read 81.1 mW on the virus run and 0.22% of
drop, against this estimate's 128.1 mW and 0.42%: the vectorless activity
of 0.5 overstates the virus by about 1.6 times.

The partition's drop peaked over a clump of eight root buffers of gated
branches and their leaves, within 3 um of (66, 22.5), next to the gates of
one lane. Padding each buffer and inverter of the tree by 5 sites on
either side moved them by at most 1.6 um and changed little. At 20 sites
the clump spread out (cells moved by 2.6 um at most, 3,700 um in all), and
the peak fell from 0.41% to 0.37% on VDD and from 0.47% to 0.38% on VSS. The peak now sits over leaf
buffers of the same branches, 15 um further west.

Top
---

The grid variants below were each built on the same placed and clocked
top (the first clock-tree run, before the congestion fixes) and solved with
the same powers, so that each row differs from the one above in one
change only. "Worst" is over every instance that draws current, which at
the top is always a partition copy; "cell" is the worst standard cell.

.. list-table:: Worst drop at the top (limit 1.9%)
   :header-rows: 1

   * - grid
     - VDD worst
     - VDD cell
     - VSS worst
     - VSS cell
   * - reference: the placement record's grid, two feed points a bump
     - 23.45 mV, 3.35%, ``u_carrier2``
     - 16.80 mV, 2.40%, (765.9, 123.4)
     - 25.94 mV, 3.71%, ``u_carrier1``
     - 22.04 mV, 3.15%, (411.3, 18.4)
   * - feed points over the whole pad
     - 17.75 mV, 2.54%, ``u_carrier2``
     - 11.27 mV, 1.61%, (765.9, 123.4)
     - 16.14 mV, 2.31%, ``u_carrier1``
     - 13.29 mV, 1.90%, (402.8, 5.4)
   * - end columns: M8 and M9 at 2 um there, M7 extra straps removed
     - 17.79 mV, 2.54%, ``u_carrier2``
     - 11.27 mV, 1.61%, (765.9, 123.4)
     - 16.20 mV, 2.31%, ``u_carrier1``
     - 13.33 mV, 1.90%, (402.8, 5.4)
   * - M7 doubled over every partition (the flow's grid now)
     - 15.34 mV, 2.19%, ``u_carrier2``
     - 10.49 mV, 1.50%, (772.6, 122.3)
     - 14.50 mV, 2.07%, ``u_carrier1``
     - 12.00 mV, 1.71%, (402.8, 5.4)

.. list-table:: Each partition copy's node, in mV
   :header-rows: 1

   * - grid
     - P0 VDD
     - P1 VDD
     - P2 VDD
     - P3 VDD
     - P0 VSS
     - P1 VSS
     - P2 VSS
     - P3 VSS
   * - reference
     - 19.5
     - 22.2
     - 23.5
     - 23.4
     - 24.3
     - 25.9
     - 18.1
     - 15.0
   * - feed points over the whole pad
     - 11.8
     - 15.6
     - 17.8
     - 17.5
     - 15.1
     - 16.1
     - 12.7
     - 10.5
   * - end columns on M8 and M9
     - 15.3
     - 15.9
     - 17.8
     - 17.5
     - 16.0
     - 16.2
     - 12.8
     - 13.3
   * - M7 doubled over every partition
     - 10.9
     - 11.8
     - 15.3
     - 15.2
     - 14.3
     - 14.5
     - 9.8
     - 9.6

Feed points. A bump is a 16 um pad that lands on the M9 straps beneath it
over its whole height. The bump step wrote one feed point per strap at the
bump's centre, which sign-off takes as a 1.6 um square, so each bump fed
the mesh through two small squares and the current crowded around them.
The step now writes a row of points along each strap from the pad's lower
edge to its upper edge (``signoff/gemshorn_src.bumps.toml`` follows it).
This is a correction of the model, not of the layout, and it took 4.5 to
9.8 mV off every node.

End columns. The plan reinforces M8 and M9 over the die's end columns,
where each end has one bump of one rail (VSS at the west end, VDD at the
east) and the history macros of P0 and P3 stand. The grid now widens every
M8 and M9 strap from 1.6 to 2 um over the outer bump column and out to
halfway to the next (37.3 um at each end), which leaves 1.12 um between
straps against the 1 um that wide M8 and M9 need, and keeps pdngen's V7
and V8 arrays with their cut pitches. In place of this the placement
record's grid had doubled M7 over the outer 48.6 um. The exchange cost P0's
VDD 3.5 mV and P3's VSS 2.8 mV: below the mesh, the drop into a partition
is mostly M7 and its vias, which the wider mesh does not help.

Partitions. The worst node at the top is always a partition copy, P2 and
P3 on VDD and P0 and P1 on VSS. Each partition draws 183 mA through its M6
pins. In trials with one layer made ideal, M7 and its vias held about a
quarter of a copy's drop and M8 and M9 about half. M7 carries few top signals over a partition, since top
wires cross one only from channel to channel, so M7 now has twice the
straps over every partition, with their V6 and V7 arrays. That took 1.7 to
4.4 mV off each copy and more than restored what the end columns had
lost.

Clock buffers at the top. The worst VSS cell is a leaf clock buffer at the
south-west corner of the centre (402.8, 5.4). The top's tree now gets the
same 20-site padding as the partition's.

Routed top
----------

On the last routed top the estimate reads much as on the grid trials. With
each copy at the 81.1 mW that sign-off measured on the partition's virus
run in place of the vectorless 128.1 mW (the top's own cells still
vectorless), every node is within the limit:

.. list-table:: Worst drop on the routed top (limit 1.9%)
   :header-rows: 1

   * - partition power
     - VDD worst
     - VDD cell
     - VSS worst
     - VSS cell
   * - vectorless, 128.1 mW a copy (637 mW in all)
     - 15.39 mV, 2.20%, ``u_carrier2``
     - 11.12 mV, 1.59%, (772.6, 122.8)
     - 14.45 mV, 2.06%, ``u_carrier1``
     - 11.54 mV, 1.65%, (411.8, 10.3)
   * - sign-off's virus figure, 81.1 mW a copy (457 mW in all)
     - 10.14 mV, 1.45%, ``u_carrier2``
     - 8.28 mV, 1.18%, (772.6, 122.8)
     - 9.66 mV, 1.38%, ``u_carrier1``
     - 9.56 mV, 1.37%, (411.8, 10.3)

With the partition's own 0.22% the two levels add to about 1.7% at the
virus, against the 2.5% that 3% at 1.2 times the virus leaves. Sign-off's
drop at the top, on its own virus power for the top's cells, was not run.
Should it read over 1.9% at the partition nodes, wider M8 and M9 over the
copies whose rail starves (VDD over P2 and P3, VSS over P0 and P1) is the
next local fix, at about 2 mV by the uniform 2 um case tried here.

Sign-off's drop at both levels
------------------------------

Sign-off's ``power`` and ``ir`` checks then ran in the whole runs of both
levels: the partition on its own bench's virus run, the top on the top
bench's virus run with each copy drawing the 81.12 mW of the partition's
run (391 mW in all at TT). The top is fed at the 588 feed points of the
bumps, a partition over its supply pins.

.. list-table:: Sign-off's worst static drop under the virus (0.7 V)
   :header-rows: 1

   * - level
     - rail
     - worst
     - where
     - limit
   * - ``src_carrier``
     - VDD
     - 1.53 mV, 0.219%
     - ``clkbuf_1_0__f_clk`` (98.1, 62.4)
     - 0.6%
   * - ``src_carrier``
     - VSS
     - 1.49 mV, 0.213%
     - layer 1's history macro (17.7, 82.8)
     - 0.6%
   * - ``gemshorn_src``
     - VDD
     - 10.49 mV, 1.498%
     - ``u_carrier2``'s supply pins (672.9, 63.7); worst top cell
       ``clkbuf_5_7__f_clk`` (667.1, 7.8) at 7.52 mV, 1.07%
     - 1.9%
   * - ``gemshorn_src``
     - VSS
     - 9.71 mV, 1.388%
     - ``u_carrier0``'s supply pins (102.2, 63.5); worst top cell
       ``clkbuf_leaf_77_clk`` (404.6, 1.6) at 7.24 mV, 1.03%
     - 1.9%

Both levels pass, and the two add to 1.72% on VDD and 1.60% on VSS
against the 2.5% of the specification at the virus. The top's figures are
within 0.4 mV of the estimate above with the same partition power. VDD's
worst sits over the same copy (``u_carrier2``), VSS's over ``u_carrier0``
where the estimate had ``u_carrier1``. These figures rest on the
SRAMs' placeholder power plus the limits' additions, and are estimates.
They are the reference for later grid changes.

.. image:: gemshorn_src_ir_virus.png

.. image:: src_carrier_ir_virus.png

The maps above (``make ir-map-LEVEL``, ``scripts/ir_map.py``) give the
worst node in each 1.5 um square of the top and each 1 um square of the
partition, VDD above VSS, blue at no drop and red at the level's worst
(10.49 mV and 1.53 mV). A partition copy draws its current at one node,
drawn as a square. The top's grid drops most in the north and south
channels between the bump rows, and least under the bumps.

Sustained workload
------------------

Sign-off's limits run power on the virus. For the drop on the sustained
workload, ``signoff/src_carrier.workload.toml`` and
``signoff/gemshorn_src.workload.toml`` restate each level's configuration
with the bench's ``+test=workload`` run as the workload, and were run with
``--only power,ir``. The partition draws 61.51 mW on its workload run
(81.12 on the virus), and each copy at the top was given that figure. The
SRAMs keep the addition for full access, so their share is the virus's.

.. list-table:: Static drop on the sustained workload (0.7 V)
   :header-rows: 1

   * - level
     - power
     - VDD worst
     - VSS worst
   * - ``src_carrier``
     - 61.5 mW
     - 1.44 mV, 0.205% at (37.8, 106.1)
     - 1.49 mV, 0.213% at layer 1's history macro (17.7, 82.8)
   * - ``gemshorn_src``
     - 311.6 mW
     - 8.04 mV, 1.149% at ``u_carrier2``'s supply pins; top cells 0.91%
     - 7.41 mV, 1.058% at ``u_carrier1``'s supply pins; top cells 0.88%

.. image:: gemshorn_src_ir_workload.png

.. image:: src_carrier_ir_workload.png

Both maps use the virus's colour scale. The partition's VSS peak is the
history macro's, whose fixed full-access power is the same in both runs.
