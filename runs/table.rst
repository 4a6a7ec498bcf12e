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
   * - synthesis, commit 71c787d, high effort, provable rewrites (synthesis.rst)
     - src_carrier
     - synthesis
     - -136 (ideal clocks), -19 (estimate)
     - -79,336
     - not timed
     - 
     - 
     - 12,099
   * - synthesis, commit 71c787d, high effort, provable rewrites (synthesis.rst)
     - gemshorn_src
     - synthesis
     - -73 (ideal clocks), +1 (estimate)
     - -29,813
     - not timed
     - 
     - 
     - 65,147 (partitions and SRAMs counted)
   * - partition layout, SLVT free in repairs, run A (src_carrier_layout.rst)
     - src_carrier
     - detailed route
     - +15.5
     - 0
     - +5.2
     - 0
     - 0
     - 33.5% SLVT
   * - partition layout, SLVT barred, run C (src_carrier_layout.rst)
     - src_carrier
     - detailed route
     - -66.9
     - -45,437
     - +1.9
     - 0
     - 0
     - 3.3% SLVT
   * - partition layout, SLVT after placement only, run F (src_carrier_layout.rst)
     - src_carrier
     - detailed route
     - +8.9
     - 0
     - +5.4
     - 0
     - 0
     - 13,796 (70%), 19.8% SLVT
   * - top placement without link placement (gemshorn_src_placement.rst)
     - gemshorn_src
     - placement and setup repair
     - -208
     - -4,957
     - +0.8
     - 
     - 
     - 
   * - top placement with link placement (gemshorn_src_placement.rst)
     - gemshorn_src
     - placement and setup repair
     - -205 (scan ports), -114 (other)
     - -3,986
     - +0.2
     - 
     - 
     - 92,662 (78%, partitions and SRAMs counted)
   * - partition layout with LVT recovery after the tree, run I (src_carrier_layout.rst)
     - src_carrier
     - detailed route
     - +4.7
     - 0
     - +5.7
     - 0
     - 0
     - 14,170 (70%), 24.2% SLVT
   * - top placement on run I's views, scan ports bounded by the shift period (gemshorn_src_placement.rst)
     - gemshorn_src
     - placement and setup repair
     - +52.2
     - 0
     - +0.4
     - 
     - 
     - 94,835 (78%, partitions and SRAMs counted)
   * - sign-off of the routed partition, logic, timing, layout and decks (src_carrier_signoff.rst)
     - src_carrier
     - sign-off
     - +8.7
     - 0
     - -41.6 (shift, scan_in to the chains' first flops)
     - 
     - 0 judged
     - 11,000 cells in a 20,295 um2 core
   * - partition rebuilt with the scan inputs' hold floor and spread clock buffers, no SLVT after placement (src_carrier_layout.rst)
     - src_carrier
     - detailed route
     - -1.6
     - -2.9
     - +6.2
     - 0
     - 0
     - 14,057 (69%), 22.4% SLVT
   * - the same, SLVT on the short paths after global routing (src_carrier_layout.rst)
     - src_carrier
     - detailed route
     - +1.7
     - 0
     - +5.8
     - 0
     - 0
     - 14,092 (69%), 22.5% SLVT
   * - top with clock trunk, placement record's floorplan (gemshorn_src_layout.rst)
     - gemshorn_src
     - detailed route, stopped
     - not timed
     - 
     - 
     - 20,903
     - 6,424 after 6 passes
     - 
   * - top, channels blocked in global placement, chains after the link moves, DDC ports over their pins (gemshorn_src_layout.rst)
     - gemshorn_src
     - GDS
     - -15.0
     - -148.7
     - +7.2
     - 16,424
     - 0
     - 96,442 (79%, partitions and SRAMs counted), 0.2% SLVT
   * - the same with port registers balanced to 15 ps (gemshorn_src_layout.rst)
     - gemshorn_src
     - GDS
     - +7.0
     - 0
     - 
     - 17,137
     - 0
     - 
   * - P0's output links south, FFT and pilot ports under the centre (gemshorn_src_layout.rst)
     - gemshorn_src
     - global route, stopped
     - 
     - 
     - 
     - 52,975
     - 
     - 
   * - top with the port buffers kept, last (gemshorn_src_layout.rst)
     - gemshorn_src
     - GDS
     - +1.1
     - 0
     - +7.0
     - 15,305
     - 0
     - 96,566 (79%, partitions and SRAMs counted), 0.2% SLVT
   * - top, synchronizer pairs kept in the chains, routed repair, last (gemshorn_src_layout.rst)
     - gemshorn_src
     - GDS
     - +0.3
     - 0
     - +8.4
     - 14,585
     - 0
     - 96,803 (79%, partitions and SRAMs counted), 0.2% SLVT
   * - top, reset bypass from kit cells, APB reset bounded by its own period (gemshorn_src_signoff.rst)
     - gemshorn_src
     - GDS, sign-off's routed checks
     - +14.5 (flow), +19.3 (sign-off)
     - 0
     - +7.8 (flow), +7.6 (sign-off)
     - 12,157
     - 0
     - 96,812 (79%, partitions and SRAMs counted), 0.1% SLVT
   * - whole sign-off run of the routed partition, then again with --record: SIGNOFF PASS (src_carrier_signoff.rst)
     - src_carrier
     - sign-off
     - +7.9
     - 0
     - +2.7
     - 
     - 0 (44 of 220 windows)
     - 10,922 um2 of cells in a 20,295 um2 core
   * - top, chains in bands of ten rows (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS
     - +16.6
     - 0
     - +7.4
     - 1
     - 0
     - 95,923 (79%, partitions and SRAMs counted)
   * - top, the same with port registers biased 8 ps and hold first repaired at the global route, dropped (gemshorn_src_hold.rst)
     - gemshorn_src
     - GDS
     - +0.5
     - 0
     - +9.5
     - 1
     - 0
     - 96,130 (79%), 9,649 hold buffers
   * - top, bands and port registers biased 8 ps (gemshorn_src_hold.rst)
     - gemshorn_src
     - GDS
     - +0.5
     - 0
     - +8.0
     - 1
     - 0
     - 96,043 (79%), 9,050 hold buffers
   * - top, chains by clock gate in bands, port registers biased 8 ps, last (gemshorn_src_channel.rst, gemshorn_src_hold.rst)
     - gemshorn_src
     - GDS, sign-off's routed checks
     - +6.2 (flow), +18.6 (sign-off)
     - 0
     - +6.5 (flow), +6.0 (sign-off)
     - 3
     - 0
     - 95,753 (78%), 5,277 hold buffers, 0.2% SLVT
   * - top, P0's and P3's inner link stages at the gap's mouth, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS
     - +41.1
     - 0
     - +7.6
     - 3 (560 after the repairs)
     - 0
     - 5,809 hold buffers
   * - top, the same set back 10 um over their own partition, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS
     - not kept
     - 
     - not kept
     - 7
     - 0
     - 
   * - top, those link stages over their own partition, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS
     - +1.0
     - 0
     - +8.9
     - 2
     - 0
     - 95,665 (78%), 4,937 hold buffers; flat hold -0.3 ps
   * - top, last with a BUFx12f on each alignment SRAM's clock pin, dropped (gemshorn_src_hold.rst)
     - gemshorn_src
     - GDS
     - +21.4
     - 0
     - +10.9
     - 5
     - 0
     - 5,166 hold buffers
   * - top, stack gap of 0.54 um blocked on M2 to M4, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS
     - +26.9
     - 0
     - +7.3
     - 4 (3 after the repairs)
     - 4
     - 95,811 (78%)
   * - top, P0's and P3's inner edges split between the mouths by count, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS
     - +46.5
     - 0
     - +7.4
     - 3 (1 after the repairs)
     - 0
     - 95,609 (78%)
   * - top, stack gap of 2.28 um, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS
     - +57.3
     - 0
     - +7.9
     - 1 (1 after the repairs)
     - 0
     - 95,664 (78%)
   * - top, the banks' pin edges on tile edges, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS
     - +56.8
     - 0
     - +7.5
     - 7 (2 after the repairs)
     - 0
     - 95,613 (78%)
   * - top, stacked SRAMs on whole routing tiles, P0's and P3's inner link registers in a row at the gaps' mouths, gap sliver blocked, last (gemshorn_src_channel.rst, gemshorn_src_hold.rst)
     - gemshorn_src
     - GDS, sign-off's routed checks
     - +51.2 (flow), +59.9 (sign-off)
     - 0
     - +7.7 (flow), +8.0 (sign-off)
     - 1 (1 after the repairs)
     - 0
     - 95,606 (78%), 4,936 hold buffers, 0.0% SLVT
   * - top, p1, region register file and APB bridge in the spine, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - +32.8 (flow)
     - 0
     - +8.5 (flow)
     - 50 (42 after the repairs)
     - not routed
     - 78.7% of the core
   * - top, p2, region register file and APB bridge west of the bank, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - -41.7 (flow)
     - -59.8
     - +7.9 (flow)
     - 238 (444 after the repairs)
     - not routed
     - 78.9% of the core
   * - top, p4, region carriers 2 and 3 of the register file in the spine, y = 50 to 80 um, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - +55.0 (flow)
     - 0
     - +7.1 (flow)
     - 4 (0 after the repairs)
     - not routed
     - 78.7% of the core
   * - top, p5, region of p4 at y = 35 to 95 um, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - +30.2 (flow)
     - 0
     - +7.8 (flow)
     - 5 (2 after the repairs)
     - not routed
     - 78.7% of the core
   * - top, p6, region of p4 at y = 90 to 120 um, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - +20.3 (flow)
     - 0
     - +7.5 (flow)
     - 6 (4 after the repairs)
     - not routed
     - 78.6% of the core
   * - top, p7, region of p4 at y = 45 to 85 um, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - +31.1 (flow)
     - 0
     - +7.7 (flow)
     - 3 (1 after the repairs)
     - not routed
     - 78.7% of the core
   * - top, p8, region of p4 at y = 55 to 75 um, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - -5.7 (flow)
     - -7.7
     - +7.5 (flow)
     - 2 (2 after the repairs)
     - not routed
     - 78.6% of the core
   * - top, p9, regions for carrier 2 at y = 30 to 60 um and carrier 3 at 68 to 98 um in the spine, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - -19.7 (flow)
     - -24.7
     - +7.7 (flow)
     - 6 (2 after the repairs)
     - not routed
     - 78.7% of the core
   * - top, p10, region for carriers 2 and 3 of the register file between the east bank and P2, y = 50 to 80 um, dropped (gemshorn_src_channel.rst)
     - gemshorn_src
     - global route
     - +38.8 (flow)
     - 0
     - +7.8 (flow)
     - 5 (1 after the repairs)
     - not routed
     - 78.6% of the core
   * - top, p11, the same region at y = 35 to 95 um, not kept for its clock slew, skew and flat hold (gemshorn_src_channel.rst)
     - gemshorn_src
     - GDS, sign-off's routed checks
     - +37.0 (flow), +42.4 (sign-off)
     - 0
     - +7.5 (sign-off), +2.0 (flat, fast)
     - 0 (0 after the repairs)
     - 0
     - 5,655 hold buffers, clock skew 76.7 ps, sign-off's clocks check fails
   * - make signoff in a clean checkout of dd515d1, whole sign-off run (release_checkout.rst)
     - src_carrier
     - GDS, SIGNOFF PASS
     - +7.9
     - 0
     - +2.7
     - 0
     - 0 (44 of 220 windows; seeds 2 and 3 also pass)
     - 20,981 die, 10,922 cells
   * - make signoff in a clean checkout of dd515d1, whole sign-off run (release_checkout.rst)
     - gemshorn_src
     - GDS, SIGNOFF PASS; own flat timing fails hold by 0.02 ps
     - +59.9
     - 0
     - +8.1 (sign-off), -0.02 (flat, fast)
     - 1 (1 after the repairs)
     - 0 (255 of 1274 windows; seed 2 also passes)
     - 124,472 die, 5,921 cells
   * - top, trunk aligned at FF, eight delay stages (gemshorn_src_hold.rst)
     - gemshorn_src
     - GDS, sign-off's routed checks and clocks
     - +68.2 (flow), +68.5 (sign-off)
     - 0
     - +4.1 (sign-off), +4.6 (flat, fast)
     - 1 (1 after the repairs)
     - 0 (router)
     - 4,970 hold buffers, clock skew 65.3 ps (SS)
   * - make signoff in a clean checkout of e9616f8, whole sign-off run (release_checkout.rst)
     - src_carrier
     - GDS, SIGNOFF PASS
     - +7.9
     - 0
     - +2.7
     - 0
     - 0 (44 of 220 windows)
     - 20,981 die, 10,922 cells
   * - make signoff in a clean checkout of e9616f8, whole sign-off run (release_checkout.rst)
     - gemshorn_src
     - GDS, SIGNOFF PASS; own checks pass
     - +68.5
     - 0
     - +4.1 (sign-off), +4.6 (flat, fast)
     - 1 (1 after the repairs)
     - 0 (255 of 1274 windows)
     - 124,472 die, 5,916 cells
   * - release run of 74cd8a5 (build inputs of e9616f8), signoff run --release (release_checkout.rst)
     - src_carrier
     - GDS, SIGNOFF PASS with the release bars
     - +7.9
     - 0
     - +2.7
     - 0
     - 0 (44 of 220 windows)
     - 20,981 die, 10,922 cells
   * - release run of 74cd8a5 (build inputs of e9616f8), signoff run --release (release_checkout.rst)
     - gemshorn_src
     - GDS, SIGNOFF PASS with the release bars
     - +68.5
     - 0
     - +4.1
     - 1 (1 after the repairs)
     - 0 (255 of 1274 windows)
     - 124,472 die, 5,916 cells
   * - make signoff in a clean checkout of ce734cc (the partition's hot-spot fixes merged), whole sign-off runs (gemshorn_src_hold.rst)
     - src_carrier
     - GDS, SIGNOFF PASS
     - +8.2
     - 0
     - +3.2
     - 0
     - 0 (44 of 220 windows)
     - 20,981 die, 10,928 cells
   * - same run, top (gemshorn_src_hold.rst)
     - gemshorn_src
     - GDS; clock check fails (83.2 ps slew on 13 DDC input registers), stopped before the end
     - +35.0 (routed checks)
     - 0
     - +6.0 (routed checks)
     - 1 (1 after the repairs)
     - not reached
     - 124,472 die
   * - top clock buffers on the M5 pairs, on ce734cc's partition, branch top_hotspot (ir_hotspots.rst, T3)
     - gemshorn_src
     - GDS, routed checks pass
     - +40.5
     - 0
     - +9.9
     - 1 (1 after the repairs)
     - not run
     - 124,472 die
   * - make signoff in a clean checkout of ecc5ae0, whole sign-off runs (release_checkout.rst)
     - src_carrier
     - GDS, SIGNOFF PASS; own checks pass
     - +8.2
     - 0
     - +3.2
     - 0
     - 0 (44 of 220 windows; seeds 2 and 3 pass)
     - 20,981 die, 10,928 cells
   * - make signoff in a clean checkout of ecc5ae0, whole sign-off runs (release_checkout.rst)
     - gemshorn_src
     - GDS, SIGNOFF PASS; own checks pass
     - +34.6
     - 0
     - +9.6 (sign-off), +5.4 (flat, fast)
     - 1 (1 after the repairs)
     - 0 (255 of 1274 windows; seeds 2 and 3 pass)
     - 124,472 die, 6,116 cells
   * - release run of f81afea (build inputs of ecc5ae0), signoff run --release (release_checkout.rst)
     - src_carrier
     - GDS, SIGNOFF PASS with the release bars
     - +8.2
     - 0
     - +3.2
     - 0
     - 0 (44 of 220 windows)
     - 20,981 die, 10,928 cells
   * - release run of f81afea (build inputs of ecc5ae0), signoff run --release (release_checkout.rst)
     - gemshorn_src
     - GDS, SIGNOFF PASS with the release bars
     - +34.6
     - 0
     - +9.6
     - 1 (1 after the repairs)
     - 0 (255 of 1274 windows)
     - 124,472 die, 6,116 cells
   * - make signoff in a clean checkout of ed9c7e5 (release 1.1), whole sign-off runs (release_checkout.rst)
     - src_carrier
     - GDS, SIGNOFF PASS; own checks pass
     - +8.2
     - 0
     - +3.2
     - 0
     - 0 (44 of 220 windows)
     - 20,981 die, 10,928 cells
   * - make signoff in a clean checkout of ed9c7e5 (release 1.1), whole sign-off runs (release_checkout.rst)
     - gemshorn_src
     - GDS, SIGNOFF PASS; own checks pass
     - +65.8
     - 0
     - +8.1 (sign-off), +4.9 (flat, fast)
     - 0 (1 after the repairs)
     - 0 (255 of 1274 windows)
     - 124,472 die, 5,654 cells
   * - flow run of the mended BIST controller (15782a6 RTL), working build, and a whole top sign-off run made before the bench's last change (bist_restart.rst)
     - gemshorn_src
     - GDS; sign-off's layout checks pass, its bench items and levels check not of record
     - +80.2
     - 0
     - +8.0 (sign-off), +6.2 (flat, fast, flow parasitics in the copies)
     - 2 (1 after the repairs)
     - 0 (255 of 1274 windows)
     - 124,472 die, 5,639 cells
   * - make signoff SIGNOFF_JOBS=14 in a clean checkout of 8b21fa1 (release 1.2), whole sign-off runs (release_checkout.rst)
     - src_carrier
     - GDS, SIGNOFF PASS; own checks pass
     - +8.2
     - 0
     - +3.2
     - 0
     - 0 (44 of 220 windows)
     - 20,981 die, 10,928 cells
   * - make signoff SIGNOFF_JOBS=14 in a clean checkout of 8b21fa1 (release 1.2), whole sign-off runs (release_checkout.rst)
     - gemshorn_src
     - GDS, SIGNOFF PASS; own checks pass
     - +80.2
     - 0
     - +8.0 (sign-off), +5.4 (flat, fast, inside a copy)
     - 2 (1 after the repairs)
     - 0 (255 of 1274 windows)
     - 124,472 die, 5,639 cells
   * - release run of 34a8b45 (build inputs of 8b21fa1), signoff run --release on the top (release_checkout.rst)
     - gemshorn_src
     - GDS, SIGNOFF PASS with the release bars
     - +80.2
     - 0
     - +8.0
     - 2 (1 after the repairs)
     - 0 (255 of 1274 windows)
     - 124,472 die, 5,639 cells
