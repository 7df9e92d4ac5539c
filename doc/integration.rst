Integration notes
=================

foix_hce is a flat hard block with nine SRAM macros, and the exerciser
carries two copies, one per x16 test port. Link ingress enters on the west
edge, link egress leaves on the north edge, management, clocks and resets
sit on the south edge, and the test ports on the east edge. This note
gives the chip team what it needs to place, connect, time, power and test
the copies. The hand-off of release 1.3 is run 21 (:doc:`releases`).
Several layout figures below still come from run 12 (the RTL of commit
187f4ab), and each is marked with its run. Run 21's own figures are in
its record and in the release note: IR drop 2.01% (14.1 mV), workload
power 43.2 mW at TT, hold at FF +5.5 ps inside the block, and core_clk's
mean arrival at the registers 535.6 ps (SS), 386.8 ps (TT) and 304.4 ps
(FF), with mgmt_clk's at 164.1, 117.5 and 91.4 ps (``make clock-skew`` on
the final database and its extraction).

Outline and placement
---------------------

The block is a rectangle of 152.28 x 197.64 um (CLASS BLOCK, origin at its
south-west corner). The core inside it is 150.12 x 195.48 um, and the
1.08 um margin around the core holds only the pins. The outline was fixed
at RTL freeze and stays when the block is built again.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - pins
     - interfaces, in order along the edge
   * - west
     - M4
     - 677
     - bisnp, d2h_req, d2h_data, d2h_rsp (south to north)
   * - north
     - M5
     - 641
     - h2d_req, h2d_rsp, birsp, h2d_data (west to east)
   * - east
     - M4
     - 18
     - test (north to south)
   * - south
     - M5
     - 74
     - mgmt_in, mgmt_out, mgmt_rst_n, mgmt_clk, core_rst_n, and core_clk
       at the middle of the edge (west to east)

Each pin is 0.024 um wide and 0.096 um deep, drawn inward from the outline,
and is reached from outside on its own layer. The pin order file of the
hand-off (``foix_hce_pins.csv``) lists every port with its edge, position
along the edge, direction, interface, layer and centre in um, in the order
of a clockwise walk from the south-west corner.

Every pin centre lies on the kit's track grid of its layer (M4 at 0.012 um
plus a multiple of 0.048 um in y, M5 the same in x) in each of the four
orientations below, as long as the block's origin is placed on a multiple
of 0.048 um in both x and y.

.. list-table:: Orientations
   :header-rows: 1

   * - orientation
     - effect on the pins
   * - R0
     - every group on its own edge
   * - MY (mirrored about the y axis)
     - ingress moves to the east edge and the test pins to the west. The
       ingress pins keep their y, so their order along the edge is
       unchanged
   * - MX (mirrored about the x axis)
     - egress moves to the south edge and management, clocks and resets to
       the north. The west pins stay west, but their order along the edge
       is reversed
   * - R180
     - both of the above
   * - R90, R270 and their mirrors
     - not usable, because the west and east pins would stand on M4 along
       a horizontal edge and the north and south pins on M5 along a
       vertical one

The abstract declares no SYMMETRY, so a tool that honours it keeps the block
at R0, and a mirrored copy has to be placed with its orientation given
explicitly.

The abstract obstructs M1 to M9, and the threshold-voltage implant layers,
over the whole outline. The block routes its signals on M2 to M7 and its
grid on M1, M2, M5, M6, M8 and M9, so the chip may neither place cells nor
route on any layer over the block. The block needs no placement halo, because its cells
stand at least 1.08 um inside the outline, but the chip must leave room
outside the west and north edges to fan out 677 and 641 pins that stand
0.19 to 0.24 um (four or five tracks) apart.

The GDS holds every standard cell and the routing, but the SRAM cells are
empty, because the kit's SRAMs are abstracts. The chip's stream-out must
fill them with the SRAM layouts before the chip's DRC and LVS.

Supplies and IR drop
--------------------

VDD and VSS are the block's M9 straps, seven of each, 1.6 um wide and
running from y = 1.071 um to y = 196.569 um. The VDD straps start at
x = 8.28 um and the VSS straps at x = 4.28 um, each net every 21.6 um. The
chip's grid must feed every strap from above, because the block's static
drop is judged with every M9 strap held at the supply.

