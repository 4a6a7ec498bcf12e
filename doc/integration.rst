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

Every figure below names the run that made it. The top's whole sign-off
run is the one on commit 85fd7a3 (``runs/gemshorn_src_signoff.rst``), the
partition's the one on 4f7b10c (``runs/src_carrier_signoff.rst``), and the
project's own checks ran on the same layouts (``runs/own_checks.rst``).
Both whole runs gave SIGNOFF PASS.

Outline and pins
----------------

The block is a rectangle of 974.65 x 127.71 um (124,472 um2). Signals are
routed on M1 to M7, and M8 and M9 carry only the supply meshes. The LEF
blocks every layer from M1 to M9 over the whole outline, so chip wiring
goes around the block. The partitions sit in a row from west to east (P0,
P1, centre, P2, P3), and the centre holds the SRAM banks and the top's
logic. Pins on the north and south edges are on M5, those on the west edge
on M4, and the east edge has none.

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
     - 239.2 to 294.1, above P1
   * - north
     - ``clk``, ``rst_n``
     - 485.4 and 488.8, the middle of the edge
   * - north
     - ``ddc2_data``, ``ddc2_valid``
     - 680.7 to 736.9, above P2
   * - north
     - ``ddc3_data``, ``ddc3_valid``
     - 880.0 to 937.4, above P3
   * - south
     - ``pilot1_*``, ``pilot0_*``
     - 400.8 to 420.6
   * - south
     - ``fft_data``, ``fft_valid``
     - 435.4 to 536.9
   * - south
     - ``pilot3_*``, ``pilot2_*``
     - 550.9 to 571.1
   * - west
     - ``scan_in``, ``mbist_start``, ``mbist_fail``, ``mbist_done``
     - 2.1 to 19.6
   * - west
     - ``scan_out``, ``scan_en``, ``test_mode``, ``apb_clk``
     - 39.5 to 75.2
   * - west
     - ``apb_paddr``, ``apb_psel``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``, ``apb_rst_n``
     - 113.6 to 125.7
   * - west
     - ``apb_pwdata``, ``apb_prdata``, ``apb_penable``
     - spread over 2.6 to 120.4

The positions are read from the block's LEF (``make views-gemshorn_src``
on 85fd7a3's layout). The pilot and FFT ports lie in the middle third of
the south edge, as the specification asks.

Supply and bumps
----------------

The block is fed from above through a bump lattice of 16 um pads at a 50 um
pitch, 20 columns by 3 rows, at x = 12.33 + 50 i and y = 13.86, 63.86 and
113.86 um from the block's south-west corner. The bump in column i and row
j is VDD when i + j is even and VSS otherwise, which gives 30 bumps a rail.
Each pad lands on two M9 straps of its own rail. The derivation is in the
plan, section Floorplan.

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
     - 390.7 mW
     - 558 mA
     - 18.6 mA
     - 116 mA (81.12 mW)
     - 1.50% and 1.39% (limit 1.9%)
     - top's whole sign-off run (85fd7a3)
   * - virus x 1.2
     - 468.8 mW
     - 670 mA
     - 22.3 mA
     - 139 mA
     - 
     - the specification's design point
   * - sustained workload
     - 311.6 mW
     - 445 mA
     - 14.8 mA
     - 88 mA (61.51 mW)
     - 1.15% and 1.06%
     - ``--only power,ir`` runs (5cc077c, ``runs/ir_drop.rst``)

The worst drop at the top is at a partition copy's supply pins
(``u_carrier2`` on VDD, ``u_carrier0`` on VSS), and a copy adds 0.22% inside
itself. The top's own cells drop at most 1.07%. The drop is static, and
the SRAMs' share of the power is an estimate (see below). The drop maps and
node tables of both workloads are among the hand-off views.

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
``clk`` pins, with 1.7 ps to spare at SS, so ``clk`` has almost no margin
above 1474.56 MHz.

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
     - 452.1 ps
     - 16.7 ps
     - 52.5 ps through the partitions (limit 120)
   * - ``clk``
     - TT
     - 339.1 ps
     - 11.1 ps
     - 
   * - ``clk``
     - FF
     - 275.3 ps
     - 11.4 ps
     - 38.2 ps through the partitions
   * - ``apb_clk``
     - SS
     - 523.9 ps
     - 9.6 ps
     - 9.7 ps
   * - ``apb_clk``
     - FF
     - 331.3 ps
     - 10.1 ps
     - 11.2 ps

Insertion delay and the port window come from the top's whole sign-off
run, the skew from the project's clock check on the same layout, which
also counts each copy's registers behind its pin.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB bridge. Both are
active low, asserted asynchronously at the pins and released through a
two-flop synchronizer in their own domain. Every flop behind the
synchronizers has a synchronous reset, because the kit's scan flops have no
reset pin, so both clocks must run while the resets are asserted. The
minimum lengths, what each reset clears and what the ports do meanwhile
are given in the interface document, section Resets (40 ns for each reset,
with both clocks running, in the version handed over).

A power-up sequence that the benches use:

1. Start ``clk`` and ``apb_clk``, with ``test_mode`` and ``scan_en`` at 0.
2. Assert ``rst_n`` and ``apb_rst_n`` together and hold both for at least
   their minimum length.
3. Release both. The partitions' registers leave reset 5 ``clk`` cycles
   after ``rst_n`` rises at the port.
4. Start the first APB access three or more ``apb_clk`` edges after the
   later release. Accesses during a core reset end with ``apb_pslverr``.

