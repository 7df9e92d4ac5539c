Run 19: port repairs, one clean run to sign-off, clock slew missed on one leaf net
===================================================================================

Run 19 is ``make signoff`` in a clean checkout of commit ecdc9a8 with an
empty build folder, started on 23 December 2026 at 06:16 and ended at
09:28 (3 h 12 min). It is the first run of the RTL with the port repairs
below; the flow is that of run 18 (commit 90b8b12). Every stage, the ECO
stage included, ran in that one checkout, with no resume.

Verdict
-------

The sign-off command fails one check::

  FAIL  clocks       8 of 10 items passed, 730 s
        fail slew/func/TT: 64.793 ps (at most 60), agent_txn[46]$_DFF_P_/CLK; 4 of 14034 pins over
        fail slew/shift/TT: 64.793 ps (at most 60), agent_txn[46]$_DFF_P_/CLK; 4 of 14034 pins over
  SIGNOFF FAIL foix_hce (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, timing among them (setup +7.0 ps at SS, hold
+10.5 ps at FF), and so did every own script of ``make signoff``: scan
shift through all eight chains, the four-state run, the withdrawn-shape
check, the floorplan check with its one listed miss, SLVT share 5.09%,
clock skew at SS, TT and FF (port registers -24.0 to +33.3 ps from the
mean at SS) and idle power 7.83% of full load. The command's figures are
in ``runs/signoff.csv``. The release run of the command was not made,
since the run is not signed off.

The sign-off in this checkout ran the bench of commit ecdc9a8, before the
bench cases were extended to every entry index (below); its mutant run
therefore caught 27 of 30 (90%), with the two age-mark survivors. The
function checks (design, bench, coverage, mutants) were run again from a
clean checkout of commit 078ee31, which has the same RTL::

  PASS  bench        16 of 16 items passed, 253 s
  PASS  coverage     3 of 3 items passed, 255 s
  PASS  mutants      2 of 2 items passed, 449 s

with 99.2% of lines and 97.9% of branches covered and 29 of 30 mutants
caught (96.7%, the one survivor is the pending table's clock gate held
open by its test enable, which the idle clock check of ``make test``
catches). The gate-level runs of that bench on run 19's synthesized and
final netlists, from a clean checkout of commit 2183f89 (the same bench)
on this run's build folder, passed as well::

  PASS  gatesim      24 of 24 items passed, 882 s

The clock slew miss
-------------------

The four pins lie on one leaf net of the agent 0 transaction registers,
``clknet_2_3_0__059964_``, read at TT in an OpenROAD session with run 19's
typical parasitics (the same 64.793 ps as sign-off)::

  Net clknet_2_3_0__059964_
   Wire capacitance: 19.6-19.6
   Number of loads: 16
   clkbuf_2_3_0__059964_/Y output (BUFx12_ASAP7_75t_L) (46, 84)
   agent_txn[11]$_DFF_P_/CLK ... (43, 59)
   agent_txn[38]$_DFF_P_/CLK ... (47, 106)

The buffer stands in the middle of a net 47 um tall, with sinks up to
25 um above and below it. Its own output slew is 25.4 ps, and the wire
takes the far sinks to 60.7 to 64.8 ps. The tree step splits a leaf net
only when a sink lies more than 30 um from its buffer, so this net was
left whole, and no step of the flow reads clock slew at TT against the
60 ps limit before sign-off. A threshold swap cannot mend it: in the same
session, the buffer's SLVT twin gave 63.4 ps, and its parent's as well
63.3 ps. The net needs a second buffer for its north sinks, which changes
the clock network and needs routing, and the ECO stage touches neither
by design. Run 18's tree had no such net (53.9 ps at TT).

A repair was tried on the routed database, ``flow/clock_slew.tcl``
(physical plan, "Clock slew at TT"), wired in at commit 4856b93 as stage
5_5 between the ECO view and the final database and run by ``make final``
in this run's build folder. It gave the net a copy of its BUFx12 for the
north sinks, legalised it (53 fillers placed back around it) and routed
the three touched nets on the whole die, since the ECO stage's cut-down
routing stopped in the router here as in run 18 (a trial of it on this
database ended with the same segmentation fault in
``updateDbAccessPoints``). The whole-die routing did not converge::

  [INFO DRT-0199]   Number of violations = 1473.
  [INFO DRT-0199]   Number of violations = 1361.
  [ERROR DRT-1231] Pin s3_addr\[37\]$_DFF_P_/D does not have access point

It took 44 minutes to that point on 14 threads, against the few minutes
that three nets need, and the pin it stopped on is on a net it had not
touched. The stage was taken out of the flow again, and the script stays
in the tree outside the build. The final database and the sign-off above
are those of the flow without it.

The port repairs
----------------

Three rules of the specification were broken at the ports of release 1.1.
Commit ecdc9a8 repairs them:

- mgmt_in_ready was registered and cleared only by the internal management
  reset, which reached it one edge late, so a word offered in the first
  cycle of a management reset was taken at edge *m* + 3 and never
  answered. It is now loaded through the management reset synchronizer's
  second stage, as the link readies are.
- The pending table kept an entry's age in 16 bits, so the age wrapped
  every 65,536 cycles. Timeouts with limits near FFFFh were mostly missed,
  a limit written after 65,536 cycles of an entry's life found it young
  again, and COUNTER 11 read the life modulo 2^16. The timeout scan now
  sets two marks per entry, when it first sees the age's top bit set and
  when it later sees it clear, and the age used by the compare and by
  COUNTER 11 saturates at FFFFh.
- The table let out one event a cycle and discarded a response's event
  that met a data beat's, uncounted; a timeout that met either was put
  off to the scan's next pass. Events that lose in the table are now
  reported to the checker, which counts them in COUNTER 8 and COUNTER 12,
  and a timeout that loses still marks its entry.

The bench judged the readies during a reset one edge late, so it could
not see the first fault; it now judges them from the first cycle of the
internal reset and the output valids from the next. New bench cases fail
on the released RTL (commit 3910509, built with the bench of commit
078ee31) and pass on ecdc9a8. ``test=resets`` fails 10 times,
``test=errors`` 4 times and the new ``test=timeouts`` at least 40 times
(the bench prints the first 40), for example::

  BENCH FAIL at 6575370: mgmt_in_ready high during management reset
  BENCH FAIL at 6731370: management reset of 8 cycles: read header taken at edge m + 3, before edge r + 3 = m + 11
  BENCH FAIL at 15267370: stale data UQID 392 at edge k and response UQID 391 at k + 3: COUNTER 8 = 1, expected 2
  BENCH FAIL at 12563370: timeout meets stale data: COUNTER 8 = 69 after 69 stale beats and the timeout of UQID 0, expected 70
  BENCH FAIL at 134003370: limit 65,535: COUNTER 8 = 0 between edges 107162 and 107203, expected 1 to 2 timeouts
  BENCH FAIL at 134531370: limit 65,535: COUNTER 11 = 376 after entries of more than 65,535 cycles, expected 65,535 (FFFFh)
  BENCH FAIL at 219239370: limit 65,516: COUNTER 8 = 0 between edges 175352 and 175391, expected 1 to 2 timeouts

The sign-off mutant run
on ecdc9a8 with the first version of these cases left two mutants of the
age marks alive, each acting on one entry index: a mark set at allocation,
and the second mark set one scan after the first. The cases then filled
the table so that an entry lives on every index, and copies of the RTL
with either fault on any index from 0 to 39 fail ``test=timeouts``.

The run
-------

The tree step, global route and the ECO stage, against run 18::

  clock_split: 190 leaf nets over 30 um from their buffer, 190 buffers moved, 279 buffers added
  clock_gate_balance: round 6, 3 gates over 20 ps early, 3 buffered
  clock_port_retap: 7 port registers moved; port registers now -22.4 to +34.1 ps from the mean of 588.0 ps
  [INFO RSZ-0032] Inserted 13630 hold buffers.
  eco: routed: setup -36.0 ps, hold slow 40.4 ps, hold fast 10.5 ps, worst slew 287.5 ps
  eco: setup threshold pass 2, 10 cells to SLVT: setup 7.0 ps, hold slow 40.4 ps, hold fast 10.5 ps, worst slew 287.5 ps

The tree step ended at -61.5 ps of hold at FF, and the global-route
repair brought it to +15.9 ps. Detailed routing took 1 h 50 min on 14
threads, with other jobs beside it, in nine passes (28,759, 5,319, 3,973,
100, 23, 15, 14, 14 and 0 violations); the markers of the fifth pass were
mostly metal spacing to the supply rails. The ECO stage met setup by
96 threshold swaps in place and left the routing and the clock network
unchanged. The worst data slew after routing, 287.5 ps, is within the
flow's 288 ps target, and hold at FF, 10.5 ps, above its 5 ps target.

.. list-table:: Run 18 against run 19
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - flops, synthesized cells
     - 13,948, 63,204
     - 14,034, 63,650
   * - starting utilization in the frozen outline
     - 55.5%
     - 55.7%
   * - hold buffers of the tree step
     - 9,557
     - 13,630
   * - setup at SS, hold at FF, sign-off
     - +2.2 ps, +3.5 ps
     - +7.0 ps, +10.5 ps
   * - port skew at SS, sign-off (62.5 ps allowed)
     - 23.9 ps
     - 36.2 ps
   * - clock slew at TT, sign-off (60 ps allowed)
     - 53.9 ps
     - 64.8 ps, 4 pins over
   * - worst data slew before the ECO
     - 332.4 ps (one net)
     - 287.5 ps
   * - ECO swaps
     - 1 slew driver and 112 setup cells to SLVT
     - 96 setup cells to SLVT
   * - detailed routing, first-pass markers, time (14 threads)
     - 27,677, 1 h 25 min
     - 28,759, 1 h 50 min
   * - logic cells placed, cell area, utilization
     - 88,524, 13,231 um2, 65.9%
     - 88,188, 13,211 um2, 65.8%
   * - power on the workload, IR drop
     - 43.4 mW, 1.21%
     - 43.2 mW, 1.20%
   * - SLVT share, idle power
     - 5.30%, 8.16%
     - 5.09%, 7.83%

The repairs add 86 flops, 80 of them the two age marks of each of the 40
entries, and they raise the starting utilization from 55.5% to 55.7%.

Open
----

- Sign-off fails on the clock slew at TT: 64.8 ps on four sinks of one
  leaf net, against 60 ps. The repair on the routed database did not
  route (above). The next run needs the tree step to split a leaf net by
  its extent or by its estimated sink slew, not only by the distance of a
  sink from its buffer, and a check of clock slew at TT after the tree
  step. Neither was made.
- The router's failures on the routed database (the segmentation fault of
  the cut-down copy, DRT-1231 and slow convergence on the whole die) are
  not traced.
- No release was made of run 19, and no hand-off set was collected.
- The starting utilization (55.7% against 54%) stays a listed miss of the
  floorplan check.
- The SRAM clock pins and the ECO stage's cut-down routing are as in run
  18 (``runs/run18.rst``, Open).
