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
     - this record: nets (M2, M4, M6)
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

   this record (706b4f7)
   Total          5439405        802503           14.75%             2 /  0 /  3
   [INFO GRT-9011] Tightest area (204.1, 118.6) (206.3, 120.8) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 504580 um

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off top (85fd7a3)
     - this record (706b4f7)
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

Not done
--------

Three single-track overflows remain at the end of global routing, two in
the south channel at P1's south-west corner (x = 204 um, y = 8.6 to 9.1
um) and one in the 0.54 um gap between the stacked alignment SRAMs at x =
460 um. The repairs of that stage add buffers there and leave 5 tracks.
Two changes to the link stages were tried and dropped:

- The test for a partition across the gap looks one gap past the pin,
  which falls 50 nm short of P1 since the gap is 5.01 um, so the stage-A
  registers of P0's and P3's inner edges are placed two gaps out, over the
  neighbour, and legalized into the channel beside the gap's mouth. Testing
  where the register would go, so that they stand at the mouth as the
  comment says, left 3 tracks at the end of the passes, but the repairs
  then buffered the crowd at the mouth up to 560 tracks (the flow's setup
  rose to +41.1 ps). Set back 10 um over their own partition, they left 7
  tracks (18 after the repairs).
- Spreading those registers back over their own partition by their pin's
  distance from the channel gave 2 tracks (4 after the repairs), but flat
  timing's hold on the FFT outputs fell to -0.3 ps and the DDC inputs' setup
  to +1.0 ps.

Both were reverted, and the test stays as it was.
