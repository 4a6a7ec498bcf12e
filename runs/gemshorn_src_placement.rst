gemshorn_src: first floorplan and placement
===========================================

The top was taken through floorplan and placement with ``make
place-gemshorn_src``, on the abstract, the timing views and the GDS of the
routed partition from the last run of the partition's layout record. The
top's netlist had 24,050 cells and 8,884 flops besides the 8 alignment
SRAMs and the 4 partition copies. A run takes about 40 seconds. The figures
are those of the last run unless a table says otherwise.

.. image:: gemshorn_src_placed.png

The picture shows placement density on a 4 um grid. The partitions and
SRAM banks are red; the top's own cells fill the centre spine, the bank
channels and the two channels.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - figure
   * - height
     - partition (107.91 um) plus two 10 um channels, in whole rows, less
       two tracks of play for the partitions' track alignment
     - 127.71 um
   * - centre, by the aspect ratio
     - 7.5 x 127.71 - 4 x 194.43 - 6 x 5
     - 150.1 um
   * - centre, by area
     - top cells and SRAMs at 64% over the core height
     - 126.4 um
   * - centre, by the SRAM banks
     - two banks of 2 x 16.72 + 20 um, with 20 um for rows beside and
       between them
     - 166.9 um (binding)
   * - die
     - 4 x 194.43 + 166.9 + 6 x 5
     - 974.65 x 127.71 um (7.63 : 1)
   * - channels
     - partitions on the track grid of their pins
     - 9.89 um south, 9.91 um north, 4.96 to 5.03 um between blocks

The banks set the centre's width, so the outline is 7.63 : 1 rather than
7.5. The 20 um bank channel is what keeps rows there at all: rows are cut
2.16 um around every macro and pieces under 14 um are dropped, because they
would get no tap. The 5 um gaps between partitions and at the die's ends
hold no rows for the same reason, so nothing is placed in them.

Each bank has two columns of two SRAMs. The outer column is mirrored so
that both columns' pins face the channel between them. A carrier's two
streams share a row, and the carrier that arrives along the south channel
(P0 in the west bank, P3 in the east) takes the lower row.

Pins and grid
-------------

DDC ports sit on the north edge above their own partition, ``clk`` and
``rst_n`` at the north centre, the FFT bus and the pilots in the middle
third of the south edge, and APB and test on the west edge. The pin script
fails if any port is left without an edge.

M7 straps of 0.544 um at 5.4 um run over the whole die and land on the
partitions' M6 pins through V6 arrays with a 0.078 um cut pitch. Over the
48.6 um at each end M7 has twice the straps. M8 and M9 are meshes of
1.6 um straps, one VSS and one VDD in each 6.25 um, in phase with the bump
lattice, so that every pad lies over exactly two straps of its own rail.
V8 arrays have a 0.114 um cut pitch. The top's own rows have the
partition's M1, M2, M5 and M6 grid.

The die fits 20 x 3 whole pads at 50 um: columns at x = 12.33 + 50 i and
rows at y = 13.86, 63.86 and 113.86 um, VDD where i + j is even. That is 30
bumps and 60 feed points for each rail, written at every floorplan to
``build/gemshorn_src/flow/results/power_sources.toml`` as sign-off's power
sources. The lattice follows the outline: an earlier run's 963 um die
fitted 19 columns.

Link stages
-----------

Every partition port other than the clock and test is registered twice at
the top. Global placement put those registers beside the centre logic
they come from, and left the last stage up to 400 um from its partition
pin. After global placement the flow now moves each partition's last link
register beside its pin (into the north or south channel at the gap for
P0 and P3, whose inner edge faces a neighbour) and the stage before it
halfway to the centre, together with the buffers between them, and moves
the FFT and pilot port registers beside their ports. The DDC input
registers stay beside the partition pins that they feed, and buffers that
also serve other logic stay where they are. The run without link placement
had the partition views of an earlier partition run.

.. list-table:: After placement and setup repair, slow corner
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing ends, scan ports
     - failing ends, other
     - TNS of the others (ps)
   * - no link placement
     - -208
     - -4,957
     - 33
     - 24
     - -932
   * - link placement
     - -205
     - -3,986
     - 33
     - 8
     - -514
   * - link placement, new constraints and RTL (last)
     - +52.2
     - 0
     - 0
     - 0
     - 0

The 24 ends without link placement were mostly settings of P0 and P3
(``u_carrier0/cfg_jump[1]`` at -92 ps). The two runs with link placement
differ by the constraints and the netlist, not by the layout scripts: the
scan ports are now bounded by the shift period outside shift, and the top
was synthesized anew. Hold is met at +0.4 ps at the fast corner. Utilization is 78% of the core with the partitions and SRAMs
counted.

Failures seen on the way
------------------------

The second run with link placement still failed in three places. The
constraints have since bounded the scan ports by the shift period; the
other two met in the last run, on a new synthesis of the top, and their
margin there was not examined:

- Scan ports (33 ends, down to -205 ps), timed against the core clock from
  the west-edge pins up to 900 um into P3, although ``scan_en`` is 0
  outside shift.
- ``u_alignN.u_valid_delay.echo`` (4 ends, -19 to -114 ps), 14 levels of
  logic from ``read_index`` through the 768-entry read mux.
- ``mbist_done`` and ``mbist_fail`` (-64 and -109 ps), driven from the
  spine 480 um from their west-edge pins within the FFT bus's 270 ps
  budget.

Not checked
-----------

The top has no clock tree yet, so these are ideal-clock figures, and the
partitions' views carry their own clock latency. No global route, IR drop
or sign-off run was made on the top by us. The tap rule and the
constraints were checked by sign-off's early run on the placed DEF of the
second link-placement run: the tap check passed, and the constraint checks
could not run until the partition had a typical-corner view.
