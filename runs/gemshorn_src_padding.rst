gemshorn_src: hold padding and setup margin for release 1.1
===========================================================

Release 1.0 (layout of ecc5ae0) signed off with 6,508 hold buffers among
the top's 41,482 placed cells and +34.6 ps of setup, against +68.5 ps on
the top before it was rebuilt on the partition's hot-spot fixes. This
record counts the padding, reads the paths behind it and gives each
change with its figures. The RTL and the partition are unchanged (the
partition's routed DEF keeps MD5 685600325736b4598e2f192b745d636a).

Baseline
--------

``make hold-buffers-gemshorn_src`` (``scripts/hold_buffers.py``) counts the
instances named ``hold*`` in the final DEF, dates each by the first stage
DEF that holds it, and follows it through buffers and inverters to the
pins that it feeds and back to the pin that drives it. On release 1.0 (the
clean build of ecc5ae0, read in place):

.. list-table:: Hold buffers of release 1.0 by interface and step
   :header-rows: 1

   * - interface
     - all
     - placement
     - clock tree
     - global route
     - routed
   * - scan inputs (chain steps)
     - 641
     - 46
     - 211
     - 204
     - 180
   * - alignment macros and the registers around them
     - 2,720
     - 410
     - 1,528
     - 691
     - 91
   * - DDC inputs
     - 1,250
     - 2
     - 1,122
     - 52
     - 74
   * - copies' outputs into the top's link stages
     - 694
     - 0
     - 462
     - 218
     - 14
   * - pilot inputs
     - 579
     - 54
     - 454
     - 34
     - 37
   * - the top's link stages into the copies' pins
     - 55
     - 0
     - 1
     - 6
     - 48
   * - other
     - 569
     - 0
     - 118
     - 443
     - 8
   * - all
     - 6,508
     - 512
     - 3,896
     - 1,648
     - 452

The cells were 3,929 ``BUFx2``, 2,572 ``BUFx4`` and seven larger buffers.
The earlier census (8327b94, ``gemshorn_src_hold.rst``) counted 4,936. The
rise came with the rebuild on the new partition: the routed repair kept
its round this time (452 buffers, after one SRAM input read -0.439 ps on
extracted wires and the repair padded every end under 6 ps), lane 1's
output link into ``u_align1`` took 569 (8 to 11 a bit, on paths that keep
72 to 78 ps of hold once routed), and the SRAM inputs took more as their
clocks came later. Some of the difference may be the counting rules, which
the earlier census did not write down.

The top's own power under the virus is sign-off's top figure less the
four copies' own: 387.28 mW - 4 x 81.17 mW = 62.60 mW, of which 22.45 mW
in the top's cells and 40.16 mW in the eight SRAMs (placeholder Liberty
power plus the limits' 0.9 mW each), from the top's whole run in the
clean ``make signoff`` of ecc5ae0. The top's standard cells cover
6,115.8 um2 (41,482 cells, from the final DEF and the cells' LEF sizes;
6,259.5 um2 with the tap cells).

.. list-table:: Worst static drop under the virus, release 1.0
   :header-rows: 1

   * - level
     - rail
     - drop
     - x, y (um)
     - node
   * - partition
     - VDD
     - 1.448 mV (0.207%)
     - 37.8, 106.1
     - ``input730`` beside ``macro_clock8973``
   * - partition
     - VSS
     - 1.431 mV (0.204%)
     - 37.8, 106.4
     - beside ``macro_clock8973``
   * - top
     - VDD
     - 9.415 mV (1.345%)
     - 672.9, 63.7
     - ``u_carrier2`` supply pin
   * - top
     - VSS
     - 8.969 mV (1.281%)
     - 102.2, 63.5
     - ``u_carrier0`` ground pin
   * - top's own cells
     - VDD
     - 6.392 mV
     - 572.0, 28.9
     - ``clkbuf_5_2_0_clk``
   * - top's own cells
     - VSS
     - 7.031 mV
     - 402.7, 23.8
     - ``clkbuf_leaf_9_clk``

Paths read
----------

The release 1.0 paths below were timed in the router on the flow's
parasitics of the routed top (scripts kept outside the project).

The worst setup path, ``u_align2.popping`` to ``addr_in[2]`` of
``u_align2.u_layer0``, had eight hold buffers between the address mux and
the SRAM pin, 170 ps at SS, and +29.3 ps of slack. Its hold side is the
BIST address: ``u_bist.mem_addr[6]`` clocked at 246.5 ps (FF, early),
the SRAM at 307.3 ps (late) less 38.8 ps of common path, so the SRAM came
22 ps after the register, and four buffers (45 ps) left 26.9 ps against
the 6 ps margin. Every SRAM had its own clock buffer of the nearest
register's leaf size (a ``BUFx3`` driving the 25 fF clock pin took 33 ps),
fed beside that leaf, so all eight came 9 to 29 ps after their launching
registers.

A DDC input (``ddc1_data[44]`` to ``ddc_data_in[108]``) counts from the
reference register's early arrival, 251.8 ps at FF, to the port
register's late arrival, 286.3 ps. Of the 34.5 ps, about 27 ps are the 5%
derates on two clock paths that share only the root, and 7.6 ps the
register standing after the mean. With 8 ps of uncertainty and 6 ps of
hold, the input buffer and wire (18 ps) leave about 30 ps to pad. Four
buffers gave 51 ps and left 20.8 ps of slack. The pilot inputs are alike
(five buffers and 21.0 ps on ``pilot2_slope[2]``).

At global route the repair found 63 ends missing hold by up to 16.8 ps and
put in 1,823 buffers, most of them to lift ends that met hold to its own
aim of about 7 ps on estimated wires (the rebuilt top of the first change
below, where the log shows it).

The setup that moved from +68.5 to +34.6 ps is the SRAM address above,
padded for the SRAMs' later clock, and paths such as
``u_align2.u_valid_delay.write_index[8]`` to ``echo``, whose two registers
stand 14 um apart on branches that part at the tree's fourth level, so
that the 5% derates on 270 ps of unshared clock cost about 27 ps. The
flow's repairs aimed at 0 ps of setup, and the SLVT recovery handed back
to LVT every cell with over 20 ps, so the margin at sign-off was what the
last placement happened to leave.

Changes
-------

Each change was judged on a rebuild of the top from the stage that it
touched, in the working build. Flow figures are the flow's own extraction
at the end of routing. Sign-off figures come from ``signoff run
--only slack,clocks,electrical`` in a folder of its own.

1. Alignment SRAMs ahead of their registers (``MACRO_CLOCK_LEAD`` = 35 ps
   at FF, ``MACRO_CLOCK_CELL`` = ``BUFx12f``, ``cts_finish.tcl``). The
   SRAM's own clock buffer becomes a ``BUFx12f`` and moves up the tree a
   level at a time until the SRAM is clocked 35 ps before the mean of the
   registers in its input cone. All eight went two levels up and came 37
   to 43 ps ahead at FF. The derivation is in the plan's clock-tree
   section.
2. Hold cells and setup margin. Hold repair may use ``HB1xp67`` to
   ``HB4xp67`` (``HOLD_BUFFER_CELLS``), which the platform bars with the
   other small cells; an ``HB4xp67`` gives 28.5 ps at FF against 11.0 ps of
   a ``BUFx2``, for 1.4 times the area. The repairs aim at 60 ps of setup
   (``SETUP_SLACK_MARGIN``, set with the floorplan settings since the
   floorplan's sizing reads it too), and SLVT cells go back to LVT only
   above 80 ps (``VT_RECOVERY_SLACK``, was 20).
3. Hold padded once on extracted wires. Before routing, the repairs pad
   only ends that the estimates miss by more than 2 ps
   (``HOLD_SLACK_MARGIN`` = -2, was 6), and the routed repair pads to 6 ps
   on extracted wires. A first try at +2 ps still took 1,708 buffers at
   global route, whose repair lifts ends beyond its margin.
4. Hold take-back (``hold_takeback.tcl``, a stage between routing and
   finishing). In rounds, each on a new extraction with the open
   extractor and the platform's rules, as sign-off extracts, every
   ``hold*`` buffer whose worst hold path through it keeps 6 ps plus a
   1.5 ps guard at both corners without it is removed, the most
   over-padded first. A buffer whose figure moved since the round's
   extraction waits for the next round, the merged nets are routed again,
   and a buffer is put back where a load of the merged net falls under the
   guard. The router's own extraction read hold up to 9 ps better at FF and
   15 ps better at SS than sign-off on paths between tree branches, and a
   take-back judged on it failed sign-off's hold at every corner (-7.4 ps
   at SS), so it is not used for this.
5. Input-port paths keep 5 ps more in the take-back
   (``HOLD_TAKEBACK_PORT_EXTRA``). Flat timing counts the port budgets from
   the mean over the whole hierarchy, which lies about 5 ps before the
   top's own registers at FF on this layout (the trunk leaves the copies'
   registers 5.6 ps ahead), and without it a DDC input kept 4.0 ps in flat
   timing.

