Gemshorn-SRC integration notes
==============================

Gemshorn-SRC is handed over as one hard block, ``gemshorn_src``, routed in
ASAP7 for a core clock of 1474.56 MHz. It holds four placed copies of the
carrier partition ``src_carrier`` (``u_carrier0`` to ``u_carrier3``, copies
2 and 3 mirrored), the alignment buffer with its eight SRAMs, the output
merge, the register file and the APB bridge. The chip connects the two
clocks and resets, the DDC and pilot inputs, the FFT bus, APB, the test
ports and the two supply rails. Behaviour at the ports and the registers is
specified in the Gemshorn-SRC interface document, and the sizes and their
derivation are in the Gemshorn-SRC plan.

Every figure below names the run that made it. The layout of record is
that of 8b21fa1 (release 1.2). Its partition is that of release 1.0,
whose routed DEF has kept the MD5 685600325736b4598e2f192b745d636a in
every build since. The top was rebuilt from the RTL of 8b21fa1, in which a
BIST unit's done counts only from the seventh cycle of a run. It keeps
what release 1.1 brought to the top. The alignment SRAMs are clocked ahead
of the registers that drive them, hold repair uses the kit's hold cells, a
hold take-back stage runs between routing and finishing, and the repairs
keep 60 ps of setup margin.

The figures come from the clean ``make signoff`` of 8b21fa1, run in a
fresh clone with an empty ``build/`` (run record Sign-off from a clean
checkout, section Release 1.2). That build holds the top's views, its
routed DEF (MD5 1d3b639e58d7c2f720db1925ecbca257) and the layout flow's
logs. The figures of record come from the sign-off command's whole runs of
the partition and of the top (``build/signoff/src_carrier`` and
``build/signoff/gemshorn_src``) and from the project's own checks that
followed them (``build/checks``). Both whole runs gave SIGNOFF PASS.

The sustained workload is not part of ``make signoff``, and it was not run
again on this layout. Its power and drop are those of release 1.0's
layout, from sign-off's power and drop checks run by ``make all`` in a
second build of ecc5ae0's inputs (``build/signoff/workload/src_carrier``
and ``build/signoff/workload/gemshorn_src``), whose routed DEFs had the
same MD5 as in that release's checkout. The runs were made from the
project's root by ``make ir-map-LEVEL``, for example ``signoff run
build/signoff/workload/gemshorn_src.toml --only power,ir -j 4 --out
build/signoff/workload/gemshorn_src``.

Outline and pins
----------------

The block is a rectangle of 974.65 x 127.71 um (124,472 um2). Signals are
routed on M1 to M7, and M8 and M9 carry only the supply meshes. The LEF
blocks every layer from M1 to M9 over the whole outline, so chip wiring
goes around the block. The partitions sit in a row from west to east (P0,
P1, centre, P2, P3), and the centre holds the SRAM banks and the top's
logic. Besides the copies and the eight SRAMs, the top has 36,085 placed
cells of its own, not counting taps, fillers and decaps (the top's whole
run), and 1,634 of them are hold buffers, 1,385 of these the kit's delay
cells ``HB1xp67`` to ``HB4xp67`` (counted on the routed DEF by ``make
hold-buffers-gemshorn_src``). Pins on the north and south edges are on M5,
those on the west edge on M4, and the east edge has none.