The specification allows 3% static drop per rail from the bumps to the
cells. The block's own drop, from its M9 straps to its cells, counts
against that, so the chip's grid gets what is left:

.. list-table:: Static IR drop at 0.70 V (run 12, sign-off ``ir``)
   :header-rows: 1

   * - rail
     - limit
     - block, run 12
     - left for the chip
   * - VDD
     - 3% (21.0 mV)
     - 1.12% (7.8 mV)
     - 1.88% (13.2 mV)
   * - VSS
     - 3% (21.0 mV)
     - 1.30% (9.1 mV)
     - 1.70% (11.9 mV)

.. list-table:: Power at TT (run 12)
   :header-rows: 1

   * - case
     - standard cells
     - SRAMs
     - total
     - from
   * - workload run of the testbench
     - 8.7 mW
     - 33.9 mW
     - 42.67 mW
     - sign-off ``power``
   * - idle, no traffic, configuration static
     - 1.00 mW
     - 1.16 mW
     - 2.16 mW
     - ``make idle-power``

The SRAM figures rest on the SRAMs' typical-only Liberty and are
estimates. For IR the specification counts 2.0 mW for each fakeram_256x64
and 1.2 mW for the fakeram7_128x64 at full access rate. The idle case keeps
the management domain, the synchronizers and the clock gates' wake-up logic
clocked, and the standard cells then draw 8.18% of their full-load power.

Clocks
------

.. list-table:: Clocks (run 12, own clock-skew script on the final database)
   :header-rows: 1

   * - clock
     - period
     - insertion delay at the registers, SS
     - TT
     - FF
   * - core_clk
     - 1.25 ns
     - 512.7 ps mean (467.3 to 662.5)
     - 374.8 ps (341.2 to 490.6)
     - 299.2 ps (272.2 to 397.5)
   * - mgmt_clk
     - 4.0 ns
     - 162.1 ps (156.1 to 167.3)
     - 116.1 ps (112.1 to 119.9)
     - 90.5 ps (87.5 to 93.6)

The two clocks are asynchronous to each other, and in the shift mode the
tester runs both at 10 ns. The insertion delays are the late arrival of the
rising edge at every register's clock pin, measured from the clock pin of
the block with the port's BUFx2 driver, with extracted parasitics and no
OCV derate. The Liberty views carry the insertion as a minimum and maximum
clock tree path on each clock pin (core_clk at SS: 388.9 and 599.9 ps
rising), which the chip's clock tree tool reads to balance the block
against its other sinks.

Port timing
-----------

.. list-table:: Port budgets (func mode)
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - link inputs: d2h_*, bisnp_* and the h2d and birsp readies
     - core_clk
     - 500 ps
     -
   * - link outputs: h2d_*, birsp_* and the d2h and bisnp readies
     - core_clk
     -
     - 560 ps
   * - mgmt_in_*, mgmt_out_*
     - mgmt_clk
     - 1.8 ns
     - 1.8 ns

Every minimum delay is 0, every input is driven by a BUFx2_ASAP7_75t_R and
every output loads 10 fF. The delays count from the mean clock arrival at
the block's port registers, not from the clock pin. The 1,134 core_clk
port registers of run 12 lie within 39.5 ps (SS), 29.5 ps (TT) and
24.7 ps (FF) of that mean. The reset, scan_in and scan_out ports carry a
bound of 1.25 ns from or to the pin instead of a budget.

