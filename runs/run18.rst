Run 18: tree legalised before it is measured, leaf split past dummy loads, late port registers moved
=====================================================================================================

Run 18 is ``make signoff`` in a clean checkout of commit cfbab21 with an
empty build folder, started on 22 December 2026 at 19:09. Against run 17
it changes the tree step in three ways (physical plan, "Clock tree"):

- the tree is legalised right after the builder has placed it, so that
  the leaf split, the clock gate balance and the new port step measure it
  where it stays;
- a dummy load (a buffer or inverter that drives nothing) no longer makes
  a leaf net look like a trunk net to the leaf split;
- port registers that arrive more than 30 ps after core_clk's mean are
  moved, a leaf net at a time, to a BUFx4 of their own on an earlier net
  of the same subtree (``clock_port_retap``).

The flow ran clean to the routed database. The ECO stage then found one
net over the 320 ps slew limit, so it skipped its threshold swaps and went
to the full repair, and the routing of the changed nets on a cut-down copy
of the die stopped in the router (below). Commit 90b8b12 lets the ECO
stage answer a slew miss by a threshold swap of the net's driver, and the
run was resumed from its routed database (``make final``, which reran the
ECO stage and everything after it) and then ``make signoff`` on the same
build. Synthesis, placement, the tree, global route and detailed routing
are those of the clean run; the ECO stage, the final database and the
sign-off come from commit 90b8b12.

Verdict
-------

The sign-off command passes every check::

  PASS  clocks       10 of 10 items passed, 927 s
  PASS  rtl          7 of 7 items passed, 1047 s
        note: not a full proof: 117 of 43162 compare points rest on 20000 random cycles (u_dir_pipe.bank_hit[0], u_dir_pipe.bank_hit[1], u_dir_pipe.bank_hit[2] and 114 more)
  SIGNOFF PASS foix_hce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own script of ``make signoff`` passed (scan shift through all eight
chains, the four-state run, the withdrawn-shape check, the floorplan
check with its one listed miss, SLVT share 5.30%, clock skew at all three
corners, idle power 8.16% of full load). The command's figures were
recorded into ``runs/signoff.csv``. The release run of the command on the
same build then passed as well::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS foix_hce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a checkout without the locked limits
beside it; ``signoff lock`` in the working checkout passed.

Why the ports were late
-----------------------

The tree step of run 17 was run again on the same placement, which gave
the same tree (144 leaf nets split, the same balance rounds and 13,469
hold buffers), and measured with ``make clock-skew`` on placement
estimates. The port registers lay -19.0 to +101.5 ps from the mean at SS,
against 90.4 ps extracted at sign-off, so the estimates see the miss. A
second trial wrote the database before and after the detailed placement
that follows the balance::

  before:  clkbuf_1_0_0_core_clk_regs at (90.1, 60.6), clkbuf_0_core_clk_regs at (86.6, 92.2)
           port registers -15.2 to +34.7 ps from the mean at SS
  after:   clkbuf_1_0_0_core_clk_regs at (61.2, 60.8), clkbuf_0_core_clk_regs at (86.6, 118.0)
           port registers -19.0 to +101.5 ps from the mean at SS

The builder had put the ungated tree's root and first level in the SRAM
channel (a placement blockage, x 83 to 89 um), and legalisation moved them
26 and 29 um out of the SRAM array. The first level then drove ten BUFx12
over up to 100 um of wire. Everything that measured the tree (the split,
the balance) ran before that move.

The tree step of run 18
-----------------------

From the tree step's log::

  clock_split: 193 leaf nets over 30 um from their buffer, 193 buffers moved, 278 buffers added
  clock_gate_balance: round 6, 6 gates over 20 ps early, 5 buffered
  clock_port_retap: 1538 port registers of core_clk, latest +90.1 ps from the mean of 634.0 ps, 6 leaf nets with registers over 30 ps late
  clock_port_retap: clknet_3_1_0_core_clk_regs, 7 port registers moved to clkbuf_port_0 on core_clk_regs, +88.4 ps to -1.3 ps
  clock_port_retap: 24 port registers moved; port registers now -19.4 to +22.6 ps from the mean of 634.1 ps
  [INFO RSZ-0032] Inserted 9557 hold buffers.

With the tree legalised first, the balance took six rounds and 67 buffers
(run 17: four rounds, 21 buffers), since the later ungated tree moved the
mean. The tree step ended with hold at FF at -63.8 ps (run 17's: -42.8 ps,
on the same paths into the SRAM write data and the ingress payload
registers), and the global-route repair brought it to +15.0 ps.

Routing
-------