.. list-table:: Figures by change (flow unless stated)
   :header-rows: 1

   * - figure
     - release 1.0
     - 1
     - 1, 2
     - 1 to 3
     - 1 to 4
     - 1 to 5
   * - hold buffers
     - 6,508
     - 5,156
     - 3,492
     - 2,285
     - 1,188
     - 1,252
   * - placement, tree, global route, routed, take-back (see below)
     - 512, 3,896, 1,648, 452, -
     - 512, 2,448, 1,792, 404, -
     - 632, 811, 1,808, 241, -
     - 632, 682, 386, 585, -
     - 70, 959, 55, 103, 1
     - 99, 978, 65, 110, 0
   * - flow setup at SS
     - +29.3 ps
     - +28.7 ps
     - +49.6 ps
     - +59.1 ps
     - +61.5 ps
     - +61.6 ps
   * - sign-off setup (SS) / hold (FF), every mode
     - +34.6 / +9.6 ps
     - 
     - 
     - +65.5 / +8.1 ps
     - +65.8 / +6.7 ps
     - see below
   * - flat hold at FF (top on the flow's parasitics)
     - +6.2 ps
     - 
     - 
     - +6.2 ps
     - +4.0 ps (``ddc_data_in[95]``)
     - +5.4 ps (inside a copy)
   * - own clock check, skew SS / port window
     - 70.4 / 21.5 ps
     - 
     - 
     - 94.8 / 19.3 ps
     - 94.8 / 19.3 ps
     - 

For changes 1 to 3 the step counts are the growth in hold buffers from one
stage DEF to the next. For 4 and 5 they are the census, which dates each
buffer of the final DEF by the stage that put it in, so a buffer that the
take-back removed counts nowhere.
After change 1 the SRAM inputs carried 0 to 3 hold buffers a pin group,
against 26 to 250 before, and their worst hold slack was 23 ps. After all
five, 57 buffers remain on the alignment interface.

Tried and dropped
-----------------

- The hold cells freed for every step (``DONT_USE_CELLS``). Placement then
  buffered the ports with ``HB1xp67``, the scan stitcher, which follows
  ``BUF*`` cells back from the ``scan_in`` ports, stopped (FLW-0926), and
  the tree builder would have been free to use them too. They are freed
  for hold repair only.
- The take-back judged on the router's own extraction, as above.
- Removing buffers one at a time in one pass with the timer updated: the
  timer's estimate of a merged net was 4.5 ps optimistic at an SRAM write
  input once routed. Rounds took its place.
- The router's hold repair inside the take-back without
  ``-hold_missed_only`` (``tools/tools.mk``) put in 2,539 buffers for four
  ends under the margin.

What remains
------------

The layout of ed9c7e5 keeps 1,252 hold buffers, 1,135 of them delay cells
(``HB1xp67`` to ``HB4xp67``). By interface and step:

.. list-table:: Hold buffers after the five changes
   :header-rows: 1

   * - interface
     - all
     - placement
     - clock tree
     - global route
     - routed
   * - scan inputs (chain steps)
     - 184
     - 14
     - 83
     - 15
     - 72
   * - alignment macros and the registers around them
     - 57
     - 0
     - 21
     - 18
     - 18
   * - DDC inputs
     - 521
     - 1
     - 507
     - 10
     - 3
   * - copies' outputs into the top's link stages
     - 160
     - 0
     - 157
     - 3
     - 0
   * - pilot inputs
     - 305
     - 84
     - 196
     - 14
     - 11
   * - the top's link stages into the copies' pins
     - 2
     - 0
     - 0
     - 2
     - 0
   * - other
     - 23
     - 0
     - 14
     - 3
     - 6
   * - all
     - 1,252
     - 99
     - 978
     - 65
     - 110

Each group's cause, from the paths read on this layout:

- DDC inputs (256 of the 260 bits, two cells a bit, mostly an ``HB3xp67``
  or ``HB4xp67``). The budget's minimum input delay is 0 ps at the mean
  clock arrival, so the data may change as the mean register is clocked.
  The reference register and the port register share only the tree's
  root, and the 5% derates on the two clock paths cost about 27 ps at FF.
  With 8 ps of uncertainty, 6 ps of hold and 6 ps of margin, less about
  20 ps of input buffer and wire, each bit needs 25 to 30 ps, and 5 ps more
  for flat timing (change 5). This padding is what the budget asks for.
- Pilot inputs (97 bits, three cells a bit). The same budget, and 84 of the
  cells come from the repair after placement, which times against ideal
  clocks and pads every pilot bit before the tree is built. The take-back
  kept them where they are still needed as part of a bit's padding.
- Copies' outputs into the top's link stages (146 bits, about one cell a
  bit). The copy's egress register is timed through the partition's view,
  whose clock-to-output arc (about 171 ps at FF) carries the copy's own
  tree, so its derate applies to the whole internal clock path while the
  top's link register is derated on its own path. The two share only the
  trunk's root, which costs about 29 ps at FF.
- Scan inputs (163 chain steps, mostly one ``HB1xp67``). Neighbouring flops
  of a chain hang on different gated branches, whose leaves differ by up
  to about 40 ps, and the paths from the top's ``scan_in`` ports into the
  copies' chains take up to six cells each against the copies' own tree.
- Alignment (57 steps of one cell), other (23) and the links into the
  copies (2): single steps between registers on different branches.

The flow's own final report, which reads one extraction of the router's,
shows hold at -1.2 ps at SS on ``g_lane[2].u_output_link1.q[42]`` on the
take-back's first layout. Sign-off reads that path at +7.8 ps, and the
take-back's timing, on the open extractor as at sign-off, at +7.5 ps or
more. Nothing in the project reads the final report's hold figure.

Release 1.1
-----------

A clean ``make signoff`` of ed9c7e5 gave SIGNOFF PASS at both levels and
passed every own check (``release_checkout.rst``, record 4cceaa4). Against
the targets of this work:

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
     - met
   * - hold buffers at most half of release 1.0's
     - 6,508
     - 1,252 (19%)
     - yes
   * - sign-off setup at least +60 ps (SS, every mode)
     - +34.6 ps
     - +65.8 ps
     - yes
   * - sign-off hold at least 6 ps (FF and SS, every mode)
     - +9.6 ps
     - +8.1 ps (FF), +21.1 ps (SS)
     - yes
   * - flat timing no worse than release 1.0
     - +5.6 / +5.4 ps
     - +5.6 / +4.9 ps
     - no, hold 0.5 ps short
   * - skew and port window inside their limits (own check)
     - 70.4 / 21.5 ps
     - 94.8 / 19.3 ps (120 / 25)
     - yes
   * - the top's own power under the virus lower
     - 62.60 mW
     - 60.42 mW
     - yes
   * - the top's cell area lower
     - 6,115.8 um2
     - 5,653.6 um2
     - yes
   * - global-route overflow
     - 1 track
     - 1 track, moved
     - listed in ``signoff/pending``

The flat hold miss is on the pilot input ``g_lane[0].pilot_slope_in[19]``,
which the top alone reads at +9.2 ps at sign-off. Flat timing counts the
pilot budget from the mean arrival over the whole hierarchy, which lies
about 4.3 ps before the top's own mean at FF, because the clock trunk's
five delay stages leave the copies' registers 5.6 ps ahead of the top's
(``doc/plan.rst``, clock trees). The routed repair pads to 6 ps on the top
alone, and the take-back's 5 ps for port paths only holds back removals,
so a bit that the take-back left as it was keeps what the routed repair
gave it. With the take-back's allowance raised to 9 ps (a rebuild of the
take-back stage in the working build, 1,304 hold buffers, flat timing on
sign-off's parasitics of that layout) the bit still read +4.9 ps, which
confirms that the take-back did not cause it.

A second trial (branch ``flat_hold``, 3405ebd, not kept) had the take-back
time the DDC and pilot inputs earlier in its own session, as flat timing's
mean, and pad the bits that then missed the margin. For this bit the top
alone counts from a reference 6.7 ps later than flat timing's. At 5 ps the
take-back read the bit at +6.6 ps and padded nothing. At 7 ps it padded 8
pilot bits (hold +4.6 to +7.9 ps at FF in its timing), but the cells it
chose cost those bits 10.8 ps of setup at SS, and the flow's setup fell
from +61.6 to +50.8 ps, under the 60 ps target. The pilot inputs sit
between the two targets: their hold at FF and their setup at SS are both
near the bar, and a hold cell's smallest step costs about twice its FF
delay at SS. What would take the cause away is a clock trunk that lands
the top's registers within about 1 ps of the copies' at FF, so that both
means agree (a finer last delay stage), and that was not built.
