Run 21: the register file's fields behind clock gates, from an empty build folder
===================================================================================

Run 21 is ``make signoff`` in a clean checkout of commit 0227090 with an
empty build folder, started on 23 December 2026 at 16:37. It is the
first layout of the register file whose fields load their reset through
the write path. The flow is that of run 20 (commit 8f730a6).

The run had not finished when this record was written (23 December,
22:00): detailed routing had ended with no violation, and the ECO stage,
the final database, the sign-off command and the own scripts were still
to run.
The current RTL therefore has no sign-off run yet, and release 1.2
(run 20) stays the last signed-off set.

Cause and fix
-------------

Run 20's netlist filled the frozen outline to 55.73% at the start,
against the specification's 54% and the 55.5% that release 1.1 listed.
The register file (``u_config``) held most of the flops that kept a hold
mux in logic: each region and agent field had a synchronous reset with
priority over its load enable, a flop that Yosys's ``clockgate`` does not
take. A probe of the flow's own synthesis passes up to ``clockgate``
counted 2,132 flop bits still carrying an enable, 1,172 of them in the
register file's base, mask, offset, stride, count, mix, seed and region
fields.

Each field now loads on reset or on its write, with the write data zeroed
during reset, so the enable takes the reset in and synthesis puts the
field behind a clock gate. The fields read zero after reset and load on
their write exactly as before, and the ports are unchanged. The same form
on the checker's counters and the event log's held record took only
23 um2 more and added 224 cells, so it was left out.

.. list-table:: Synthesis and floorplan, run 20's netlist against run 21's
   :header-rows: 1

   * - figure
     - run 20 (commit 8f730a6)
     - run 21 (commit 0227090)
   * - synthesized cells, area (``synth_stat.txt``)
     - 63,659, 15,199 um2
     - 61,420, 14,934 um2
   * - flops
     - 14,034
     - 14,034
   * - cells with flops counted as SDFHx1 (floorplan log)
     - 10,374 um2
     - 10,109 um2
   * - starting utilization in the frozen outline
     - 55.73%
     - 54.82%
   * - ``u_config`` synthesized apart (``make unit-size``)
     - 6,973 cells, 985 um2 (commit e577283)
     - 4,222 cells, 657 um2

The floorplan check now holds a listed miss to the figure listed with it
(55.5% for the starting utilization). Run on the global placement of run
20's netlist it fails::

  check_floorplan: the netlist fills the outline to 55.73% at the start, not 54%, over the 55.5% listed for start_utilization
  Error: check_floorplan.tcl, 341 check_floorplan: 1 failures in /work/main/build/flow/results/3_1_global_place.odb

and on run 21's global placement it passes with the listed miss::

  check_floorplan: MISS (listed, start_utilization, at most 55.5%): the netlist fills the outline to 54.82% at the start, not 54%; ...
  check_floorplan: build/flow/results/3_1_global_place.odb meets the floorplan and scan targets

Function checks
---------------

The sign-off command's function checks on commit 0227090 (``--only
design,bench,coverage,mutants``) passed, with the figures of the
specification's streams unchanged::

  PASS  design       14 of 14 items passed, 28 s
  PASS  bench        16 of 16 items passed, 601 s
  PASS  coverage     3 of 3 items passed, 606 s
  PASS  mutants      2 of 2 items passed, 949 s
  figures: bench_lookup_cycles=4 bench_worst_stream_cycles=2000 bench_alternating_cycles=1000

The one surviving mutant is the pending table's clock gate held open by
its test enable, as in runs 19 and 20. ``make test`` passed all 12 runs
under the idle clock check.

The run
-------

From the stage logs::

  clock_split: 173 leaf nets over 30 um from their buffer, 173 buffers moved, 253 buffers added
  clock_port_retap: 7 port registers moved; port registers now -20.9 to +27.2 ps from the mean of 591.3 ps
  tree step:     slow setup -7.2 ps, slow hold -38.3 ps, fast hold -75.4 ps (before the global-route repair)
  global route:  slow setup 12.4 ps, slow hold 25.2 ps, fast hold 15.9 ps, overflow 0
  global route: worst register clock pin 71.2 ps at TT (agent_txn\[41\]$_DFF_P_/CLK) of 14034; 5 leaf nets over 50 ps
  5 buffers added
  after the split: worst register clock pin 44.7 ps at TT (u_dir_pipe.history_value\[31\]$_DFF_P_/CLK) of 14034; 0 leaf nets over 50 ps

Global routing ended with no overflow at 19,071 um2 of design area
(13,092 um2 of cells and the SRAMs' 5,979 um2), 65%. The clock slew stage
split five leaf nets, three of them agent transaction registers as in run
19.

Detailed routing on 14 threads took 3 h 45 min (the router's own
elapsed time), from 18:01 to 21:54, in eight passes::

  29437 5921 4566 152 16 2 2 0

against 28,551, 5,541 and 4,027 in the first three passes of run 20,
whose whole route took 1 h 23 min. The markers are close to run 20's,
but the first three passes took 41, 59 and 50 minutes, with about 13 of
the 14 threads busy throughout and up to 36 GB in use. The router had
the machine to itself until 20:55, when a CI run started beside it. The
cause of the slower passes was not traced.

What this run does not show
---------------------------

- The starting utilization is 54.82% against 54%, a listed miss held to
  55.5% by the floorplan check.
- The ECO stage, extraction, GDS, the sign-off command and the own
  scripts on the final database: not reached when this record was
  written. Timing, clock skew, idle power and every other figure of the
  new register file after routing are therefore not known; the timing
  figures above are from the global route.