Detailed routing took 1 h 25 min on 14 threads, in eight passes::

  [INFO DRT-0199]   Number of violations = 27677.
  [INFO DRT-0199]   Number of violations = 5324.
  [INFO DRT-0199]   Number of violations = 4136.
  [INFO DRT-0199]   Number of violations = 150.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

The ECO stage
-------------

On the routed, extracted database::

  eco: routed: setup -15.1 ps, hold slow 19.7 ps, hold fast 3.5 ps, worst slew 332.4 ps

Four pins on one net were over the 320 ps slew limit (the INVx1 ``_095076_``
that drives both banks' ``port_tag[18]`` registers and a hold buffer).
With a slew miss the stage went to the full repair, which resized 13 cells
and moved a wire buffer, and its routing of the 33 changed nets on a
cut-down copy of the die then stopped with a segmentation fault inside
the router, after routing, while it wrote its pin access points back to
the database (``odb::dbITerm::setAccessPoint``, called from
``drt::io::Writer::updateDbAccessPoints``). The cause in the router was
not traced. With commit 90b8b12 the stage first swaps the driver of each
net over its slew limit to its SLVT twin::

  eco: slew at u_dir_pipe.g_bank[0].u_bank.port_tag[18]$_DFF_P_/D, driver _095076_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL
  eco: slew threshold pass, 1 drivers to SLVT, 0 slew limits missed: setup -15.1 ps, hold slow 19.7 ps, hold fast 3.5 ps, worst slew 287.5 ps
  eco: setup threshold pass 1, 112 cells to SLVT: setup 2.2 ps, hold slow 19.7 ps, hold fast 3.5 ps, worst slew 287.5 ps

So the stage met timing by 113 swaps in place and left the routing and
the clock network unchanged. Hold at FF, 3.5 ps, is under the flow's own
routed target of 5 ps (physical plan, "Repair margins"); the hold swaps
pass swapped no cell, and the sign-off bar is 0. The worst data slew before the
ECO, 332.4 ps, is over both the flow's 288 ps target and the limit.

.. list-table:: Run 17 against run 18
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - port skew, sign-off (62.5 ps allowed)
     - 90.4 ps at SS, 8 registers over
     - 23.9 ps
   * - port register spread, own script, SS / TT / FF
     - -24.8 to +88.8 / -22.1 to +77.7 / -19.9 to +72.1 ps
     - -28.6 to +20.3 / -19.7 to +13.1 / -14.0 to +11.0 ps
   * - clock slew at TT, sign-off (60 ps allowed)
     - 99.1 ps, 13 pins over
     - 53.9 ps
   * - leaf nets split, buffers added by the split
     - 144, 212
     - 193, 278
   * - balance buffers, port buffers
     - 21, none
     - 67, 6 (24 port registers moved)
   * - hold buffers of the tree step
     - 13,469
     - 9,557
   * - setup at SS, hold at FF, sign-off
     - +4.3 ps, +6.9 ps
     - +2.2 ps, +3.5 ps
   * - worst data slew at SS before the ECO
     - 299.7 ps
     - 332.4 ps (one net)
   * - ECO swaps
     - 152 to SLVT
     - 1 slew driver and 112 setup cells to SLVT
   * - detailed routing, first-pass markers, time (14 threads)
     - 26,302, 1 h 22 min
     - 27,677, 1 h 25 min
   * - logic cells placed, cell area, utilization
     - 87,583, 13,150 um2, 65.6%
     - 88,524, 13,231 um2, 65.9%
   * - starting utilization in the frozen outline
     - 55.5%
     - 55.5%
   * - power on the workload, IR drop
     - 43.3 mW, not recorded here
     - 43.4 mW, 1.21%

Open
----

- The run is not one clean run of a single commit: synthesis to detailed
  routing are commit cfbab21's from an empty build folder, the ECO stage
  and everything after it commit 90b8b12's on that build. No run of
  90b8b12 from an empty build folder was made.
- The router's segmentation fault in the ECO stage's cut-down routing is
  not traced; repairs that need routing stay unusable until it is.
- Hold at FF (+3.5 ps) and the worst data slew before the ECO (332.4 ps)
  miss the flow's own routed targets of 5 ps and 288 ps.
- The starting utilization (55.5% against 54%) stays a listed miss of
  the floorplan check.
- The SRAM clock pins still arrive about 170 ps after the registers that
  drive their write data at FF (tree step, placement estimates), which
  leaves the largest hold repairs on the SRAM inputs.
- The clock skew script was changed to share the port-register trace with
  the tree step. It was seen to fail on run 17's tree step (-19.0 to
  +101.5 ps at SS) and to pass on run 18's.
