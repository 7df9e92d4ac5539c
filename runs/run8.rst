Run 8: first global route, detailed routing stopped at an SRAM clock pin
=====================================================================

Run 8 took the RTL of commit fe5f6e9 (third reset flop, egress gate on S4
valid) with the flow of commit 2c10a2b (chains by clock branch) through
the clock tree and global routing, and into detailed routing, which
stopped in its first pass.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - cells
     - note
   * - detailed placement
     - +14.3
     - -13.1 (ideal clocks)
     - 73,072
     - 56.6% utilization
   * - clock tree and repair
     - -0.6 (TNS -0.8 ps)
     - +11.2
     - not counted
     - 5,507 hold buffers for 3,304 endpoints
   * - global route and repair
     - +11.7
     - +5.9 (slow corner -3.0)
     - 78,813
     - no overflow on any layer, 364 more hold buffers

Global routing used 55% of M2 and M3, 40% of M4, 30% of M5 and under 14%
of M6 and M7, with no overflow on any layer::

    M2              388647        212339           54.64%             0 /  0 /  0
    M3              764275        423806           55.45%             0 /  0 /  0
    M4              709787        280449           39.51%             0 /  0 /  0
    Total          3808907       1253360           32.91%             0 /  0 /  0

Detailed routing ran its first pass for about 55 minutes on 8 threads and
then stopped::

    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_2_u_dir_pipe.g_bank\[0\].u_bank.clk
      in worker of routeBox ( 123690 71820 ) ( 127680 75810 ).

The box holds the clock pin of bank 0's way 2, 0.31 um below the top edge
of the SRAM and 0.43 um below bank 1's SRAM above it. The SRAMs' M4 pins
lie on multiples of 0.048 um from their origin and M4's tracks on 0.012 um
plus multiples of 0.048 um from the die's, but bank 0 stood at y = 31.32
um, so every pin of its four SRAMs and of the event log (at 1.08 um) sat
half a track off. The clock pin, wedged under the next SRAM, was the one
that no access path reached. Bank 1, at 73.44 um, was on the grid.

The SRAMs now stand on a 2.16 um grid in y, where rows and M4 tracks
meet: bank 0 at 30.24 um, bank 1 at 73.44 um with 1.2 um between the rows,
and the event log at 2.16 um. ``make check-floorplan`` now fails an SRAM off
the M4 track grid; on run 8's placement it named the five SRAMs off the
grid.

Not reached: detailed routing, extraction and sign-off.