In the Liberty views an output arc runs from the clock pin and includes the
block's clock insertion, and an input's setup arc is reduced by it. With the
budgets above counted from an ideal clock at the block's pin, the outputs
therefore look about one insertion delay late and the inputs as much early.
For run 12 at SS, the worst link output (h2d_data_valid) reads -239.1 ps
that way against +291.1 ps in the block, and the worst link input
(h2d_req_ready) +676.7 ps against +92.8 ps (the run record "Hand-off
read-back on run 12" gives every port group). The chip meets the budgets
when its tree delivers core_clk to the block's pin that much ahead of the
registers at the other end of the link, which is what balancing on the
Liberty's clock tree path does. write_timing_model sets the SDC's derates
aside, so the arcs carry no OCV and the chip applies its own.

The SDC of each mode in the hand-off (``foix_hce_func.sdc``,
``foix_hce_shift.sdc``) is the block's constraints as sign-off reads them at
the slow corner, written out in full. The port budgets there name a
register of this layout whose clock arrival stands for the mean as their
reference pin (for run 12 at SS, ``u_replay.wait_entry[22]$_DFF_P_/CLK``
for core_clk), so they can be read on the block's netlist without the
sign-off tool's helper.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - rule
   * - core_rst_n
     - core_clk
     - active low, asynchronous at the pin, at least 8 core_clk cycles long
   * - mgmt_rst_n
     - mgmt_clk
     - active low, asynchronous at the pin, at least 8 mgmt_clk cycles long

Each reset is synchronized in its own domain and takes effect three clock
edges after the pin. Either domain may be reset alone. No link port accepts
a transfer while the core is in reset, and after the core reset ends, every
link ready stays low for the 256 cycles in which the directory is swept.
The engine forgets every open exchange on a core reset, so the chip must
reset the device under test together with the core. With test_mode high
the reset ports drive the flops directly, past their synchronizers.

Test
----

.. list-table:: Test ports (east edge)
   :header-rows: 1

   * - port
     - functional use
     - test
   * - test_mode
     - 0
     - 1: reset ports reach the flops directly
   * - scan_en
     - 0
     - 1 to shift, also opens every clock gate
   * - scan_in[7:0]
     - 0
     - serial input of chain *i*
   * - scan_out[7:0]
     - unused
     - serial output of chain *i*

.. list-table:: Scan chains (run 12)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 5
     - core_clk
     - 1,832
   * - 6
     - core_clk
     - 1,831
   * - 7
     - mgmt_clk
     - 146

Every flop is an SDFHx1, whose output is inverted, so a chain of odd length
returns its input inverted. The tester shifts at 100 MHz with both clocks
running. Sign-off times two modes, func (test_mode and scan_en at 0) and
shift (both at 1, both clocks at 10 ns). Capture with test_mode at 1 and
scan_en at 0 has not been timed as a mode of its own. The chain order and
each flop's name are in ``scan_chains.txt`` beside the final database
(:doc:`scan`).

SRAM models
-----------

The kit gives the SRAMs a typical Liberty view only. Sign-off uses it at
every corner with 10% derate each way, and every figure that involves an
SRAM arc or an SRAM's power is an estimate. The block's Liberty views hold
only port arcs, and no SRAM lies on a path to or from a port, because every
channel is registered at the boundary, so those arcs do not depend on the
SRAM model. The block's setup and hold slacks and its power do.

Hand-off set
------------

``make handoff RUN=run12`` collects the set into ``build/handoff/`` from the
final database that the build folder holds, together with the views that
``make views`` makes from it, and then reads the views back
(``make handoff-check``). It never rebuilds the database. ``MANIFEST.txt``
gives each file's size and SHA-256, the run, the commit that made the set,
the commit whose RTL the database was synthesized from (or "unknown" when
the build folder does not record it), and the sign-off verdict on that
database.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - foix_hce.odb, foix_hce.def
     - the routed database and its DEF
   * - foix_hce.gds
     - the layout, with empty SRAM cells
   * - foix_hce.lef
     - the abstract: signal pins, VDD and VSS on M9, M1 to M9 obstructed
   * - foix_hce_slow.lib, foix_hce_typical.lib, foix_hce_fast.lib
     - timing models in func mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - foix_hce.v
     - the netlist for timing and simulation, without fillers, decaps
       and taps
   * - foix_hce_physical.v
     - every cell with its supply connections, for LVS
   * - foix_hce_slow.spef, foix_hce_typical.spef, foix_hce_fast.spef
     - parasitics for each corner that sign-off times. The kit's
       extraction rules have one RC corner, so the three files hold the
       same values
   * - foix_hce_func.sdc, foix_hce_shift.sdc
     - the constraints of each mode, written out in full
   * - foix_hce_pins.csv
     - the pin order
   * - rebank.rst, integration.rst
     - the rebank note (:doc:`rebank`) and this note

Each Liberty view is written with only its own corner's Liberty loaded,
since with several corners in one session every view gets the slow
corner's clock-to-output. The views are written without the input drivers,
because write_timing_model counts an input's driver into every arc from it,
the clock pins included.
