gemshorn_src: hold padding at the top
=====================================

Hold is checked at FF with 8 ps of uncertainty and 5% derates on clock and
data, and the flow repairs it to a 6 ps margin at placement, after the
clock tree, after global routing and once more on the routed design. On the
signed-off top (85fd7a3) these repairs left 11,335 hold buffers among the
top's cells. The layout record's 10,853 were counted on the layout before
it. Each one costs setup at SS, where a ``BUFx2`` takes about 21 ps against
9.5 ps at FF, so the pilot inputs, with about twelve in series, bound the
top's setup in earlier runs.

Where the padding sat
---------------------

We counted the instances that the repairs name ``hold`` in ``6_final`` and
followed each through buffers to the register, port or macro pin that it
feeds and back to the one that drives it.

.. list-table:: Hold buffers by interface
   :header-rows: 1

   * - interface
     - signed-off top (85fd7a3)
     - bands and bias (706b4f7)
     - gaps and mouths (8327b94)
   * - scan inputs (chain steps)
     - 3,977
     - 419
     - 429
   * - alignment macros and the registers around them
     - 2,584
     - 1,784
     - 1,661
   * - DDC inputs to their port registers
     - 1,850
     - 1,119
     - 1,310
   * - copies' outputs into the top's link stages
     - 1,010
     - 572
     - 528
   * - pilot inputs to their port registers
     - 767
     - 485
     - 636
   * - the top's link stages into the copies' pins
     - 51
     - 175
     - 8
   * - other
     - 1,096
     - 723
     - 364
   * - all
     - 11,335
     - 5,277
     - 4,936

.. list-table:: Hold buffers by the step that inserted them
   :header-rows: 1

   * - step
     - signed-off top
     - bands and bias
     - gaps and mouths
   * - repair after placement
     - 310
     - 473
     - 459
   * - clock tree step
     - 5,112
     - 3,111
     - 3,376
   * - global route
     - 4,851
     - 1,693
     - 1,101
   * - repair on the routed design
     - 1,062
     - 0 (its rounds were taken back)
     - 0 (its rounds were taken back)

Causes
------

Chain order. Of the 3,907 buffers on scan inputs that come from a register,
3,692 sat on a chain step from a flop behind one clock gate to a flop behind
another, and none on a step between flops of the same clock net. A gated
branch adds the gate and one or two levels of buffers, so neighbouring flops
of two gates differ by up to about 40 ps. The stripe order of the chains
took no notice of the gates.

Padding sized on estimated wires. Each repair pads to its own estimate and
none takes padding back. The DDC bit below collected 13 buffers from the
clock tree step, the global route and the routed repair, and ended with
73 ps of hold slack against the 6 ps margin. Global routing read its
register's clock 61 ps after the reference register (derated), against 30
ps on the placed tree and 43 ps routed. That branch runs to the north
channel over P1, which global routing had overflowed
(``gemshorn_src_channel.rst``).

.. code-block:: text

   signed-off top, FF, ddc1_data[11] to ddc_data_in[75]
     250.8  250.8   clock network delay (propagated)
       3.2  254.0 v ddc1_data[11] (in)
      11.1  265.1 v hold15639/Y (BUFx3_ASAP7_75t_L)
      ...   (12 more buffers)
       9.2  381.5 v hold33421/Y (BUFx3_ASAP7_75t_L)
     293.8  293.8   clock network delay (propagated)
      73.3   slack (MET)

   bands and bias (706b4f7)
     236.3 ^ fft_data[180]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      12.1  253.0 v input147/Y (BUFx2_ASAP7_75t_L)
      13.4  266.4 v hold11691/Y (BUFx4_ASAP7_75t_L)
      ...   (4 more buffers)
       9.8  323.4 v hold21129/Y (BUFx2_ASAP7_75t_L)
     268.5 ^ ddc_data_in[75]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      41.4   slack (MET)

