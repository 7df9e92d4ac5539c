Run 20: the clock slew stage on the global route, signed off
=============================================================

Run 20 is ``make signoff`` in a clean checkout of commit 8f730a6, started
on 23 December 2026 at 12:26 and ended at 14:24 (1 h 58 min). The RTL is
that of commit ecdc9a8 (the port repairs, run 19); the flow adds the
clock slew stage between global and detailed routing (physical plan,
"Clock slew at TT").

The checkout's build folder was given run 19's databases from synthesis
to global route. Their stamps, which hold the SHA-256 sums of every input
and setting of a stage, matched the checkout's, since no file that those
stages read changed between ecdc9a8 and 8f730a6, so ``make`` started at
the clock slew stage and built every later stage, extraction, GDS, views
and sign-off in this checkout. Run 19 built those early stages in one
clean run from an empty build folder (:doc:`run19`). No stage was
resumed or repeated by hand.

Verdict
-------

::

  PASS  clocks       10 of 10 items passed, 769 s
  PASS  slack        33 of 33 items passed, 151 s
  PASS  mutants      2 of 2 items passed, 1042 s
  PASS  gatesim      24 of 24 items passed, 1075 s
  SIGNOFF PASS foix_hce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the build checkout, which has no
locked limits beside it; ``signoff lock`` in the working checkout
passed. Every own script of ``make signoff`` passed: scan shift through
all eight chains, the four-state run, the withdrawn-shape check, the
floorplan check with its one listed miss (starting utilization 55.7%),
SLVT share 5.08%, clock skew at SS, TT and FF, and idle power 7.84% of
full load. The command's figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 19
   * - clock slew at TT (at most 60 ps)
     - 44.9 ps, u_pending.agent[29]
     - 64.8 ps, agent_txn[46] (missed)
   * - setup at SS
     - +5.6 ps
     - +7.0 ps
   * - hold at SS, TT, FF
     - +39.7, +23.6, +10.2 ps
     - +40.4, +24.3, +10.5 ps
   * - port registers from core_clk's mean at SS (at most 62.5 ps)
     - 35.1 ps; own script -23.7 to +32.1 ps
     - 36.2 ps; -24.0 to +33.3 ps
   * - IR drop, workload power at TT
     - 1.20%, 43.2 mW (estimate)
     - 1.20%, 43.2 mW
   * - logic cells, cell area, utilization
     - 88,190, 13,212 um2, 65.8%
     - 88,188, 13,211 um2, 65.8%
   * - SLVT share, idle power
     - 5.08%, 7.84%
     - 5.09%, 7.83%
   * - coverage, mutants
     - 99.2% lines, 97.9% branches; 29 of 30, 20 of 20
     - (run from commit 078ee31) the same
   * - DRC, LVS, routing
     - clean, 0 router violations
     - clean

On the same build, ``signoff run signoff/foix_hce.toml --release``
(19 min on 10 jobs) compared the 22 recorded figures as well::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS foix_hce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff RUN=run20`` then collected release 1.2 from this build
and read it back (:doc:`handoff_readback`).

The one surviving mutant is the pending table's clock gate held open by
its test enable, as in run 19; the idle clock check of ``make test``
catches it (specification, "Idle clock check").

The clock slew stage
--------------------

From the stage's summary (``build/flow/reports/5_1_slew_summary.txt``)::

  global route: worst register clock pin 63.9 ps at TT (agent_txn\[46\]$_DFF_P_/CLK) of 14034; 2 leaf nets over 50 ps
    clknet_2_3_0__059964_: worst sink agent_txn\[46\]$_DFF_P_/CLK; 8 of 16 sinks moved to clkbuf_slew_0 at (50.54, 97.94)
    clknet_4_15__leaf__059912_: worst sink h2d_data_msg\[18\]$_DFF_P_/CLK; 22 of 23 sinks moved to clkbuf_slew_1 at (106.17, 143.46)
  2 buffers added
  after the split: worst register clock pin 47.5 ps at TT (u_pending.agent\[29\]$_DFF_P_/CLK) of 14034; 0 leaf nets over 50 ps

The stage took under a minute for both sessions. Sign-off then read
44.9 ps at the same pin that the stage named worst, 2.6 ps under the
stage's estimate; run 19's net read 64.8 ps at sign-off against 63.9 ps on
the global route. The stage's check was also fed run 19's global route
without the split (the check session reading it as its split database),
and stopped the stage as it should::

  Error: route_clock_slew.tcl, 216 clock_slew: agent_txn\[46\]$_DFF_P_/CLK reads 63.9 ps at TT, over 55 ps

Before the stage took its present form, a version that split, routed and
timed in one session added seven buffers in three rounds and still read
63.9 ps at the same pin: in that session the new buffers read no delay
on the incremental global route, and the pin kept its old slew. The
split and the check are therefore sessions of their own.

Routing and ECO
---------------

Detailed routing on 14 threads took 1 h 23 min, in nine passes::

  28551 5541 4027 165 33 4 4 0

against 1 h 50 min and 28,759 first-pass markers in run 19. The ECO stage
met setup (-33.8 ps on the routed, extracted database) by 90 SLVT
threshold swaps in place, with the routing unchanged and the clock
network untouched (0 clock cells and 0 clock nets changed); the sign-off
view needed no further swap.

What this run does not show
---------------------------

- The stage's 50 ps split point and 55 ps stop rest on one run's
  comparison of global route and sign-off (run 19's 1,491 leaf nets, 0.75
  to 1.19 times), and on this run's 47.5 ps against 44.9 ps.
- The starting utilization stays 55.7% against 54%, a listed miss.
- The early stages of this run were built in run 19's checkout of
  ecdc9a8, not in this one; a run of 8f730a6 from an empty build folder
  was not made.
