ECO stage: clock network held, routing cut down to the changed nets
====================================================================

These tests ran on a copy of run 12's signed-off build folder, with the
ECO stage of this commit on 4 threads. Nothing before the ECO stage was
rebuilt. The database is run 12's routed one with its extracted
parasitics: setup -0.1 ps at SS, hold +9.0 ps at SS and +1.8 ps at FF,
worst data slew 317.6 ps.

Clock network
-------------

Run 12's ECO swapped 93 cells to SLVT, 33 of them clock buffers on the
launch branches of the failing paths, because a path's pins begin at the
clock source. The stage now traces the clock network from the source
ports (2,833 cells, 2,238 nets), sets the clock buffers and clock nets
dont_touch, skips every clock cell in the swaps, and compares the network
with its record at the end. On the same database it met setup by 20
swaps of data cells alone, with the routing unchanged::

  routed: setup -0.1 ps, hold slow 9.0 ps, hold fast 1.8 ps, worst slew 317.6 ps
  threshold pass 1, 20 cells to SLVT: setup 7.2 ps, hold slow 9.0 ps, hold fast 1.8 ps
  met by 20 threshold swaps in place; the routing is unchanged
  clock network: 0 clock cells and 0 clock nets changed

The first attempt also set the clock gates dont_touch, and repair_design
then stopped on the enable net of one of them::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_116847_/ENA' is dont_touch.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_dir_pipe.s1_valid

Clock gates are therefore left free of dont_touch. They are dont_use, so
no repair can resize them, and the final comparison covers them.

The check was seen to fail twice. ``tests/cases/eco_clock_swap.tcl``
swaps one clock buffer, moves another by one site and removes a clock
net's wire, and the check names all three::

  clock_changes: cell:delaybuf_122_core_clk was BUFx12_ASAP7_75t_L ..., now BUFx12_ASAP7_75t_SL ...
  clock_changes: cell:clkbuf_0_core_clk was BUFx12_ASAP7_75t_L {50706 93960} R0 ..., now ... {50760 93960} R0 ...
  clock_changes: net:clknet_0_core_clk was {...} ROUTED 56, now {...} ROUTED 0
  eco_clock_swap: 2 clock cells and 1 clock nets changed

A scratch copy of the stage that swaps one clock buffer to SLVT after the
record fails at the end, as intended (below).

Why the ECO's routing took the whole die
----------------------------------------

Run 12's stopped ECO routing (11 changed cells, 25 nets without wires)
shows the router working on the whole die from the start::

  Number of components:     180298
  Number of nets:           81711
  [INFO DRT-0267] cpu time = 01:13:55, elapsed time = 00:05:26  (pin access)
  [INFO DRT-0157] Number of guides:     825645
  [INFO DRT-0184] Done with 381059 vertical wires in 6 frboxes and 281610 horizontal wires in 7 frboxes.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:06:02, memory = 20822.07 (MB).

Pin access covered every cell and track assignment every guide of the
die, the same counts as the full route (381,026 vertical wires). The
wires of the untouched nets were still there: on the same kind of patch,
every net kept in the cut-down copies below still had its wires, and the
filler windows had already kept the fillers in place. The cause is the
router itself. Its first pass sweeps every tile of the gcell grid, and
when the database holds wiring, each tile takes every routed net in it
as a net of its own (marked as routed, so it is not ripped up in the
first three passes) and builds its grid and checks around them. That
costs as much as a first routing pass, whether 25 nets are open or
80,000. The first copy below confirms it: with a third of the nets kept
routed around the open ones, the first pass still took 7 minutes for its
first 10% on 4 threads and 9.3 GB.

Fix
---

The stage now writes its patched database and the list of open nets, and
routes them in a session of its own (``flow/eco_route.tcl``) on a copy cut
down to a window 3 um beyond every pin and guide of those nets. Every
other net crossing a window becomes a special net with its wires there as
special wires, the power grid and everything else outside the windows go,
and the die and gcell grid shrink to the windows. The new wires come back
as a DEF of nets alone (``read_def -floorplan_initialize``, checked on one
net first).

To give the routing a real change, the stage was run with repair targets
of 5 ps of hold and 90% of the slew limit. Repair added 10 buffers in 8
nets for slew and 8 hold buffers and resized 2 cells (20 cells, 42 nets to
route). One long-wire buffer stood between the bank rows, where the
legaliser found no site with every other cell locked. The stage now moves
such a cell on until its centre lies on a row, and tries its next clear
side when the legaliser names it (here 72.09 um to 29.97 um).