.. list-table:: Pins by edge, positions along the edge from the west or south corner
   :header-rows: 1

   * - edge
     - ports
     - position (um)
   * - north
     - ``ddc0_data``, ``ddc0_valid``
     - 37.3 to 94.6, above P0
   * - north
     - ``ddc1_data``, ``ddc1_valid``
     - 239.6 to 294.1, above P1
   * - north
     - ``rst_n``, ``clk``
     - 485.4 and 485.5, the middle of the edge
   * - north
     - ``ddc2_data``, ``ddc2_valid``
     - 680.7 to 737.8, above P2
   * - north
     - ``ddc3_data``, ``ddc3_valid``
     - 880.0 to 937.4, above P3
   * - south
     - ``pilot1_*``, ``pilot0_*``
     - 400.2 to 421.1
   * - south
     - ``fft_data``, ``fft_valid``
     - 446.6 to 533.3
   * - south
     - ``pilot3_*``, ``pilot2_*``
     - 552.0 to 571.3
   * - west
     - ``scan_in``, ``apb_penable``, ``mbist_start``, most of ``apb_pwdata``
       and ``apb_prdata``
     - 2.1 to 16.9
   * - west
     - ``apb_prdata[28]``, ``apb_prdata[29]``
     - 26.3 and 35.1
   * - west
     - ``scan_out``, ``mbist_done``, ``scan_en``, ``test_mode``
     - 44.7 to 78.6
   * - west
     - ``apb_clk``, ``mbist_fail``
     - 82.3 and 87.1
   * - west
     - ``apb_paddr[11:2]``, ``apb_pslverr``, ``apb_pready``, ``apb_pwrite``,
       ``apb_psel``, ``apb_rst_n``, the rest of ``apb_pwdata`` and
       ``apb_prdata``
     - 108.9 to 120.7
   * - west
     - ``apb_paddr[1]``, ``apb_paddr[0]``
     - 125.6 and 125.7

The positions are the centres of the pin shapes in the block's LEF
(``make views-gemshorn_src`` in the clean ``make signoff`` of 8b21fa1),
which gives every signal pin one shape. The APB data buses are split
between two groups on the west edge. Bits 0, 1, 4, 6, 11, 13, 16, 21, 23
and 24 of ``apb_pwdata`` and bits 0, 7, 9, 10, 11, 13, 15, 16, 20, 22, 23
and 27 of ``apb_prdata`` lie at 108.9 to 120.7 um, and the other bits,
bar ``apb_prdata[28]`` and ``apb_prdata[29]``, near the south-west
corner. The pilot and FFT ports lie in the middle third of the south
edge, as the specification asks.

Supply and bumps
----------------

The block is fed from above through a bump lattice of 16 um pads at a 50 um
pitch, 20 columns by 3 rows, at x = 12.33 + 50 i and y = 13.86, 63.86 and
113.86 um from the block's south-west corner. The bump in column i and row
j is VDD when i + j is even and VSS otherwise, which gives 30 bumps a rail.
Each pad lands on two M9 straps of its own rail. Over each partition copy
the rail with fewer bumps around it (VSS over P0 and P1, VDD over P2 and
P3) has its M8 straps 2 um wide and its M9 straps 2.6 um wide between the
bump rows. The derivation is in the plan, sections Floorplan and Power
grid and IR drop.

The supply is 0.7 V. The currents below are the sign-off power at the
typical corner divided by the supply, and each rail carries the same
current.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - current a rail
     - a bump, mean
     - a partition copy
     - worst static drop, VDD and VSS
     - run
   * - virus
     - 385.1 mW
     - 550 mA
     - 18.3 mA
     - 116 mA (81.17 mW)
     - 1.34% and 1.28% (limit 1.9%)
     - the whole runs, ``build/signoff/gemshorn_src`` and
       ``build/signoff/src_carrier``
   * - virus x 1.2
     - 462.1 mW
     - 660 mA
     - 22.0 mA
     - 139 mA
     - 1.61% and 1.54%, by scaling
     - the specification's design point
   * - sustained workload
     - 308.7 mW
     - 441 mA
     - 14.7 mA
     - 88 mA (61.54 mW)
     - 1.03% and 0.98%
     - ``make all`` on release 1.0's layout,
       ``build/signoff/workload/gemshorn_src`` and
       ``build/signoff/workload/src_carrier``

