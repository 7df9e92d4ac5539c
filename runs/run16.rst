Run 16: OA211x2 and AO221x1 out of mapping, hold margins of 22 and 18 ps
=========================================================================

Run 16 is ``make signoff`` in a clean checkout of commit b8564f7 with an
empty build folder. Against run 15 it changes two things. OA211x2 and
AO221x1 are on the don't-use list, because their close input pins left
most of the detailed router's first-pass markers in run 12
(:doc:`routing_time`). The tree step's hold margin rises from 15 to
22 ps, above global route's 18 ps, so that the endpoints the tree step
repairs do not all come back to global route's repair, as the 3,351 of
run 15 did.

Synthesis to global route
-------------------------

Synthesis mapped the RTL to 62,564 cells and 14,890 um2 with the SRAMs,
against 65,394 cells with the two masters. The frozen outline starts at
54.4% (9,995 um2 of cells with flops as SDFHx1 and 5,979 um2 of SRAMs in a
29,345 um2 core), inside the floorplan check's 54 +/- 0.5%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - utilization
     - time
   * - detailed placement
     - +10.5
     - +17.5
     - -11.9
     - 57.8% (69,916 cells)
     - 19 min from synthesis
   * - clock tree, after repair
     - -0.1
     - -20.7
     - -54.9
     - 63%
     - 15 min
   * - global route, after repair
     - +7.3
     - +41.8
     - +11.7
     - 64%
     - 41 min

Global routing ended with no overflow, 902,549 um of wire and 749,232
vias, with M3 (57.1%) and M2 (55.6%) the fullest layers.

Hold buffers
------------

The tree step found 10,274 endpoints under its 22 ps margin and inserted
8,067 hold buffers (5% of the area) before it gave up on the rest::

  [INFO RSZ-0046] Found 10274 endpoints with hold violations.
      final |       0 |    8067 |            0 |    +5.0% | -55.092 | -7370.457 | u_checker.u_log.u_store.u_macro/wd_in[55]
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route then found 947 endpoints under 18 ps, and its repair, on one
thread, took 28 minutes and 3,111 more buffers to reach +18.0 ps. The
legalization and incremental route after it left +11.7 ps at FF::

  [INFO RSZ-0046] Found 947 endpoints with hold violations.
      final |       0 |    3111 |            0 |    +1.2% |  18.003 |   0.000 | u_checker.u_log.u_store.u_macro/wd_in[41]

So the change of margins did what it was meant to do (947 endpoints at
global route against 3,351 in run 15), but at a price. Following each
chain of hold buffers on the global-route database to its first load that
is not a hold buffer gives:

.. list-table:: Hold buffers of the global-route database, by load
   :header-rows: 1

   * - load
     - run 12
     - run 16
   * - scan input of the next flop in a chain
     - 1,398
     - 6,528
   * - logic ahead of a register or SRAM
     - 5,046
     - 5,584
   * - D input of a flop
     - 2,623
     - 2,625
   * - SRAM input
     - 433
     - 475
   * - total, with the few that end in no buffer
     - 9,534
     - 15,229

These are the cells whose names mark them as hold buffers. In run 16 the
two repairs report 11,178, and the difference was not traced. Nine tenths
of the 5,695 buffers added since run 12 sit on the scan chains, which are
stitched flop to flop by location. Each shift path is a flop's output
wired to its neighbour's scan input, so a uniform margin of 22 ps gives
almost every one of them a buffer. Those wires are short and local, so a
smaller margin of their own would spare most of these buffers. That was
not tried.

SRAM clocks
-----------

The one endpoint the tree step could not repair, the event log's write
data, comes from its clock. The log SRAM hangs on a leaf of the checker's
gated tree through its own BUFx4 and is clocked 102 ps after the
registers that launch its inputs at FF (407.9 against 305.6 ps). Bank 1's
ways 1 to 3 are 75 to 79 ps late in the same way (early arrivals). A trial
of the tree step that picked each SRAM's net by arrival instead of by
distance moved two of them but not the log SRAM, whose nearby nets are
all too late, and inserted 8,140 hold buffers against 8,067. So the SRAM
clocks are not where the hold buffers go, and the trial was not taken
into the flow.

Detailed routing
----------------

Detailed routing on 14 threads ended clean in 2 h 57 min, against 3 h 36 min
for run 12, with 796,545 um of wire and 973,012 vias. Its peak memory was
35.9 GB. The first pass left as many markers as run 12's, and the later
passes cleared them faster:

.. list-table::
   :header-rows: 1

   * - pass
     - run 12 markers
     - run 12 time
     - run 16 markers
     - run 16 time
   * - 0
     - 26,139
     - 42 min
     - 26,221
     - 40 min
   * - 1
     - 4,197
     - 69 min
     - 4,585
     - 56 min
   * - 2
     - 3,164
     - 55 min
     - 3,730
     - 45 min
   * - 3
     - 91
     - 30 min
     - 118
     - 26 min
   * - 4 and later
     - 8, 8, 0
     - 19 min
     - 2, 0
     - 11 min

