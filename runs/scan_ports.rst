Scan ports outside shift
========================

The first top placement (recorded with the top's placement runs) missed
setup on 33 scan ports, down to -205 ps. In func and capture the
constraints gave the scan ports a 100 ps budget against the core clock,
as for any clocked port. The paths from ``scan_in`` into the partitions
and from the partitions' ``scan_out`` to the top's pins then had the
rest of a 678 ps cycle for up to 900 um of wire, because every scan port
sits on the west edge. The flops time their scan inputs whatever
``scan_en`` holds, so these paths exist in every mode, although
``scan_en`` is 0 outside shift and the tester reads ``scan_out`` only
while it shifts.

The constraints now bound these paths by the shift period (10 ns) outside
shift, with no hold check, at both levels. In shift the scan ports keep
their 5 ns budgets against the clock. At the partition this also frees the
chains' end flops from being balanced with the port registers.

.. list-table::
   :header-rows: 1

   * - run
     - scan ports failing
     - WNS after placement and setup repair (ps)
     - TNS (ps)
   * - before, top placement of the flow's record
     - 33, down to -205 ps
     - -205
     - -3,986
   * - after, top placement on the partition's run I views, and a CI run
       on commit b1fb678
     - 0
     - +52
     - 0

The later runs differ in more than the constraints: the partition was
synthesized again with provable rewrites and laid out anew, and the RTL
had changed, so only the scan ports' share of the change is known to come
from this fix.
Both are ideal-clock figures, since the top had no clock tree yet.
``signoff run --early`` on the placed top finds each of the four new
exceptions matching paths in the func and capture modes.
