Integration notes
=================

foix_hce is a flat hard block with nine SRAM macros. The exerciser places
two copies, one per x16 test port. This page lists what the chip needs to
know to place, connect, time and power the block.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff/``: GDS, LEF, Liberty at the slow, typical and fast corners,
the final netlist, SPEF for each corner and the SDC of each mode. The pin
order is the one that the floorplan script writes, read from the database.
The Liberty views are written one corner per session, from an SDC without
driving cells, so the fast view holds fast clock-to-output times.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - core_clk
     - 800 MHz; the link ports are timed against its mean arrival at the
       port registers
   * - mgmt_clk
     - 250 MHz, asynchronous to core_clk
   * - core_rst_n, mgmt_rst_n
     - active low, asynchronous to their clocks, at least 8 cycles of their
       own clock long; each domain may be reset alone
   * - test_mode, scan_en
     - 0 in functional use; test_mode passes the reset ports straight to
       the flops

The chip must reset the device together with the core, because the engine
forgets every exchange that was open (see the specification, Resets).

Port timing
-----------

Link inputs may arrive 500 ps after core_clk and link outputs must be
captured 560 ps before the next edge, both counted from the mean clock
arrival at the block's port registers. The management ports have 1.8 ns on
mgmt_clk. Every port is timed with a BUFx2 driver and a 10 fF load.

Power
-----

Supply pins are on M9 (VDD and VSS straps). The block's own static IR drop
counts against the chip's 3% per rail, so the chip's share of the budget is
what is left after the block's figure in the README.
