Run 6: placed timing met at the slow corner
===========================================

Run 6 took the RTL of commit f867220 through synthesis and detailed
placement. That commit cut the deep paths that run 5 left: the pending
table's timeout scan, events and retirement choice are registered in steps,
events are registered before the log FIFO, the D2H data lookup is
registered beside the table, register readback decodes in its own cycle,
victim selects are precomputed at S2, replay candidates and credits are
registered a cycle ahead, and the link readies come straight from
registers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - WNS at SS (ps)
     - -198.1
     - +12.9
   * - TNS at SS (ns)
     - -73.4
     - 0
   * - hold WNS at FF (ps), ideal clocks
     - -12.8
     - -12.0
   * - synthesized cells
     - 65,794
     - 67,471
   * - placed cells
     - 71,046
     - 72,972
   * - SLVT share of placed cells
     - 8.8%
     - 4.5%
   * - utilization
     - 57.0%
     - 56.6%

The worst core_clk path now runs from the S3 address to the S4 victim
register of the directory pipeline, 13 logic cells and 12 buffers::

    Startpoint: s3_addr[0]$_DFF_P_
    Endpoint: u_dir_pipe.s4_victim[12]$_DFF_P_
      1161.5   data arrival time
      1174.3   data required time
        12.9   slack (MET)

The worst bounded path is scan_en to the flops' SE pins, met by 386.6 ps.
Hold at the fast corner is still -12.0 ps (TNS -402.6 ps) on SRAM inputs
with ideal clocks, because hold repair waits for the clock tree.

Not run: the clock tree, routing, extraction and the sign-off timing, so
these figures rest on placement parasitics and ideal clocks, and on the
SRAMs' typical-only Liberty derated by 10%. They are estimates.
