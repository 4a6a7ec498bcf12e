First synthesis of the partition
================================

The partition ``src_carrier`` was synthesized at full size (``LANES`` = 2)
at the slow corner (SS, 0.63 V, 100 C) against the func-mode constraints,
with LVT and SLVT cells. The run is ``make synth-src_carrier`` on commit
5f3cacc.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 60,001
   * - flops
     - 10,793
   * - macros
     - 2 ``fakeram7_64x256``
   * - SLVT share
     - 14.5% (8,677 cells)
   * - cell area
     - 11,798 um2, macros included
   * - worst setup slack, ideal clocks, wires by fan-out
     - -122 ps (TNS -39,259 ps)
   * - worst setup slack, synthesis's layout estimate
     - -3 ps

The partition is at 55% of the sign-off capacity of about 110,000
synthesized cells, so ``LANES`` stays at 2. The plan's first estimate of
70,000 cells was high by about 15%. At the plan's 0.12 um2 per cell the
core would be (60,001 x 0.12 + 3,112) / 0.64 = 16,100 um2. The cells
actually average 0.145 um2 (11,798 um2 less the two macros' 3,035 um2, over
60,001 cells), so the core comes to about 18,500 um2, close to the plan's
18,000.

The worst path at ideal clocks runs from the lane issue register
(``u_issue.lane1_q[73]``) into branch 3 of lane 1, ending at its sum
register ``group_sum[2][25]``: 763 ps of arrival against 641 ps required,
through 19 cells, 3 of them full adders. The layout estimate, which counts
the repair that placement does on such paths, misses by 3 ps. Both
figures are before placement and rest on estimated wires.

SLVT share
----------

The first run, at the default price that synthesis puts on leakage, mixed
the two flavours freely and came out at 38% SLVT, over the specification's
limit of 25%. Leakage was priced up and the technology and cell LEF were
read, so that wires come from the kit rather than from fan-out. These runs
used the RTL of the time, slightly smaller than commit 5f3cacc.

.. list-table::
   :header-rows: 1

   * - leakage price
     - LEF
     - cells
     - SLVT
     - estimate slack
   * - 0.04 (default)
     - no
     - 57,303
     - 37.8%
     - -8 ps
   * - 0.15
     - no
     - 58,541
     - 25.0%
     - -4 ps
   * - 0.4
     - no
     - 59,969
     - 13.2%
     - -5 ps
   * - 0.3
     - yes
     - 59,345
     - 15.7%
     - -3 ps

A price of 0.3 with the LEF was kept: it leaves about ten points of SLVT
for the layout's repairs at no cost in slack by the estimate, for 3.6% more
cells than the default.

Not checked
-----------

Nothing here has been placed, so the slack figures are estimates. The
equivalence of this netlist with the RTL was not run on this commit. The
synthesis reports one warning on the RTL, a read of ``window`` in
``src_window.sv`` that can pass the end of its 512 bits, where the
simulator gives x and the netlist any value.