Port registers against the mean. DDC and pilot inputs have a minimum
input delay of 0 from the mean clock arrival, which the constraints take
from the register nearest the mean. That register shares only the root
with a port register, so the 5% derates on about 260 ps of clock cost about
26 ps at FF before any offset. A port register balanced to the late side of
the 25 ps window then needs its offset on top. The FFT outputs are the
mirror case: in flat timing, where the copies' registers set the mean, the
output registers came about 20 ps early and their hold fell to -3.3 ps
once the chains were changed.

The copies' internal clock arrival. The links into the top's stage-A
registers are launched by the copies' egress registers, which the copies'
timing view puts about 18 ps before the top's link registers behind their
clock gates. After routing these paths keep a median of 66 ps of hold
slack, so most of their padding came from the estimates as well. We left
them to the fixes above and did not change the partition.

Fixes
-----

- Stitching (``scan_stitch.tcl``, ``SCAN_BAND_ROWS``): the top's chains take
  the flops of one clock net in a row, gate by gate, in bands of ten rows.
- Channel: the same band order took the scan wires out of the north
  channel over P1, so global routing's estimates of the clock branch and
  the data wires there no longer carry detours round an overflow.
- Clock tree (``cts_finish.tcl``, ``PORT_SKEW_BIAS`` = 8): input port
  registers are balanced into the window from 20 ps before to 4 ps after
  the mean of all registers, output port registers into the window from 4
  ps before to 20 ps after it. The window against the port registers' own
  mean stays 20 ps either side. The partition sets no bias, and its layout
  is unchanged.

Two more changes were tried and dropped:

- Skipping hold repair at the clock tree step, so that hold is padded first
  on global routes: the global route's repair then put in 8,084 buffers and
  the total rose to 9,649.
- A ``BUFx12f`` for the alignment SRAMs' own clock buffers in place of their
  neighbouring leaf's cell. The paths into the SRAMs start from registers
  clocked about 15 ps before the macro, which also asks for 50 ps of hold.
  The buffers on the SRAM paths fell from 1,784 to 1,213 and the flow's
  setup rose to +21.4 ps, but the rest of the padding moved with the new
  placement, the total came to 5,166 and the global route's overflow to 5
  tracks (8 after the repairs).

The partition's hold margin was not changed. Flat timing's three worst
hold endpoints are FFT outputs of the top, before and after.

Results
-------

Setup and hold are the flow's extracted figures at the end of the run,
flat timing is the project's check on the flow's parasitics of both levels
(both layouts were run the same way), and the power is the top's own cells
at the slow corner by the flow's power report with its default activity.
Skew and the port-register window are the project's clock check.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off top (85fd7a3)
     - bands and bias (706b4f7)
     - gaps and mouths (8327b94)
   * - hold buffers
     - 11,335
     - 5,277
     - 4,936
   * - hold buffers ahead of a pilot register
     - about 12
     - 6
     - not counted
   * - setup, flow
     - +14.5 ps
     - +6.1 ps
     - +51.2 ps
   * - hold, flow
     - +7.8 ps
     - +6.5 ps
     - +7.7 ps
   * - setup, sign-off's slack check (SS)
     - +19.3 ps
     - +18.6 ps
     - +59.9 ps
   * - hold, sign-off's slack check (FF)
     - +7.6 ps
     - +6.0 ps
     - +8.0 ps
   * - flat timing, setup (SS)
     - +1.7 ps (inside each copy)
     - +1.7 ps (inside each copy)
     - +1.7 ps (inside each copy)
   * - flat timing, hold (FF)
     - +4.8 ps (``fft_data[154]``)
     - +2.8 ps (``fft_data[202]``)
     - +5.8 ps (inside each copy), ``fft_data[9]`` +7.0 ps
   * - power of the top's cells, SS, flow estimate
     - 74.8 mW
     - 70.3 mW
     - 67.9 mW
   * - skew through the hierarchy, SS
     - 52.5 ps
     - 52.3 ps
     - 44.8 ps
   * - port registers on ``clk`` from their mean, worst
     - 19.3 ps
     - 20.6 ps (SS)
     - 23.4 ps (SS)
   * - port registers from the mean of all registers, sign-off (limit 33.9)
     - 16.7 ps
     - 19.8 ps (``fft_data[28]``, SS)
     - 23.7 ps (``fft_data[214]``, SS)
   * - cells of the top, SLVT share of the design (own Vt check)
     - 53,429, 19.0%
     - 40,962, 19.7%
     - 39,401, 19.8%
   * - DDC port registers, hold slack at FF (median)
     - 51.9 ps
     - 35.2 ps
     - not measured
   * - pilot port registers, setup slack at SS (median)
     - 38.7 ps
     - 127.3 ps
     - not measured
   * - design area
     - 96,812 um2
     - 95,753 um2
     - 95,606 um2

