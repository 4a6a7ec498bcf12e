src_carrier: floorplan to detailed route
========================================

The partition was taken from its synthesized netlist through floorplan,
placement, clock tree, global and detailed routing with ``make
final-src_carrier``, on 6 threads. A whole run takes about two and a half
minutes after synthesis. The RTL and the synthesis effort changed between
most runs, so each started from a fresh netlist of 59,000 to 61,000 cells
and about 10,970 flops. The floorplan and the last row of each table are
those of the last run (I).

.. image:: src_carrier_placed.png

Floorplan
---------

Every flop is swapped for its scan flop before the core is sized, because
the SDFH cells are a quarter larger than the DFFHQN cells they replace. With
the swap after sizing the first placed run started at 69%; with it before,
the core holds exactly the 64% that the specification asks for.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - cells and macros
     - 9,923 um2 of cells after the scan swap, 2 x 1,556 um2 of history macros
     - 13,035 um2
   * - core
     - 13,035 / 0.64, aspect ratio 0.55 (the top's outline at 7.5 : 1)
     - 192.3 x 105.7 um
   * - die
     - core with 1.08 um (4 rows) on each side
     - 194.4 x 107.9 um
   * - history macros
     - 33.25 x 46.8 um each, against the west edge, flush with the south and
       north edges, mirrored so that the pins face east
     - 11.8 um between them
   * - rows beside the macros
     - 2.16 um halo on the pin side, row pieces under 14 um dropped
     - no untapped row

The pins follow the data. DDC samples enter on the north edge west of the
clock, which sits at the middle of that edge. Pilots, samples out, settings,
status and the synchronized reset use the inner (east) edge, and the test
pins the middle half of the south edge. The grid has M1 and M2 rails, M5
straps of 0.12 um at 2.16 um and M6 straps of 0.288 um at 4.32 um, and the
M6 straps are the partition's power pins over its whole area.

Scan and clock
--------------

The 10,974 scan flops form 8 chains of 1,371 or 1,372, stitched after the
first global placement. Each chain takes a stripe of the core from west to
east and runs north through its west half and back south through its east
half, so that both ends lie near the test pins. The repair buffers
``scan_en`` into a tree of about 430 buffers.

The tree is built from the north-centre pin with a 60 ps skew bound. Both
history macros are taken off the tree before it is built and each gets a
buffer of its own beside the leaf buffer of its nearest register. In the
first run they hung on that leaf itself, and the macro pin's load made the
36 registers on those two leaves 34 ps late against the mean.

.. list-table:: Clock tree of the last run
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - latency at the registers
     - 237 to 251 ps
     - 
   * - skew (tree builder)
     - 14 ps
     - 
   * - 238 port registers against the mean of all registers
     - -4.0 to +8.7 ps
     - -4.5 to +5.4 ps

The port registers needed no extra buffer in the last runs. The balancing
step stays in the flow and reports the window at both corners.

SLVT share
----------

The first routed run met timing at 33% SLVT, against the specification's
25%. The post-placement repair had taken synthesis' 17% to 33%. Barring
SLVT from every repair missed timing by 67 ps. The flow now lets only the
repair after placement take SLVT cells, and the tree's and the global
route's repairs, barred from them, swap many back to LVT. That left runs
between 19.8% and 25.8%, so after the tree every SLVT cell with 20 ps of
setup slack, whose drivers have some slack too, goes back to LVT in
batches of 100. A batch is undone if it costs the worst slack or more than
1 ps of total negative slack. In run I this took back 3,200 of 14,936
such cells.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT in repairs
     - WNS (ps)
     - hold (ps)
     - SLVT share
     - DRC
   * - A
     - everywhere
     - +15.5
     - +5.2
     - 33.5%
     - 0
   * - C
     - nowhere
     - -66.9 (1,279 endpoints)
     - +1.9
     - 3.3%
     - 0
   * - E
     - after placement only
     - +1.3
     - +5.5
     - 24.9%
     - 0
   * - F (new RTL)
     - after placement only
     - +8.9
     - +5.4
     - 19.8%
     - 0
   * - H (new RTL, higher synthesis effort)
     - after placement only
     - -4.0
     - +3.2
     - 25.8%
     - 0
   * - I (as H)
     - after placement only, then LVT where slack allows
     - +4.7
     - +5.7
     - 24.2%
     - 0

The share moves with the netlist between runs. Even with the recovery it
stays close to the limit, because the repair after placement reaches for
SLVT on most of the lanes' paths.

Results of the last run
-----------------------

Slack is the flow's own final report, from extraction at both corners.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 4.67       (setup)
   5.71   slack (MET)         (hold)
   Design area 14170 um^2 70% utilization.
   cells 73082 SLVT 17688 (24.2%)

Global routing ended with no overflow after one extra iteration. Hold
repair added about 7,200 buffers (6,089 after the tree and 1,082 at
global route), most of them on the shift paths from a flop's QN to the
next SI.

Rebuild with the scan inputs' hold floor
----------------------------------------

.. image:: src_carrier_routed.png

The constraints now put an 80 ps floor on the scan inputs outside shift,
so that the flow repairs the hold that shift mode checks. The flow's stage
records did not follow that change, because a flow SDC sources the
constraints from ``constraints/`` and only the SDC files beside it were
hashed. They now also hash the constraint files that a flow SDC sources, so
the partition was rebuilt from its netlist, with two other changes:

- Every buffer and inverter of the clock tree keeps 20 sites free on either
  side when it is legalized after the tree, to spread the clump of gated
  roots over which the estimated supply drop peaked (``ir_drop.rst``).
- The rebuilt partition ended 1.6 ps short on four lane paths (TNS -2.9
  ps). Of six cells on the worst path that placement had made SLVT, four
  were LVT again after the tree's repair and recovery and the global
  route's repair, and those repairs, barred from SLVT, could not win the
  slack back. Letting the global route's repair take
  SLVT fixed the slack but took the share to 35%, and 29% after running
  the recovery again. Instead, after the global route's repair, each LVT
  cell on the worst path of an endpoint that is short by less than 50 ps
  now goes to its SLVT twin (``route_slvt.tcl``): 25 cells in two rounds.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - hold (ps)
     - SLVT share
     - DRC
     - area (um2)
   * - I (as before)
     - +4.7
     - +5.7
     - 24.2%
     - 0
     - 14,170
   * - I placement, clock buffers padded by 20 sites
     - +4.3
     - +4.3 (a DDC port)
     - 24.2%
     - 0
     - 14,168
   * - rebuilt, no SLVT after placement
     - -1.6
     - +6.2
     - 22.4%
     - 0
     - 14,057
   * - rebuilt, SLVT free in the global route's repair
     - +10.3
     - 
     - 34.8%
     - 0
     - 14,057
   * - rebuilt, SLVT on the short paths after global routing (last)
     - +1.7
     - +5.8
     - 22.5%
     - 0
     - 14,092

Sign-off's slack and electrical groups pass on the last run (``signoff
run ... --only slack,electrical``, 3 minutes), shift-mode hold from the
scan inputs included, which the first sign-off run of the partition had
failed by 42 ps. The last run's clock skew is 35.0 ps at the slow corner
and 21.0 ps at the fast one, in every mode (limit 60), with the 243 port registers within
+11.0 and +7.4 ps of their mean (limit 25). Its latency record behind the
clock pin is 220.8 to 255.8 ps (slow) and 128.5 to 149.5 ps (fast).

Open points
-----------

- Sign-off was not run on these databases by us. IR drop in the
  partition is unchecked.
- The hold buffers on the shift paths cost about 4% of the cell area.
  Ordering each chain along the leaves of the built tree would save most
  of them, but the chains are stitched before the tree exists.
- The SLVT share depends on the netlist and came out between 19.8% and
  25.8% over the last runs; the last was 24.2%.
- The partition's timing views are written with ``scan_en`` free, so they
  carry setup arcs on ``scan_in`` at the functional period.