The bridge also takes an access that starts within two ``apb_clk`` edges of
the release of ``apb_rst_n``, but no bench run covers that case (a
surviving mutant of the top's whole sign-off run), so step 4 keeps clear of
it. In ``test_mode`` both synchronizers are bypassed, and the tester drives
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
     - +23.9 ps
     - +24.5 ps
   * - ``pilotN_slope``, ``pilotN_valid``
     - input delay 300 ps
     - +27.5 ps
     - +23.8 ps
   * - ``fft_data``, ``fft_valid``
     - output delay 270 ps
     - +228.6 ps
     - +43.2 ps
   * - ``mbist_done``, ``mbist_fail``
     - output delay 270 ps
     - +88.3 ps
     - +144.5 ps
   * - APB inputs
     - input delay 5 ns on ``apb_clk``
     - +3.69 ns
     - 
   * - APB outputs
     - output delay 5 ns on ``apb_clk``
     - +3.32 ns
     - +59.5 ps
   * - ``rst_n``, ``mbist_start``
     - one ``clk`` period to the first synchronizer stage, no hold check
     - +594 ps, +224 ps
     - 
   * - ``apb_rst_n``
     - one ``apb_clk`` period, no hold check
     - +9.88 ns
     - 
   * - ``scan_in``, ``scan_out``
     - at most 10 ns, and at least 80 ps from ``scan_in``
     - +8.73 ns, +8.33 ns
     - +45.0 ps

In shift every port has 5 ns in and out against its clock. The slacks are
the worst of each group in the top's whole sign-off run, read from its
timing tables. The specification gives no budget for the BIST status, so
it takes the FFT bus's. In capture mode ``rst_n`` keeps +195.9 ps at SS.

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
     - 2,201 or 2,202
     - 32
   * - 36
     - ``apb_clk``
     - the APB bridge
     - 77
     - 36

An inverting chain shifts its pattern out complemented. The longest chain
sets a load at 2,202 shift cycles (22.0 us at 100 MHz). The chains are
stitched in the layout, so ``scan_out`` is tied low in the RTL and only the
netlist shifts. The check that found these figures ran on 2c6bb01's layout,
the one signed off on 85fd7a3.

Memory BIST
-----------

A BIST run starts on a write of 1 to ``CONTROL.bist_start`` or on a rising
edge of ``mbist_start``, which is synchronized by two flops on ``clk`` and
must therefore stay high for at least two ``clk`` periods. A level held
high through reset is not taken as a start. The run tests all 16 macros in
parallel with March C- at the core clock. ``mbist_done`` rises at the end,
with ``mbist_fail`` valid beside it, and both read back in the ``BIST``
register. A run clears every carrier enable, leaves the carriers disabled
and overwrites the history memories, so the carriers must be started again
afterwards. The length of a run in ``clk`` cycles is given in the interface
document, section BIST.

SRAMs
-----

The 16 SRAMs are the kit's placeholder macros, ``fakeram7_64x256`` in the
partitions and ``fakeram_256x64`` at the top. Their GDS cells are empty, so
the handed-over GDS holds only their outlines and pins, and the chip must
put the real memories in their place. Both Liberty views carry a
placeholder power of about 4.1 mW at 1474.56 MHz, and sign-off added the
rest of the specification's 9 mW and 5 mW at full access. On the virus the
project's SRAM power check read 9.04 and 9.03 mW for the history macros
(partition's whole run) and 5.02 mW for each alignment macro (top's whole
run). Power and drop therefore rest on estimates. Each macro has one
typical timing view (218 ps clock to output, 50 ps setup and hold), used at
every corner with a 10% derate in the constraints. Real memories must be
timed again on every path to and from them.

What is not signed off
----------------------

- The SRAMs, whose power, timing and layout are placeholders as above.
- Dynamic drop and electromigration. Only the static drop was analysed.
- DRC on the whole die. Sign-off's deck ran on a sample of windows (255
  of 1,274 at the top, 44 of 220 at the partition), with markers in rules
  that stock blocks also break left unjudged.
- LVS by device extraction. The kit has no LVS deck, so sign-off traced
  the metal and vias to the cells' pins, and took the SRAMs and, at the
  top, the partitions as their pins.
- Antennas, for which the kit has no rules.
- Timing across the hierarchy in one session. Sign-off timed the top on
  the partition's Liberty views. The project's flat timing of the routed
  netlists passed every mode with setup +7.7 ps at SS and hold +0.4 ps at
  FF (own flat timing check), thinner than the top's +7.6 ps by the views.
- Glitch power, which the zero-delay activity leaves out.
- A whole ``make signoff`` from a clean checkout. The signed-off runs were
  made on the working build of each commit.
- The hand-off Liberty against the layout, which sign-off does not judge.
- A bench run that starts an APB access within two ``apb_clk`` edges of the
  release of ``apb_rst_n`` (see Resets).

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
differ from sign-off's. On the top the two choices arrive 0.2 ps apart on
``clk`` and 2.7 ps apart on ``apb_clk`` at SS (a timing session of the
routed top with the hand-off SDC, 85fd7a3's layout).

The drop comes from sign-off's own power and drop checks on each workload,
run in ``build/signoff/WORKLOAD/LEVEL`` (``make ir-map-LEVEL`` runs both).
The top's virus run gives each copy the power of the partition's virus
run. Each node table lists every partition copy's supply node and the 25
worst other nodes of each rail, with instance, layer, position, voltage
and drop.
