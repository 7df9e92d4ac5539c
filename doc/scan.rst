Scan
====

foix_hce has full scan in eight chains. Every flop of the block is a scan
flop (SDFHx1), and the SRAM macros are left out of the chains. Synthesis
maps the registers to plain DFFHQN flops. A stage of its own, run on the
floorplan database, swaps each of them for the SDFHx1 of the same threshold
flavour and joins every SE pin to scan_en, by database edit, because the
kit's scan_replace crashes. The chains are stitched in the global placement
stage, right after the cells are first placed, so that each chain can
follow the placement. No ASAP7 scan flop has an asynchronous reset, which
suits the synchronous resets of the RTL.

.. list-table:: Test ports (east edge)
   :header-rows: 1

   * - port
     - meaning
   * - test_mode
     - 1 in test: each reset port reaches its flops directly, past its
       synchronizer
   * - scan_en
     - 1 to shift: every SE pin, and the test enable of every clock gate,
       so that gated branches are clocked while shifting
   * - scan_in[7:0]
     - serial input of chain *i*, into its first flop
   * - scan_out[7:0]
     - serial output of chain *i*, through a buffer from its last flop

The tester shifts at 100 MHz, with both clocks running at 10 ns. In
functional use test_mode, scan_en and scan_in are held at 0. The RTL ties
scan_out low, and the stitch replaces the tie.

Chains
------

A flop's clock domain is found by tracing its CLK pin back through clock
gates and buffers to the clock port. No chain mixes the two clocks, so no
lockup latch is needed and every scan port belongs to one clock. Each
domain gets one chain at least, and every further chain goes to the domain
whose chains are longest. core_clk therefore has chains 0 to 6, and the 145
flops of mgmt_clk form chain 7.

.. list-table:: Chains and scan port clocks
   :header-rows: 1

   * - chains
     - clock
     - scan_in and scan_out timed on
   * - 0 to 6
     - core_clk
     - core_clk
   * - 7
     - mgmt_clk
     - mgmt_clk

The seven core_clk chains differ in length by one flop at most. A chain that
took flops of both clocks would need a lockup latch, whose paths cross
between the clocks through a scan input. Those paths keep their setup check
in functional mode and would need exceptions naming the latches, which do
not exist before the stitch. We accept instead that chain 7 is short and
that the longest chain is about 13% longer than with eight equal chains
(1,631 flops against 1,445).

The flops of a domain are kept together by clock branch, where a branch is
all the flops under one clock gate (or straight on the clock port). The
branches follow each other in the order of their centres along a Hilbert
curve laid over the die, the flops of a branch follow each other along the
same curve, and the whole order is cut into consecutive stretches, one per
chain. A shift path then nearly always joins two flops on the same gated
subtree, whose clock arrivals lie close together after the clock tree.
Sorting by location alone often joined flops of different branches, and the clock tree then left 2,456 shift paths short of hold
at the fast corner where this order leaves 21, at the price of more scan
wiring (73,000 um against 20,000 um over the eight chains, on the trial
placement).

SDFHx1 has only an inverted output (QN), so every flop inverts the bit it
passes on. A chain of *n* flops therefore returns a bit shifted in *n*
cycles earlier, inverted when *n* is odd.

Synchronizers
~~~~~~~~~~~~~

A chain must never end on the first stage of a synchronizer, because that
stage would then drive the scan output as well as the second stage, and
the crossing check fails. The stitch finds the first stages in the netlist
by their structure:

- a flop whose data input is reached, through logic, from a flop or macro
  of another clock domain (the ``meta`` flop of each ``hce_sync``, and the
  bundle registers of the management crossing), or
- a flop whose data input is driven through buffers only from core_rst_n or
  mgmt_rst_n (``stages[0]`` of each ``hce_reset_sync``).

A reset synchronizer's first stage captures a pin rather than a flop of
another clock. Reset pins cannot be traced through logic as clocks are,
because the test_mode bypass brings them into the reset logic of every flop,
hence the stricter second rule. Wherever such a flop would be last in its
chain, it changes places with the nearest earlier flop that is not one, so
a first stage is always followed by a scan flop. On the first placement of
the full design this moved ``u_mgmt_reset.stages[0]`` away from the end of
chain 7.

Chain file
~~~~~~~~~~

The stitch writes ``scan_chains.txt`` beside the database, one line per
flop in shift order, starting at scan_in:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - chain
     - 0 to 7
   * - position
     - 0 for the flop next to scan_in
   * - clock
     - clock port of the flop's domain
   * - instance
     - instance name as the database writes it

Shift test
----------

``make scan-shift`` runs ``scripts/scan_shift.sh`` on the placed database
(``SCAN_ODB`` names another). The script writes the netlist from the
database and simulates it in Icarus with the kit's cell models and the SRAM
models of the testbench. The kit ships RVT models only, so they are copied
under the LVT and SLVT names. The flop and latch outputs get 10 ps of delay
in that copy. With zero-delay models, a flop whose clock passes more buffers
than its neighbour's takes the neighbour's new value in the same time step,
so behind a clock tree a chain would lose bits (two flops with ten buffers
between their clocks did so in a small test).

The testbench holds test_mode and scan_en at 1 and leaves the functional
inputs unknown, so an unknown on the functional side that reached a chain
would show. Each chain is filled with zeros, then gets a 1 followed by a
random pattern as long as the longest chain, and is emptied with zeros
again. Every bit seen at scan_out after the first *n* cycles must be the
bit shifted in *n* cycles earlier, inverted for an odd *n*, with *n* the
chain's length in flops from the chain file. On a mismatch the testbench
prints the length that the 1 actually took. The script fails unless every
chain matches.

.. list-table:: Shift test after detailed placement (11,556 flops)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - bits compared per chain
     - result
   * - 0 to 6
     - core_clk
     - 1,630 or 1,631
     - 3,294 or 3,295
     - all matched
   * - 7
     - mgmt_clk
     - 145
     - 4,780
     - all matched

The simulation takes about 13 minutes at this size. The check was seen to
fail on a copy of the globally placed database in which the SI pins of two
flops in chains 2 and 5 were swapped and chain 6 was cut: chains 2 and 5 returned the
marker after 1,830 and 1,430 shifts, chain 6 gave no marker, and the
script exited with an error.
