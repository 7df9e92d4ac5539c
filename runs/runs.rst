Runs
====

Every full-size run of the flow, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with ideal
clocks and placement parasitics, since no run has reached the clock tree
yet. Overflow and DRC counts need global and detailed routing, which no run
has reached. Area is the placed standard-cell area without fill.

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

Records: :doc:`placement_trials` (runs 1 to 5), :doc:`run6` (run 6). The
layout picture of run 6 is ``run6_layout.png``.
