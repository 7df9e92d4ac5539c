Releases
========

1.0
---

Release 1.0 is the hand-off of run 16 (tag ``v1.0``). The RTL is that of
commit b8564f7 and the flow that of commit e5299b2; the commits between
e5299b2 and the tag change only documents and records. The database came
from ``make signoff`` in a clean checkout, with an empty build folder, on
22 December 2026, and the set was collected by ``make handoff RUN=run16``.

The release is not signed off. The sign-off command gave SIGNOFF FAIL on
two checks and passed the other 25:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - clocks, port skew at SS
     - 71.5 ps against 62.5 ps, 141 of 1,154 port registers over
     - the tree step does not balance the port registers against the
       mean arrival; the ECO may not edit the tree
   * - clocks, clock slew at TT
     - 101.8 ps against 60 ps at one register
     - the register was legalized 105 um from its leaf net after the
       tree was built
   * - rtl
     - 384 outputs and 3,610 registers not proven against the RTL
     - 789 registers that synthesis recoded have no partner by name

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +2.1 ps, +5.8 ps
   * - lookup, alternating, worst stream
     - 4, 1,000 and 2,000 cycles
   * - placed instances, utilization
     - 85,103, 64.1%
   * - die
     - 152.28 x 197.64 um (30,097 um2)
   * - IR drop, workload power at TT
     - 1.20%, 42.7 mW (34.5 mW in the SRAMs, estimate)
   * - DRC, LVS, routing
     - clean

The hand-off set holds the routed database (ODB, DEF), GDS, LEF, Liberty
at SS, TT and FF, the logical and physical netlists, SPEF at each
extraction corner, the func and shift SDC, the pin order, this project's
rebank note and integration notes, and a manifest of sizes and SHA-256
sums with the commit and run. Each view was read back by the tool that
consumes it (:doc:`../runs/handoff_readback`). ``signoff run --release``
was not run, since two checks fail.
