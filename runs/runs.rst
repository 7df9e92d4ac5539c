Runs
====

Every full-size run of the flow, newest last. Setup is at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner (FF). Up to detailed
placement the clocks are ideal and the parasitics are placement estimates,
after the clock tree the clocks are propagated, and after global routing
the parasitics come from the global route. Area is the standard-cell area
without fill.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
   * - 1
     - 32 entries, first full RTL
     - detailed placement
     - +5.7
     - 0
     - -14.8
     - not routed
     - not routed
     - 76,167
     - 10,823
     - 57.3%
   * - 2
     - 32 entries, core update
     - global placement, failed (GPL-0305)
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - 
     - 
   * - 3
     - as run 2
     - repair, failed (DPL-0017)
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - 
     - 
   * - 4
     - as run 2
     - detailed placement
     - -278.1
     - -246.0
     - -13.9
     - not routed
     - not routed
     - 65,645
     - 9,689
     - 57.6%
   * - 5
     - 40 entries, egress depth 10
     - detailed placement
     - -198.1
     - -73.4
     - -12.8
     - not routed
     - not routed
     - 71,046
     - 10,438
     - 57.0%
   * - 6
     - timing fixes, commit f867220
     - detailed placement
     - +12.9
     - 0
     - -12.0
     - not routed
     - not routed
     - 72,972
     - 10,624
     - 56.6%

   * - 7
     - commit 425ec4d (run 6 and one data check)
     - clock tree (trial, not routed)
     - -11.9 after repair (at the egress gate)
     - -1.1
     - -194.7 before repair (both corners)
     - not routed
     - not routed
     - 72,745 placed
     - 10,605 placed
     - 56.6% placed
   * - 8
     - commit fe5f6e9, flow 2c10a2b
     - detailed routing, failed (DRT-0255)
     - +11.7 at global route
     - 0
     - +5.9 at global route
     - 0
     - not reached
     - 78,813
     - 11,780
     - 61%

   * - 9
     - commit fe5f6e9, flow 64918ac
     - GDS and full sign-off (ECO stopped)
     - -17.3 signed off (+1.3 at global route)
     - -0.046
     - +2.2 signed off (slow corner +30.1)
     - 0
     - 0 from the router, 136 from the sign-off deck
     - 80,598 (without fill and decaps)
     - 11,692
     - 60.6%
   * - 10
     - commit 187f4ab, flow 95c774a
     - global route
     - +10.2 at global route
     - 0
     - +10.1 at global route (slow corner +10.0)
     - 0
     - not reached
     - 78,580
     - 
     - 60%

   * - 11
     - commit 187f4ab, flow 6a2c338
     - detailed routing, pass 3 (machine shut down)
     - +19.6 at global route
     - 0
     - +7.2 at global route (slow corner +13.0)
     - 0
     - 4,197 after pass 2
     - 79,566
     - 
     - 61%

   * - 12
     - commit 187f4ab, flow d6c9836, ECO d473e9a
     - GDS and full sign-off, SIGNOFF PASS
     - +24.6 signed off (-0.1 before the ECO)
     - 0
     - +1.8 signed off (slow corner +12.4)
     - 0
     - 0 from the router, none from the sign-off deck outside the stock rules
     - 80,997 (without fill and decaps)
     - 11,768
     - 60.9%

   * - placement of e4c8a4c
     - commit e4c8a4c, flow of run 12
     - detailed placement
     - +14.2
     - 0
     - -11.0 (slow corner +17.7)
     - not routed
     - not routed
     - 72,348
     - 10,576
     - 56.4%

   * - placement of ea7deec
     - commit ea7deec, flow of run 12
     - detailed placement
     - +16.8
     - 0
     - -11.8 (slow corner +17.6)
     - not routed
     - not routed
     - 72,050
     - 10,564
     - 56.4%

   * - placement of 9368768
     - commit 9368768, flow of run 12
     - detailed placement
     - +12.4
     - 0
     - -11.1 (slow corner +17.5)
     - not routed
     - not routed
     - 70,040
     - 10,470
     - 56.1%

   * - 13
     - final writes, commit c780731
     - global route
     - +19.7
     - 0
     - +10.1
     - none
     - not routed
     - 71,234 (placed)
     - 
     - 61%

   * - 14
     - as run 13, commit 3d49d71, padding in legalization
     - global route, stopped in hold repair
     - +20.8 (after setup repair)
     - 0
     - -65.3 (before hold repair)
     - 
     - not routed
     - 71,228 (placed)
     - 
     - 

   * - 15
     - as run 13, commit e577283, flow of run 14 without the padding
     - global route, in hold repair when it was stopped
     - +20.2 (after setup repair)
     - 0
     - -36.3 (before hold repair, 3,351 endpoints under 18 ps)
     - 
     - not routed
     - 
     - 
     - 

   * - 16
     - commit b8564f7, flow of commit e5299b2, release 1.0
     - sign-off: FAIL on clocks and rtl
     - +2.1
     - 0
     - +5.8
     - none
     - clean
     - 85,103
     - 12,700
     - 64.1%
   * - 17
     - commit 61c8f4e (synthesis with -keepdc, leaf split of any buffer, clock gate balance at 20 ps)
     - sign-off: FAIL on clocks
     - +4.3
     - 0
     - +6.9
     - none
     - clean
     - 87,583 (logic cells, SLVT share count: clock, repair and tie cells in, fill, decap and tap out)
     - 13,150
     - 65.6%
   * - 18
     - commit cfbab21 to detailed routing (tree legalised before it is measured, leaf split past dummy loads, late port registers moved), then commit 90b8b12 from the routed database (slew misses answered by threshold swaps in the ECO stage)
     - sign-off: PASS
     - +2.2
     - 0
     - +3.5
     - none
     - clean
     - 88,524 (logic cells, counted as for run 17)
     - 13,231
     - 65.9%
   * - 19
     - commit ecdc9a8 (port repairs: management reset ready, entry age saturated, table events counted), flow of run 18, one clean run
     - sign-off: FAIL (clock slew at TT, 64.8 ps on 4 pins of one leaf net)
     - +7.0
     - 0
     - +10.5
     - none
     - clean
     - 88,188 (logic cells, counted as for run 17)
     - 13,211
     - 65.8%
   * - 20
     - commit 8f730a6 (RTL of ecdc9a8; clock slew stage on the global route), stages to global route from run 19's build with matching stamps
     - sign-off: PASS
     - +5.6
     - 0
     - +10.2
     - none
     - clean
     - 88,190 (logic cells, counted as for run 17)
     - 13,212
     - 65.8%
   * - 21
     - commit 0227090 (register file's fields behind clock gates), flow of run 20, empty build folder; started again once at extraction
     - sign-off: PASS
     - +3.6
     - 0
     - +5.5
     - none
     - clean
     - 86,184 (logic cells, counted as for run 17)
     - 12,969
     - 65.0%

Records: :doc:`placement_trials` (runs 1 to 5), :doc:`run6`, :doc:`run7`,
:doc:`run8`, :doc:`run9`, :doc:`rtl_check`, :doc:`run10`, :doc:`run11`,
:doc:`run12`, :doc:`run13`, :doc:`run14`, :doc:`run16`, :doc:`run17`, :doc:`run18`, :doc:`run19`, :doc:`run20`, :doc:`run21`, :doc:`handoff_readback` (the hand-off views of runs 12, 16, 18, 20 and 21 read
back) and :doc:`fanout_placement` (the three placements after run 12).
The layout pictures are ``run6_layout.png``, ``run9_layout.png`` (global
route) and ``run9_final_layout.png`` (final database), all cell density
maps, and ``run12_final_layout.png``, run 12's final database with the
cells coloured by unit, and ``run16_final_layout.png``,
``run18_final_layout.png``, ``run19_final_layout.png``, ``run20_final_layout.png`` and ``run21_final_layout.png`` in the same style. ``run9_timing.txt`` and ``run12_timing.txt`` hold
the worst setup and hold paths.
