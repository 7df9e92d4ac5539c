Run 21: the register file's fields behind clock gates, from an empty build folder
===================================================================================

Run 21 is ``make signoff`` in a clean checkout of commit 0227090 with an
empty build folder, started on 23 December 2026 at 16:37. It is the
first layout of the register file whose fields load their reset through
the write path, and the first run of the flow of commit 8f730a6 from an
empty build folder. The sign-off command gives SIGNOFF PASS on all 27
checks that apply, every own script passes, and the run is released as
1.3.

The run was stopped once, at 21:56, while the extraction of the routed
database was writing its parasitics; detailed routing had ended and saved
its database at 21:54. The partly written parasitics were deleted, and
``make signoff`` was started again in the same checkout at 22:56. The
stamps of every stage up to detailed routing matched, so extraction and
every later stage ran again and nothing earlier was rebuilt. The second
start took 1 h 31 min to the end of the own scripts.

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

ECO stage and final database
----------------------------

From ``5_3_eco_summary.txt`` and ``5_4_eco_view_summary.txt``::

  routed: setup -57.6 ps, hold slow 33.0 ps, hold fast 5.5 ps, worst slew 302.5 ps
  routed: 0 slew and 0 capacitance limits missed
  setup threshold pass 1, 92 cells to SLVT: setup 3.6 ps, hold slow 33.0 ps, hold fast 5.5 ps, worst slew 302.5 ps
  met by 92 threshold swaps in place; the routing is unchanged
  clock network: 0 clock cells and 0 clock nets changed
  after the ECO stage: setup 3.6 ps, hold 33.0 ps at SS
  0 threshold swaps; clock network: 0 clock cells and 0 clock nets changed

Setup after routing (-57.6 ps at SS) was 70 ps worse than at global
route (+12.4 ps); run 20 went from +7.0 to -33.8 ps on the same step. The
ECO stage met it by 92 SLVT swaps in place, against 90 in run 20, and
needed no routing. The ECO, sign-off view, final and GDS stages took
6 min from the end of extraction (22:58 to 23:04).

Sign-off
--------

The sign-off command on the final database and GDS (``build/signoff/
foix_hce.log``, 10 jobs, 52 min beside the views and own scripts)::

  PASS  slack        33 of 33 items passed, 480 s
  PASS  clocks       10 of 10 items passed, 2713 s
  PASS  drc          3 of 3 items passed, 2556 s
  PASS  ir           2 of 2 items passed, 3146 s
  SIGNOFF PASS foix_hce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, run 20 against run 21
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - setup at SS, TT, FF (func)
     - +5.6, +254.7, +380.1 ps
     - +3.6, +283.6, +399.1 ps
   * - hold at SS, TT, FF (func)
     - +39.7, +23.6, +10.2 ps
     - +33.0, +18.6, +5.5 ps
   * - clock slew at TT
     - 44.9 ps
     - 43.5 ps (u_pending.addr[1675]), 0 of 14,034 pins over
   * - core_clk port registers from the mean, SS
     - 35.1 ps
     - 25.3 ps (u_arbiter.credit[6])
   * - data slew at SS, worst
     - 292.0 ps
     - 302.5 ps, 0 pins over 320 ps
   * - IR drop, worst rail
     - 1.20% (8.4 mV)
     - 2.01% (14.1 mV, VSS, at delaybuf_138_core_clk)
   * - workload power at TT
     - 43.2 mW
     - 43.2 mW
   * - standard-cell area, utilization
     - 13,212 um2, 65.8%
     - 12,969 um2, 65.0%
   * - logic cells placed (``make slvt-share``)
     - 88,190
     - 86,184
   * - wire length
     - 820,552 um
     - 810,850 um
   * - synthesized cells (sign-off count)
     - 63,650
     - 61,411

The sign-off command counts 61,411 synthesized cells, nine fewer than
``synth_stat.txt`` (61,420), as in run 20 (63,650 against 63,659); the
difference was not traced. The IR drop rose from 1.20% to
2.01%, within the 3% limit. In the sign-off command's VSS voltages
(``ir/VSS.voltage.csv``), the 13 points over 10 mV all lie on one short
row at y = 72.36 um, x = 126.5 to 128.5 um, which holds clock buffers
near the root of the tree (``delaybuf_138_core_clk``,
``clkbuf_2_0_0_core_clk_regs`` and the first buffer of bank 0's register
tree), against an average drop of 1.66 mV. Why run 20 read less was not
traced. Hold at FF
is +5.5 ps, 4.7 ps less than run 20's.

The release run of the sign-off command on the same build (``signoff run
signoff/foix_hce.toml --release``, 10 jobs, 39 min beside the hand-off
read-back) compared the 22 figures that the first run wrote to
``runs/signoff.csv``::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS foix_hce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The hand-off set was collected and read back (:doc:`handoff_readback`,
"Release 1.3 (run 21)"), and the layout picture
``run21_final_layout.png`` was drawn from the final database by ``make
picture``.

Own scripts
-----------

All passed on the final database (``run_signoff.sh``)::

  scan_shift: PASS, 8 chains
  X CHECK PASS
  check_no_withdrawn: build/flow/results/6_final.v is clean
  check_floorplan: MISS (listed, start_utilization, at most 55.5%): the netlist fills the outline to 54.82% at the start, not 54%; ...
  check_floorplan: build/flow/results/6_final.odb meets the floorplan and scan targets
  FIGURE slvt_share_pct 5.30
  slvt_share: PASS, 5.30% of logic cells are SLVT, within 32%
  clock_skew SS: 1538 core_clk port registers (...) lie -20.9 to +22.0 ps from the mean of 535.6 ps
  clock_skew TT: 1538 core_clk port registers (...) lie -16.7 to +15.6 ps from the mean of 386.8 ps
  clock_skew FF: 1538 core_clk port registers (...) lie -15.4 to +12.9 ps from the mean of 304.4 ps
  clock_skew: PASS at SS, TT and FF
  FIGURE idle_power_pct 8.25
  idle_power: standard cells 1.0784 mW idle against 13.0679 mW at full load
  idle_power: PASS, idle power is 8.25% of full load, within 15%

The mean core_clk arrival at the registers is 535.6 ps at SS, 386.8 ps at
TT and 304.4 ps at FF, and mgmt_clk's 164.1, 117.5 and 91.4 ps (the same
script).

What this run does not show
---------------------------

- The starting utilization is 54.82% against 54%, a listed miss held to
  55.5% by the floorplan check.
- Detailed routing took 3 h 45 min against run 20's 1 h 23 min, with
  first-pass markers close to run 20's; the cause was not traced.
- The IR drop rose from 1.20% to 2.01%, at one short row that holds
  clock buffers near the root of the tree; why run 20 read less was not
  traced.
- Hold at FF is +5.5 ps. The block was not timed flat inside a top, where
  hold inside a block can read a few ps worse than the block alone.
- The run was stopped once during extraction and started again in the
  same checkout; the stages before extraction ran once, from the empty
  build folder.