:doc:`routing_time` compares the first pass by layer. The aim of about 1.5
hours is not reached.

The routing stage ran in a clean checkout of commit b8564f7. Once it had
written its database, ``make`` was stopped during extraction, the checkout
was brought to commit d88fa9b, and ``make signoff`` was started again in
the same build folder. Between the two commits only the ECO stage
(``flow/eco.tcl``, ``flow/eco_swaps.tcl`` and its inputs in the Makefile),
the hand-off read-back scripts and the testbench changed, so every stage
before the ECO kept its stamp and was not run again, as a clean checkout
of d88fa9b would have built it on the same thread counts. The ECO stage
and everything after it ran with the flow of d88fa9b.

Extraction and ECO
------------------

The routed and extracted database lost 31.7 ps of setup against global
route and kept 5.8 ps of hold at FF::

  routed: setup -24.4 ps, hold slow 34.8 ps, hold fast 5.8 ps, worst slew 315.6 ps
  routed: 0 slew and 0 capacitance limits missed
  setup threshold pass 1, 123 cells to SLVT: setup -5.1 ps, hold slow 34.8 ps, hold fast 5.8 ps, worst slew 315.6 ps
  setup threshold pass 2, 13 cells to SLVT: setup 2.1 ps, hold slow 34.8 ps, hold fast 5.8 ps, worst slew 315.6 ps
  met by 136 threshold swaps in place; the routing is unchanged
  clock network: 0 clock cells and 0 clock nets changed

Hold at FF met the flow's routed target of 5 ps before the ECO, so the
hold swaps had nothing to do. The worst data slew, 315.6 ps, meets the
320 ps limit but not the flow's own target of 288 ps, so the 35% slew
margin at global route was not enough. Setup lost more than the 20 ps
margin, because the hold repair at global route had already taken setup
from +20.3 to +7.3 ps before routing.

First sign-off and the sign-off view of the ECO
-----------------------------------------------

The sign-off command's first run on this database failed one check, by
one endpoint::

  FAIL  slack        32 of 33 items passed, 357 s
          fail setup/func/SS: -0.009783 ns (at least 0), h2d_req_ready to u_egress.port_go_ahead[2]$_SDFF_PP0_/D; 1 of 26935 endpoints miss, by 0.009783 ns in all

The ECO stage had read +2.1 ps there. The link inputs are budgeted from a
reference pin at the registers' mean clock arrival, and that pin is chosen
at the corners that a session has loaded. The ECO stage loads the slow and
fast corners, sign-off the slow corner alone, and the two chose pins 67 ps
apart at this capture register. The hand-off read-back, which loads one
corner, gave the same -9.8 ps as sign-off.

The first sign-off run was stopped, and a stage was added after the ECO
(``flow/eco_view.tcl``, commit e5299b2) that loads the slow corner and the
func mode as sign-off does and meets what is left by the same threshold
swaps. ``make signoff`` was started again in the same checkout, brought to
that commit, and ran from the new stage on::

  eco_view: after the ECO stage: setup -9.8 ps, hold 34.8 ps at SS
  eco_view: pass 1, 11 cells to SLVT: setup 2.1 ps, hold 34.8 ps at SS
  11 threshold swaps; clock network: 0 clock cells and 0 clock nets changed

Sign-off
--------

The second sign-off run met slack at every mode and corner (setup +2.1 ps
at SS in func mode, hold +5.8 ps at FF) and failed the clock check::

  FAIL  clocks       7 of 10 items passed, 1533 s
          fail port_skew/func/SS/core_clk: 0.071497 ns (at most 0.0625), h2d_data_payload[268]$_SDFF_PP0_/CLK at 0.4602, mean 0.5317; 141 of 1154 port registers over
          fail slew/func/TT: 101.81 ps (at most 60), u_dir_pipe.history_tag_match$_DFF_P_/CLK; 1 of 13073 pins over
          fail slew/shift/TT: 101.81 ps (at most 60), u_dir_pipe.history_tag_match$_DFF_P_/CLK; 1 of 13073 pins over

``make clock-skew`` agrees: the port registers lie -72.4 to +34.2 ps from
core_clk's mean arrival at SS (run 12: -39.5 to +38.0 ps), with the egress
payload registers on the north edge earliest, and within 60 ps at TT and
FF (52.3 and 41.6 ps).

The slow clock pin has a cause that can be read off the database. The
register ``u_dir_pipe.history_tag_match`` stands at y = 25.1 um, 105 um south
of the other twelve registers of its leaf net (S3's address and slot
registers near y = 130 um), and global route's repair put a long-wire
buffer (``wire23994``, BUFx16f) on that clock net. The register was moved
that far by a legalization after the tree was built, which allows 500
sites and 300 rows of displacement. The early port registers were not
traced further. Both are misses of the clock tree and its legalization,
which the ECO may not touch, so they need a change of the tree step and a
new run.