In the bands and bias run the flow's setup fell because the top's worst
path was the alignment buffer's ``u_align0.held`` registers at +6.1 ps,
which the placement had moved. Sign-off read that path at +18.6 ps. The
pilot and DDC inputs, which bound setup before, kept 22.6 ps and 97.3 ps
at the worst.

The gaps and mouths run changed no hold setting. It moved the two rows of
alignment SRAMs 0.6 um further apart and moved the link registers of P0's and P3's inner
edges (``gemshorn_src_channel.rst``), and the padding followed the new
placement: 341 fewer buffers in all, 123 fewer on the alignment macros'
paths, but 191 more on the DDC inputs and 151 more on the pilot inputs.

Sign-off
--------

``signoff run signoff/gemshorn_src.toml --only
macros,grid,routing,constrained,sdc,slack,clocks,electrical,corners,parasitics
-j 4 --out build/signoff/phys_top`` on the layout of 706b4f7 (12 minutes):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 53 s
   PASS  macros       11 of 11 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  slack        54 of 54 items passed, 290 s
   PASS  electrical   19 of 19 items passed, 290 s
   PASS  corners      14 of 14 items passed, 290 s
   PASS  routing      6 of 6 items passed, 354 s
   PASS  clocks       24 of 24 items passed, 699 s
   PASS  constrained  26 of 26 items passed, 699 s
   PASS  sdc          30 of 30 items passed, 700 s

The worst setup is ``u_align0.held[1]`` to ``u_align0.held[8]`` at SS, and
the worst hold a chain step in ``g_lane[0].u_settings_link2`` at FF. The own
checks that read the routed top also pass: the clock check in every mode
and corner, flat timing, the scan shift through all 37 chains, the Vt share
and the floorplan and scan check (31 of 31).

The same command with ``--out build/signoff/phys_top2`` on the layout of
8327b94 (12 minutes):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 53 s
   PASS  macros       11 of 11 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  electrical   19 of 19 items passed, 254 s
   PASS  slack        54 of 54 items passed, 254 s
   PASS  corners      14 of 14 items passed, 254 s
   PASS  routing      6 of 6 items passed, 294 s
   PASS  clocks       24 of 24 items passed, 725 s
   PASS  constrained  26 of 26 items passed, 725 s
   PASS  sdc          30 of 30 items passed, 727 s
   figures: wire_length_um=4.2425e+05 period_ns=0.67817 setup_slack_ns=0.059936 hold_slack_ns=0.008031 timed_endpoints=59066

The worst setup is ``u_align0.u_layer0.forming`` into its SRAM at SS, and
the worst hold a chain step between the DDC input registers
(``ddc_data_in[35]`` to ``ddc_data_in[50]``) at FF. The own checks were
run again on this build (``build/checks``) and pass: the clock check in
every mode and corner (port registers at most 23.4 ps from their mean,
limit 25), flat timing in every mode and corner, the scan shift through
all 37 chains, the Vt share and the floorplan and scan check (31 of 31).
The partition's own checks were not run again, since its layout is
unchanged.

Flat hold at FF: the trunk aligned at the fast corner
-----------------------------------------------------

