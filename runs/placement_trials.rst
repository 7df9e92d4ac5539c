Placement trials, runs 1 to 5
=============================

The first five full-size runs took the complete RTL through synthesis and
placement on the designed floorplan, with the clock at 1.25 ns from the
start.

First synthesis
---------------

Run 1 synthesized 70,976 cells: 8,087 buffers, 11,556 flops, 154 clock gates
and the nine SRAMs, in 8,892 um2 of standard cells. With flops counted as
SDFHx1, the cells came to 9,865 um2 against the plan's 6,000, so the outline
grew from about 131 x 170 um to 150 x 195 um at 54%. The pending-line table
alone is about 20,000 generic cells at 32 entries, twice the plan's figure
for table and replay queue together. Placement then gave 76,167 instances,
against the plan's estimate of about 50,000. The ``PENDING_ENTRIES`` knob
moves the count by about 800 cells an entry, too little to reach 50,000
within 24 to 48, and the throughput goal needs 40 (see below), so the
count stays over the estimate.

Fences diverged the placer (run 2)
----------------------------------

Fencing each bank pair's channel logic before global placement stopped the
placer::

    [INFO GPL-0019] Utilization:                   -10.612 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fences are now set after global placement, and detailed placement keeps
their cells inside.

Fences off the site grid (run 3)
--------------------------------

Repair stopped in its first legalization::

    [ERROR DPL-0017] cannot place instance _100620_.

The fence boxes followed the 16.72 um SRAM edges, which are off the site
grid, and the tie cells of the SRAMs' constant inputs had no legal site
outside a fence within 100 rows. The fences were snapped to whole sites and
rows, and the tie cells joined their fence.

Buffer strings on wide nets (run 4 to run 5)
--------------------------------------------

Run 4 placed, but repair left 2,900 violating endpoints at -278 ps. Repair
had laid wide nets along strings of buffers: scan_en reached its far flops
through 43 buffers in series, and the worst path had two strings of 10 and
5 buffers. ``set_max_fanout 24`` in the flow's constraints made repair build
trees instead. Violating endpoints at the start of repair fell from 8,695 to
1,157, and scan_en now meets its bound.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - WNS at SS (ps)
     - -278.1
     - -198.1
   * - TNS at SS (ns)
     - -246.0
     - -73.4
   * - hold WNS at FF (ps)
     - -13.9
     - -12.8

Between the two runs the RTL also changed (40 pending entries and egress
queues of 10, for the victim-heavy alternating stream), so the outline grew
to 149.04 x 193.32 um.

What limits run 5
-----------------

The remaining paths are deep RTL paths, 14 to 22 logic cells each::

    u_pending.scan_index -> u_checker.u_log.fifo_entry      -198.1  184
    s3_addr -> u_dir_pipe.s4_victim                         -183.5   36
    u_dir_pipe.s4_hit -> u_dir_pipe.s5_value                -181.6    1
    u_replay.valid -> g_agent.u_agent.issued                -181.1   63
    u_core_reset.stages -> d2h_data_ready (output port)     -176.2    1
    lookup_uqid -> u_ingress.entry_version                  -133.8    6

The worst runs from the timeout scan of the pending table in the north band
to the event log FIFO in the south, 42 stages of which 20 are buffers. The
fixes go into the RTL: events registered before the FIFO, the timeout
compare and replay credits registered, a pipeline stage on the D2H data
lookup, and the link readies straight from registers.