.. list-table::
   :header-rows: 1

   * - routing
     - nets in the router
     - pin access
     - first pass
     - violations
     - memory
   * - whole die (run 12, 14 threads)
     - 81,711 (25 open)
     - 5 min 26 s
     - 10% in 6 min 2 s, stopped
     - not reached
     - 20.8 GB
   * - copy, nets in the windows kept routed (4 threads)
     - 27,453 (42 open)
     - 8 min 24 s
     - 10% in 7 min, stopped
     - not reached
     - 9.3 GB
   * - copy, neighbours as obstructions (4 threads)
     - 42 open, 529,402 obstructions
     - 49 s
     - 4 min 55 s, 188 left
     - stopped in pass 1
     - 13.6 GB, over budget
   * - copy, neighbours as special nets (4 threads)
     - 42 open, 14,373 special nets
     - 47 s
     - 5 min 10 s, 28 left
     - 5, 6, then 1 from pass 3 to 11
     - 6.4 GB

The last copy held 26,436 cells and 269,547 special shapes, on a die cut
to 77.5 x 145.4 um. Only the 42 open nets were routed again, and no other
net's wiring could change. Passes 1 and 2 took 15 s or less, since they
visit only tiles with markers. One short on M2 stayed from pass 3 on::

  [INFO DRT-0199]   Number of violations = 1.
  Viol/Layer          M2
  Short                1

It was stopped in pass 11. The short is most likely at one of the new
cells, whose pins now stand under an M2 wire of a neighbour that the copy
holds fixed. On the whole die the router would move that neighbour. The
stage fails on any violation, so the cut-down routing is not yet usable
on this patch, and the stage keeps repairing only misses of the sign-off
limits (on run 12 a setup miss, met by swaps).

Failing case of the clock check
-------------------------------

A scratch copy of the stage swaps one clock buffer to SLVT right after
the record. The dont_touch mark alone already refuses it::

  [ERROR ODB-0368] Attempt to change master of dont_touch instance delaybuf_122_core_clk

With the mark cleared on that buffer first, the swap goes through, the
stage takes its swap path as usual and fails at the end::

  bad input: delaybuf_122_core_clk swapped to BUFx12_ASAP7_75t_SL
  threshold pass 1, 20 cells to SLVT: setup 17.0 ps, hold slow 9.0 ps, hold fast 1.8 ps
  clock_changes: cell:delaybuf_122_core_clk was BUFx12_ASAP7_75t_L {76248 6750} MX ...,
    now BUFx12_ASAP7_75t_SL {76248 6750} MX ...
  Error: eco_bad_clock.tcl, 166 eco: 1 clock cells and 0 clock nets changed

The stage writes no database in that case. The SLVT clock buffer (on the
root's delay branch) moved setup from +7.2 to +17.0 ps, so
run 12's swaps probably gained part of their 24.6 ps from the clock tree.

Hold by threshold swaps
-----------------------

Hold misses are answered in place as well. A data cell on a hold path under
the target takes the next slower flavour of the same outline and pins
(SLVT to LVT, LVT to RVT), registers and clock cells excepted, and a round
that takes setup below the smaller of its value before and 2 ps is taken
back. Because no router runs, the stage also raises hold to the flow's
routed target of 5 ps this way when nothing is missed, and only a sign-off
miss left after the swaps goes to the repair that needs routing.

``tests/cases/eco_hold_swap.tcl`` runs the stage's rounds on run 12's
routed database and its extraction (2 threads, 2 min 51 s)::

  eco_hold_swap: before, setup -0.1 ps, hold 1.8 ps, target 5.0 ps
  eco_hold_swap: pass 1, 8 cells one flavour slower, setup -0.1 ps, hold 3.1 ps
  eco_hold_swap: pass 2, 6 cells one flavour slower, setup -0.1 ps, hold 5.1 ps
  eco_hold_swap: after 14 swaps, setup -0.1 ps, hold 5.1 ps, 0 clock cells and 0 clock nets changed

With a target below the database's hold (1 ps), no round runs and the case
fails as it should::

  Error: eco_hold_swap.tcl, 43 eco_hold_swap: hold did not rise, setup was lost or the clock network changed

The whole stage, with the setup swaps ahead of the hold swaps, was not run
on this database.

Not checked
-----------

- The cut-down routing has not ended clean on any patch, so no spliced
  database has been extracted, and no slack after such an ECO exists.
- The DEF splice was tried on one net, not on a full patch.
- The old routing path was not run again on the copy. Its figures are
  run 12's, on 14 threads.
- The clock nets' non-default spacing is not kept on the copy's special
  wires.
- The new global-route margins (Floorplan and clocking, "Repair
  margins") have not been through a full run.
- The sign-off command was not run on any database of these tests.
