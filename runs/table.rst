Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - synthesis, commit 5f3cacc (synthesis.rst)
     - src_carrier
     - synthesis
     - -122 (ideal clocks), -3 (estimate)
     - -39,259
     - not timed
     - 
     - 
     - 11,798
