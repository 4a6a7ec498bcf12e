Synthesis of both levels
========================

Both levels were synthesized at full size (``LANES`` = 2) at the slow
corner (SS, 0.63 V, 100 C) against the func-mode constraints, with LVT and
SLVT cells, by ``make synth-src_carrier`` and ``make synth-gemshorn_src``.
The top reads the partition's slow timing view, which the flow had written
from a routed partition of an earlier netlist.

Result at commit 71c787d
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``src_carrier``
     - ``gemshorn_src``
   * - standard cells
     - 61,496
     - 24,041
   * - flops
     - 10,972
     - 8,884
   * - macros
     - 2 ``fakeram7_64x256``
     - 8 ``fakeram_256x64``, 4 ``src_carrier``
   * - SLVT share
     - 11.3%
     - 0.0% (4 cells)
   * - cell area (um2)
     - 12,099, macros included
     - 65,147, partitions and macros included
   * - worst slack, ideal clocks, wires by fan-out (ps)
     - -136 (TNS -79,336)
     - -73 (TNS -29,813)
   * - worst slack by the layout estimate (ps)
     - -19
     - +1
   * - equivalence with the RTL
     - proved, 35 s
     - proved, 5 s

The partition is at 56% of the sign-off capacity of about 110,000
synthesized cells, so ``LANES`` stays at 2. The plan's estimate of 70,000
cells was high by about 12%. Its cells average 0.147 um2 (12,099 um2 less
3,035 um2 of macros, over 61,496 cells), so the core at 64% comes to
(9,064 + 3,112) / 0.64 = 19,000 um2 against the plan's 18,000.

The worst partition path at ideal clocks runs from the lane issue
register (``u_issue.lane0_i[91]``) into branch 3 of lane 0 and ends at
its sum register ``group_sum[2][24]``. At the top it runs from the read
side of the alignment buffer (``u_align1.u_layer0.read_back``) to the
output register ``u_align1.u_out_data.q[26]``. The layout estimate, which
counts the repair that placement does on such paths, puts both within 20
ps of the clock.

Equivalence: provable rewrites only
-----------------------------------

The first partition netlist (commit 5f3cacc, medium effort, all rewrites)
could not be proved equal to the RTL. After 50 minutes on four threads,
748 compare points were still undecided, all in the branch filters' sum
registers (``group_sum``, about 3,800 gates over 32 inputs each) and the
Horner steps' partial products (``partial``). The cause is the arithmetic
rewriting, which the checker cannot follow without hints. Restricting
synthesis to rewrites that it can prove closed the gap:

.. list-table::
   :header-rows: 1

   * - partition netlist
     - cells
     - SLVT
     - estimate slack (ps)
     - equivalence
   * - medium effort, all rewrites
     - 60,001
     - 14.5%
     - -3
     - undecided after 3,000 s
   * - medium effort, provable rewrites
     - 60,857
     - 20.7%
     - -51
     - proved in 32 s
   * - high effort, provable rewrites
     - 60,842
     - 15.7%
     - -18
     - proved in 32 s

High effort with provable rewrites was kept. It costs about 15 ps of
estimated slack against the unprovable netlist, which the layout's repair
has to find.

SLVT share: the price of leakage
--------------------------------

The first run, at the default price that synthesis puts on leakage, came
out at 38% SLVT, over the specification's limit of 25%. Leakage was
priced up, and the technology and cell LEF were read so that wires come
from the kit rather than from fan-out. A price of 0.3 gave 15.7% on the
RTL of that time, but 26.4% once the phase unit changed (commit c5cb98d),
so the price went to 0.5.

.. list-table::
   :header-rows: 1

   * - leakage price
     - RTL
     - cells
     - SLVT
     - estimate slack (ps)
   * - 0.04 (default), medium effort
     - before 5f3cacc
     - 57,303
     - 37.8%
     - -8
   * - 0.15, medium effort
     - before 5f3cacc
     - 58,541
     - 25.0%
     - -4
   * - 0.4, medium effort
     - before 5f3cacc
     - 59,969
     - 13.2%
     - -5
   * - 0.3, medium effort, LEF
     - before 5f3cacc
     - 59,345
     - 15.7%
     - -3
   * - 0.3, high effort, provable, LEF
     - c5cb98d
     - 61,062
     - 26.4%
     - -19
   * - 0.5, high effort, provable, LEF
     - c5cb98d
     - 61,496
     - 11.3%
     - -19

Not checked
-----------

Nothing here has been placed by these settings, so the slack figures are
estimates. The flow's earlier routed partition came from a netlist of the
old settings. The synthesis reports one warning on the partition RTL, a
read of ``window`` in ``src_window.sv`` that can pass the end of its 512
bits, where the simulator gives x and the netlist any value. The top's
reference holds one x (a constant in ``gemshorn_src``), so equivalence
checking there takes the RTL's x as don't care.