The clean ``make signoff`` of dd515d1 (``runs/release_checkout.rst``)
passed sign-off at both levels, but the project's flat timing missed hold
at FF by 0.02 ps on ``fft_data[9]``. We read the path in that run's flat
session (``build/checks/flat_timing``) and measured the clock arrivals
there with the same constraints:

.. code-block:: text

   top registers      8,815   mean 264.5 ps  (FF, midway early/late)
   copies' registers 43,904   mean 273.3 ps
   fft_data[9] register       early 243.88 ps (with the 0.95 derate)
   reference register (u_carrier3 ...word[164])  late 292.00 ps (1.05)
   slack  -0.02 ps

Sign-off's top run counts the port budgets from the top's own registers,
since it takes the copies as macros, but the whole hierarchy's mean
arrival is mostly the copies'. There the copies' registers came 8.8 ps
after the top's at FF. The trunk step had put in seven ``BUFx4f`` stages,
leaving the top's registers +5.0 ps (SS) and -4.9 ps (FF) from the
copies' by its estimate. One more stage would have given -4.4 ps at FF
against 4.9, which the old rule (shrink the worse corner's gap) refused.

We first tried a third window in the port-register balancing, around the
copies' mean, for the registers on ``clk``. It pushed the FFT output
registers later with delay cells, and those add about 1.8 times as much
at SS, so the own clock check failed its 25 ps window at SS (+26.6 ps on
``fft_data[236]``). That change was dropped.

The fix: ``CLOCK_TRUNK_ALIGN_CORNER = fast`` in the top's configuration.
The trunk step then puts stages in until the top's registers come no
earlier than the copies' at FF. Hold is decided at FF, and the input
ports, which a later top tree costs, carry hold buffers sized at the top.
At SS the top's registers come later than the copies', which costs setup
only on the paths into the copies.

.. list-table:: Before (clean make signoff of dd515d1) and after (this layout)
   :header-rows: 1

   * - figure
     - before
     - after
   * - trunk delay stages, gap SS / FF (estimate, FLW-0937)
     - 7, +5.0 / -4.9 ps
     - 8, +21.2 / +4.4 ps
   * - sign-off top setup / hold (every mode)
     - +59.9 / +8.1 ps
     - +68.5 / +4.1 ps (``ddc0_data[15]``, FF)
   * - flat setup SS / FF
     - +7.7 / +190.4 ps
     - +7.7 / +183.6 ps
   * - flat hold FF / SS
     - -0.02 (``fft_data[9]``) / +16.7 ps
     - +4.6 (``ddc_data_in[15]``) / +8.8 ps
   * - hold buffers in the routed top
     - 4,936
     - 4,970
   * - own clock check: skew SS / FF (limit 120)
     - 44.8 / 31.6 ps
     - 65.3 / 33.9 ps
   * - own clock check: port registers from their mean SS / FF (limit 25)
     - 23.4 / 14.7 ps
     - 20.8 / 12.7 ps
   * - global-route overflow, detailed-route violations
     - 1 track, 0
     - 1 track, 0

"After" figures come from runs on this commit's layout in the working
build: sign-off's ``--only macros,grid,routing,constrained,sdc,slack``
(``make routed-gemshorn_src``, all passed) and ``--only
clocks,electrical,exceptions`` (all passed), the own clock check, and the
own flat timing script run by hand in every mode and corner on those
runs' parasitics, with the partition's netlist and parasitics from the
clean make signoff of dd515d1 (the partition's routed DEF is identical,
same SHA-256). The skew through the hierarchy rose, since the copies'
registers now come earlier than the top's at SS; it stays within the
plan's 120 ps. The whole run of both levels is recorded in
``runs/release_checkout.rst``.

The top on the partition with the hot-spot fixes
------------------------------------------------

The partition's hot-spot fixes (merged in ce734cc, ``ir_hotspots.rst``)
moved its large clock buffers and with them its timing views, and the top
was rebuilt on them with its own inputs unchanged. Its placement and
tree came out different. The trunk step put in six stages (estimate +15.2
ps at SS and +1.0 ps at FF from the copies' registers), the top's worst
setup path is now the west half of the ``u_align2`` bank's SRAM address
behind hold padding for the macro's 50 ps (``popping`` to ``addr_in[2]``,
seven hold buffers), and sign-off's setup fell from +68.5 to +35.0 ps,
still met; the SRAMs' clock taps were not looked at further.

The whole run of ce734cc (``make signoff`` in a clean checkout) then
failed sign-off's clock check: 13 DDC input registers of P3 in the north
channel (``ddc_data_in[192]`` to ``[255]``) saw 83.2 ps of clock slew at TT
(limit 60 ps). The port-register balancing had moved them up the tree,
from their late leaf buffer onto its input net, and that net is driven
from the south edge (``clkbuf_9_7__f_clk`` at y 7.8 um), 112 um away
across P3. The routed checks that had been run on that layout (``make
routed-gemshorn_src`` and the own clock check) do not look at slew.
Commit ecc5ae0 sets ``PORT_SKEW_RAISE_REACH = 25`` at the top: a late
register moves up only where the upper net's driver stands within 25 um,
and otherwise to an earlier leaf within 25 um, as before. The
partition leaves the setting out, and its routed DEF came out identical
(same MD5). Since cd66525, CI's routed checks include sign-off's clock check.

.. list-table:: The top on the merged partition, before and after the reach
   :header-rows: 1

   * - figure
     - ce734cc
     - ecc5ae0
   * - port registers moved up the tree, to an earlier leaf (FLW-0944)
     - 13, 6
     - 0, 6
   * - sign-off clock check
     - fails, 83.2 ps slew at TT on 13 pins
     - 24 of 24 items pass
   * - sign-off top setup / hold (func)
     - +35.0 / +6.0 ps
     - +34.6 / +9.6 ps
   * - flat setup SS, hold FF / SS
     - +2.7, +6.2 / +4.8 ps
     - +2.7, +6.2 / +17.9 ps
   * - own clock check: skew SS / FF (limit 120)
     - 71.7 / 43.0 ps
     - 70.4 / 39.8 ps
   * - own clock check: port registers from their mean SS / FF (limit 25)
     - 22.3 / 23.3 ps
     - 21.5 / 19.4 ps

The ce734cc figures come from sign-off's ``--only
macros,grid,routing,constrained,sdc,slack`` and its whole run, those of
ecc5ae0 from ``--only clocks,slack`` on the rebuilt layout, and both sets
of flat and own clock figures from ``make flat-timing`` and ``make
clock-skew-gemshorn_src`` on the flow's parasitics. The figures of
record are those of the clean ``make signoff`` (``release_checkout.rst``).
Flat setup at SS is the partition's own worst path inside a copy
(``u_phase.diff_base[11]``), which reads +8.2 ps when the partition is
timed alone.

Not done
--------

- (Superseded by the section above.) Flat timing's hold on the FFT
  outputs was +2.8 ps in the bands and bias run, and +7.0 ps in the gaps
  and mouths run, where the trunk step put in seven ``BUFx4f`` stages and
  left the top's registers +5.0 ps (SS) and -4.9 ps (FF) from the copies'.
  The delay stages were left as they were then.
- The alignment macros' paths still hold 1,661 buffers, most of them for
  the macros' 50 ps of hold (above), and the links from the copies 528.
- The counts move by a few hundred buffers a group from one placement to
  the next, and each change was judged on one run.
- The port registers on ``clk`` now lie up to 23.4 ps from their mean at
  SS in the own clock check (limit 25, 20.6 ps before), and 23.7 ps from
  the mean of all registers in sign-off's (limit 33.9). The medians of the
  DDC hold slack and the pilot setup slack were not measured on this
  build.
- The skew figures of the signed-off top come from the own checks record
  (2c6bb01), not from a run of the check on this build.