The worst drop at the top is at a partition copy's supply pins
(``u_carrier2`` on VDD, ``u_carrier0`` on VSS), and under the virus a copy
adds 0.21% on VDD and 0.20% on VSS inside itself (partition's whole run).
The top's own cells drop at most 0.90% on VDD and 0.88% on VSS under the
virus, at the clock trunk's split buffers in the north channel, between P2
and P3 on VDD and between P0 and P1 on VSS (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the top's whole run). The top's whole run counts
each copy with the power of the partition's whole run. The drop-map runs
that ``make ir-map-gemshorn_src`` makes
(``build/signoff/WORKLOAD/gemshorn_src``) give every copy the partition's power on the same workload (81.17 mW on
the virus, 61.54 mW on the sustained workload) through a configuration in
``build/`` written from the partition's run. It includes the top's sign-off
configuration for the virus, or ``signoff/gemshorn_src.workload.toml`` for
the workload, and sets ``macro_mw.src_carrier``. The drop maps and node
tables of both workloads are among the hand-off views. They were not made
again on this layout, and on release 1.0's layout the virus run gave the
same power and drop as the whole run. The drop is static, and the SRAMs'
share of the power is an estimate (see below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and capture
     - shift
     - uncertainty, setup and hold
   * - ``clk``
     - 678.168 ps (1474.56 MHz)
     - 10 ns
     - 20 ps and 8 ps
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 20 ps and 8 ps

Setup and hold were signed off at SS (0.63 V, 100 C), TT and FF, with 5%
of OCV on cells and wires. The uncertainties above are inside the
sign-off, so the chip's own jitter and skew to the block must fit in them.
The tightest clock check is the partitions' minimum period at their
``clk`` pins, with 3.5 ps to spare at SS (``u_carrier0``, the top's whole
run), so ``clk`` has almost no margin above 1474.56 MHz.

Both clocks are buffered inside the block. The insertion delay below is
the mean arrival at the port registers, from the clock pin, and is the
reference that the port budgets count from. The Liberty views carry it in
their arcs.

.. list-table:: Insertion delay and skew, all modes alike
   :header-rows: 1

   * - clock
     - corner
     - insertion delay at the port registers
     - port registers from their mean
     - skew, all registers
   * - ``clk``
     - SS
     - 471.7 ps
     - 19.5 ps
     - 117.8 ps through the partitions (limit 120)
   * - ``clk``
     - TT
     - 351.9 ps
     - 14.0 ps
     - 
   * - ``clk``
     - FF
     - 284.0 ps
     - 15.4 ps
     - 69.8 ps through the partitions
   * - ``apb_clk``
     - SS
     - 355.5 ps
     - 2.4 ps
     - 3.0 ps
   * - ``apb_clk``
     - TT
     - 274.1 ps
     - 3.6 ps
     - 
   * - ``apb_clk``
     - FF
     - 227.5 ps
     - 4.9 ps
     - 8.3 ps

Insertion delay and the port window come from sign-off's clocks check in
the top's whole run (``build/signoff/gemshorn_src``), which holds the
``clk`` port registers to 33.9 ps of their mean. The worst of them is a DDC
input register at SS and FF and a pilot input register at TT. The skew
comes from the project's clock check in the same ``make signoff`` (``make
clock-skew-gemshorn_src``), which also counts each copy's registers behind
its pin. The partition pins see ``clk`` at 207.5 to 212.4 ps (SS) and
133.8 to 137.9 ps (FF). The worst clock slew at a register is 28.6 ps at
TT (limit 60 ps), in the whole run.

The skew through the partitions at SS is close to its limit. Its ends are
the alignment SRAMs' clock pins, which the lead puts first, and the top's
latest registers. The clock tree step put three delay stages between the
``clk`` port and the top's own tree, and by its estimate before routing
the top's registers come 21.7 ps (SS) and 5.7 ps (FF) after the copies'
(``build/gemshorn_src/flow/logs/4_1_cts.log``). The stages match the two
levels at FF, where hold is decided, rather than at SS, as the plan's
clock-tree section explains.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB bridge. Both are
active low, and both edges of each pass a two-flop synchronizer in its own
domain. Every flop behind the synchronizers has a synchronous reset,
because the kit's scan flops have no reset pin, so both clocks must run
while the resets are asserted. The minimum lengths, what each reset clears
and what the ports do meanwhile are given in the interface document,
section Resets (40 ns for each reset, with both clocks running).

The outputs are undefined at power-up until their domain's reset has been
asserted, and a four-state simulation of the netlist shows x on them until
then, even where the RTL shows a value. The same section of the interface
document gives the edge from which each output holds its reset value and
is never x again: the fourth ``clk`` edge after ``rst_n`` falls for the FFT
bus and the BIST status, and the second ``apb_clk`` edge after
``apb_rst_n`` falls for the APB outputs. A chip simulation must therefore
assert both resets before it checks any output.

A power-up sequence that the benches use:

1. Start ``clk`` and ``apb_clk``, with ``test_mode`` and ``scan_en`` at 0.
2. Assert ``rst_n`` and ``apb_rst_n`` together and hold both for at least
   their minimum length.
3. Release both. The partitions' registers leave reset 5 ``clk`` cycles
   after ``rst_n`` rises at the port.
4. Start APB accesses after the later release. Accesses during a core
   reset end with ``apb_pslverr``.

An access set up in the first or second ``apb_clk`` edge after
``apb_rst_n`` rises follows the rule in the interface document, section
Resets; the top bench's reset run checks this case (``runs/mutants.rst``).
In ``test_mode`` both synchronizers are bypassed, and the tester drives
the resets directly.

Port budgets
------------

The budgets are the constraints that the block was signed off with, and
the hand-off SDC of each mode restates them. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF. Delays count from
the mean clock arrival at the port registers in the table above, so an
outside register whose clock arrives with the block's port registers sees
exactly the budget.

.. list-table:: Budgets and worst slack in func mode (capture alike)
   :header-rows: 1

   * - ports
     - budget
     - setup slack at SS
     - hold slack at FF
   * - ``ddcN_data``, ``ddcN_valid``
     - input delay 240 ps
     - +101.1 ps
     - +15.7 ps
   * - ``pilotN_slope``, ``pilotN_valid``
     - input delay 300 ps
     - +80.2 ps
     - +15.6 ps
   * - ``fft_data``, ``fft_valid``
     - output delay 270 ps
     - +236.5 ps
     - +41.1 ps
   * - ``mbist_done``, ``mbist_fail``
     - output delay 270 ps
     - +104.5 ps
     - +144.7 ps
   * - APB inputs
     - input delay 5 ns on ``apb_clk``
     - +3.92 ns
     - 
   * - APB outputs
     - output delay 5 ns on ``apb_clk``
     - +3.87 ns
     - +180.7 ps
   * - ``rst_n``, ``mbist_start``
     - one ``clk`` period to the first synchronizer stage, no hold check
     - +625 ps, +193 ps
     - 
   * - ``apb_rst_n``
     - one ``apb_clk`` period, no hold check
     - +9.47 ns
     - 
   * - ``scan_in``, ``scan_out``
     - at most 10 ns, and at least 80 ps from ``scan_in``
     - +8.76 ns, +8.46 ns
     - +13.9 ps

In shift every port has 5 ns in and out against its clock. The slacks are
the worst of each group over the endpoints in the timing tables of the
top's whole run, as ``python3 scripts/port_slacks.py
build/signoff/gemshorn_src --mode func --mode shift --mode capture`` reads
them (``timing/MODE/CORNER/sta.tsv``). In that run the whole design meets
setup by +80.2 ps at SS in func and capture, on a pilot input
(``pilot2_slope[8]`` to ``g_lane[2].pilot_slope_in[8]``), and hold by
+8.0 ps at FF in every mode, into a register of the output link from a
copy (``u_carrier3/out_data[1]`` to ``g_lane[3].u_output_link1.q[1]``).
The specification gives no budget for the BIST status, so it takes the FFT
bus's. In capture mode the resets bypass their synchronizers, and at SS
``rst_n`` keeps +281.7 ps to the registers that reset the copies and
``apb_rst_n`` +3.47 ns to the APB outputs.

Scan
----

Every flop is a scan flop, on 37 chains that each stay in one clock domain.
Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` at 1,
and capture runs at speed on ``clk`` with ``test_mode`` at 1 and
``scan_en`` at 0. Both controls are static in each mode. ``scan_en`` also
holds the clock gates open in shift.

.. list-table:: Chains, as the project's scan shift check found them on the routed top
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - through
     - length
     - inverting chains
   * - 8c to 8c+7 (c = 0 to 3)
     - ``clk``
     - partition copy c
     - 1,371 or 1,372
     - 8c and 8c+4
   * - 32 to 35
     - ``clk``
     - the top's core flops
     - 2,202 or 2,203
     - 33 and 35
   * - 36
     - ``apb_clk``
     - the APB bridge
     - 77
     - 36

An inverting chain shifts its pattern out complemented. The longest chain
sets a load at 2,203 shift cycles (22.0 us at 100 MHz). The chains are
stitched in the layout, so ``scan_out`` is tied low in the RTL and only the
netlist shifts. The project's scan shift check found these chains in the
routed netlist of the clean ``make signoff`` of 8b21fa1 (``make
scan-shift-gemshorn_src``). The layout flow stitches the top's core chains
through the flops of one clock gate after another, in bands of ten
placement rows.

Memory BIST
-----------

A BIST run starts on a write of 1 to ``CONTROL.bist_start`` or on a rising
edge of ``mbist_start``, which is synchronized by two flops on ``clk`` and
must therefore stay high for at least two ``clk`` periods. An edge counts
only from one ``clk`` edge after the core reset's release, as the interface
document gives it (section BIST at the top); a level held through reset
does not. The run tests all 16 macros in parallel with March C- at the
core clock. ``mbist_done`` rises at the end, with ``mbist_fail`` valid
beside it, and both read back in the ``BIST`` register. A run clears every carrier enable, leaves the carriers disabled
and overwrites the history memories, so the carriers must be started again
afterwards.

The alignment macros, with 256 words, set the length of a run.
``mbist_done`` rises 2,572 ``clk`` cycles (1.74 us) after a rising edge of
``mbist_start`` is first sampled high, and 2,570 cycles after the cycle in
which the register file takes the ``CONTROL`` write (interface document,
section BIST at the top). The partitions' own runs take 647 cycles from
their ``mbist_start`` pulse (section BIST) and finish well inside that.

SRAMs
-----

The 16 SRAMs are the kit's placeholder macros, ``fakeram7_64x256`` in the
partitions and ``fakeram_256x64`` at the top. Their GDS cells are empty, so
the handed-over GDS holds only their outlines and pins, and the chip must
put the real memories in their place. Both Liberty views carry a
placeholder power of about 4.1 mW at 1474.56 MHz, and sign-off added the
rest of the specification's 9 mW and 5 mW at full access. On the virus the
project's SRAM power check read 9.04 and 9.03 mW for the history macros
(partition's whole run) and 5.02 mW for each alignment macro (the top's
whole run). Power and drop therefore rest on estimates. Each macro has one
typical timing view (218 ps clock to output, 50 ps setup and hold), used at
every corner with a 10% derate in the constraints. Real memories must be
timed again on every path to and from them.

The alignment SRAMs are clocked ahead of the registers that drive them, so
that their 50 ps of hold is met by the clock rather than by buffers (the
plan's clock-tree section derives the lead). The clock tree step put each
macro's clock 39.3 to 48.7 ps ahead of the mean of its 102 launch
registers at FF (``build/gemshorn_src/flow/logs/4_1_cts.log``), which the
plan's factor of about 2.2 makes about 85 to 105 ps at SS. This rests on
the placeholder's figures. In the top's whole run the least hold slack at
a macro input is +14.6 ps at FF (a write enable of ``u_align2.u_layer0``),
so a real macro whose hold is up to about 64 ps still meets hold. The
inputs keep +120.5 ps of setup at SS after the 50 ps setup (an address of
``u_align2.u_layer1``) and the outputs +412.4 ps, so a real macro with a
setup time above about 170 ps at SS, or an access time above about 630 ps,
would eat that margin. A real macro with a short hold time would let the
lead shrink and give that setup back.

What is not signed off
----------------------

- The SRAMs, whose power, timing and layout are placeholders as above.
- Dynamic drop and electromigration. Only the static drop was analysed.
- DRC on the whole die. Sign-off's deck runs on a sample of windows (44
  of 220 at the partition and 255 of 1,274 at the top, in the whole runs),
  with markers in rules that stock blocks also break left unjudged.
- LVS by device extraction. The kit has no LVS deck, so sign-off traced
  the metal and vias to the cells' pins, and took the SRAMs and, at the
  top, the partitions as their pins.
- Antennas, for which the kit has no rules.
- Timing across the hierarchy in one session. Sign-off times the top on
  the partition's Liberty views. The project's flat timing of both routed
  netlists with the whole runs' parasitics (``build/checks/flat_timing``)
  passed every mode, with setup +5.6 ps at SS and hold +5.4 ps at FF, both
  inside a copy (``u_carrier1`` and ``u_carrier0``). By the views the top
  reads +80.2 ps and +8.0 ps.
- Glitch power, which the zero-delay activity leaves out.
- The hand-off Liberty against the layout, which sign-off does not judge.

Hand-off views
--------------

``make`` builds both levels to GDS and writes every view below. A rerun
with nothing changed does nothing. ``LEVEL`` is ``gemshorn_src`` or
``src_carrier``, ``CORNER`` is ``slow`` (SS, 0.63 V, 100 C), ``typ`` (TT,
0.7 V, 25 C) or ``fast`` (FF, 0.77 V, 0 C), and ``MODE`` is ``func``,
``shift`` or ``capture``. The chip team needs the top's views, and the
partition's are given for a flat look inside the copies.

.. list-table::
   :header-rows: 1

   * - view
     - path under ``build/``
     - make target
   * - GDS (the top's holds the partition's)
     - ``LEVEL/views/LEVEL.gds``
     - ``views-LEVEL``
   * - abstract LEF
     - ``LEVEL/views/LEVEL.lef``
     - ``views-LEVEL``
   * - Liberty timing model
     - ``LEVEL/views/LEVEL_CORNER.lib``
     - ``views-LEVEL``
   * - netlist, without physical cells
     - ``LEVEL/views/LEVEL.v``
     - ``views-LEVEL``
   * - parasitics
     - ``LEVEL/views/LEVEL_CORNER.spef``
     - ``views-LEVEL``
   * - constraints
     - ``LEVEL/views/LEVEL.MODE.sdc``
     - ``views-LEVEL``
   * - drop map, virus
     - ``LEVEL/views/LEVEL_ir_virus.png``
     - ``ir-map-virus-LEVEL``
   * - worst nodes, virus
     - ``LEVEL/views/LEVEL_ir_virus.csv``
     - ``ir-map-virus-LEVEL``
   * - drop map, sustained workload
     - ``LEVEL/views/LEVEL_ir_workload.png``
     - ``ir-map-workload-LEVEL``
   * - worst nodes, sustained workload
     - ``LEVEL/views/LEVEL_ir_workload.csv``
     - ``ir-map-workload-LEVEL``

The Liberty models carry the clock's insertion delay in their arcs and
were written without port drivers, one corner a session. The parasitics
are extracted in each corner's session with the flow's rules, and ASAP7
gives one set of rules for every corner, so the three files differ only in
rounding. The top's SPEF holds the top's nets, and each copy takes the
partition's SPEF under its instance name. The constraints are each mode's
as signed off, written out as plain SDC against the routed tree, with the
port drivers and loads. Each budget names one port register near the mean
arrival as its reference, and the one chosen in the hand-off session can
differ from sign-off's, which picks one a corner. The top's SDC names
``u_align3.u_valid_delay.g_group[21].entries[9]`` on ``clk`` and
``u_apb_bridge.hold_wdata[13]`` on ``apb_clk``. In the timing tables of the
top's whole run (``build/signoff/gemshorn_src``) these arrive 0.0, 0.1 and
0.5 ps after sign-off's own references on ``clk`` at SS, TT and FF, and
0.2, 0.9 and 1.7 ps after them on ``apb_clk``.

The drop comes from sign-off's own power and drop checks on each workload,
run in ``build/signoff/WORKLOAD/LEVEL`` (``make ir-map-LEVEL`` runs both).
The top's virus run gives each copy the power of the partition's virus
run. Each node table lists every partition copy's supply node and the 25
worst other nodes of each rail, with instance, layer, position, voltage
and drop.
