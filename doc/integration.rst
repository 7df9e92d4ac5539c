Integration notes
=================

foix_hce is a flat hard block with nine SRAM macros. The exerciser places
two copies, one per x16 test port. This page lists what the chip needs to
know to place, connect, time and power the block.

Hand-off views
--------------

``make views`` builds the hand-off from the routed database
(``build/flow/results/6_final.odb``) into ``build/flow/views/``, each view
in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - foix_hce.odb, foix_hce.def
     - the routed database and its DEF
   * - foix_hce.gds
     - the layout; the SRAM cells are empty, because the kit's SRAMs are
       abstracts
   * - foix_hce.lef
     - the abstract: signal pins, VDD and VSS on M9, and M1 to M9 covered
       over the whole outline
   * - foix_hce_slow.lib, foix_hce_typical.lib, foix_hce_fast.lib
     - timing models in func mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C)
   * - foix_hce.v
     - the netlist for timing and simulation, without fillers, decaps and
       taps
   * - foix_hce_physical.v
     - every cell with its supply connections, for LVS
   * - foix_hce.spef
     - parasitics from the kit's extraction rules, which have one RC corner
       and serve every corner
   * - foix_hce_func.sdc, foix_hce_shift.sdc
     - the constraints of each mode, written out in full
   * - foix_hce_pins.csv
     - the pin order: each port's edge, layer and position in um
   * - rebank.rst
     - the rebank note (:doc:`rebank`)

The abstract covers every layer over the whole block, because the block's
own routing fills M1 to M7 and its grid takes M8 and M9. The chip then
routes around the block, never across it between shapes that only
approximate the block's wires, and the LEF stays small.

Each Liberty view is written with only its own corner's Liberty loaded. With
several corners in one session, the fast view gets the slow corner's
clock-to-output (after the clock tree, with placement parasitics, 723 ps
where the fast corner alone gives 408 ps). The views are written from the
func constraints without their driving cells, because write_timing_model
counts an input's driver into every arc from it, the clock ports included.
On this block the BUFx2 on core_clk moved the clocked arcs by 80 to 100 ps
at the slow corner. The clock tree is propagated, and the core_clk and
mgmt_clk pins carry its insertion delay as minimum and maximum clock tree
paths, which the chip's tree must balance. write_timing_model sets the SDC's
derates aside, so the arcs carry no OCV and the chip applies its own derate
to them. The SRAMs have a typical Liberty view only, which every corner
uses, but no SRAM lies on a path to or from a port. write_timing_model lists
VDD and VSS as plain input pins without arcs, and the chip connects them as
supplies.

The SDC of each mode is written by write_sdc in a session that reads the
mode's files on the routed database as sign-off does, with the SPEF at both
corners. It is used instead of a copy of the mode files because those place
the port budgets against the mean clock arrival at the port registers
through the sign-off tool's helper, which the chip does not have. The
written file names the register that this layout chose as the reference
pin and needs nothing else. Times are in ps and capacitances in fF, the
units of the kit's Liberty.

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

Supply pins are on M9 (VDD and VSS straps, 1.6 um wide on a 21.6 um pitch).
The chip's grid must land on every M9 strap of the block, because the
block's static drop is judged from its M9 pins and fed over all of them.
That drop counts against the 3% per rail, so the chip's share of the budget,
from its bumps to the block's straps, is what is left after the block's
figure in the README. The SRAMs draw 2.0 mW each (256x64) and 1.2 mW
(128x64) at full access rate on top of the cells' power.
