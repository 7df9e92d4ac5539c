Releases
========

1.3
---

Release 1.3 is the hand-off of run 21 and is signed off: the sign-off
command gave SIGNOFF PASS on all 27 checks that apply (seven not
applicable, with their reasons). It carries the port repairs of commit
ecdc9a8 and the register file of commit 0227090, whose fields load their
reset through the write path and sit behind clock gates, which takes the
starting utilization from 55.7% to 54.8%; nothing at the ports changed.
The design and flow are those of commit 0227090, and the release is the
commit that adds this entry (tag ``v1.3``). The run was ``make signoff``
in a clean checkout of 0227090 with an empty build folder on 23 December
2026; it was stopped once during extraction of the routed database and
started again in the same checkout, which ran extraction and every later
stage again (:doc:`../runs/run21`). The set was collected by ``make
handoff RUN=run21`` and read back (:doc:`../runs/handoff_readback`).
``signoff run signoff/foix_hce.toml --release`` on the same build gave
SIGNOFF PASS (28 checks passed, the 22 recorded figures among them), and
``signoff lock`` in the working checkout passed.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +3.6 ps, +5.5 ps
   * - port skew, clock slew at TT
     - 25.3 ps (62.5 allowed), 43.5 ps (60 allowed)
   * - lookup, alternating, worst stream
     - 4, 1,000 and 2,000 cycles
   * - logic cells placed, utilization
     - 86,184, 65.0%
   * - die
     - 152.28 x 197.64 um (30,097 um2)
   * - IR drop, workload power at TT
     - 2.01%, 43.2 mW (estimate)
   * - SLVT share, idle power
     - 5.30%, 8.25% of full load
   * - coverage, mutants
     - 99.2% lines, 97.8% branches; 29 of 30 and 20 of 20 caught
   * - DRC, LVS, routing
     - clean

Open items:

- The starting utilization is 54.8% against the specification's 54%, in
  the frozen outline; the floorplan check lists it as a miss and holds it
  to 55.5% at most.
- Hold at FF is +5.5 ps inside the block alone; the block was not timed
  flat inside a top.
- The IR drop rose from 1.20% to 2.01%, at one short row that holds clock
  buffers near the root of the tree, within the 3% limit; why run 20 read
  less was not traced.
- Detailed routing took 3 h 45 min, against 1 h 23 min in run 20; the
  cause was not traced.
- The ECO stage's routing of changed nets stopped in the router on run
  18's and run 19's databases, so repairs that need routing are not
  usable; run 21 needed none.

1.2
---

Release 1.2 is the hand-off of run 20 and is signed off: the sign-off
command gave SIGNOFF PASS on all 27 checks that apply (seven not
applicable, with their reasons). It carries the port repairs of commit
ecdc9a8 (management reset ready, entry age saturated at FFFFh, table
events that lose in their cycle counted) and the clock slew stage on the
global route. The design and flow are those of commit 8f730a6, and the
release is the commit that adds this entry (tag ``v1.2``). The run was
``make signoff`` in a clean checkout of 8f730a6 on 23 December 2026,
whose build folder held run 19's databases from synthesis to global
route with stamps that matched; every later stage ran in that checkout
(:doc:`../runs/run20`). The set was collected by ``make handoff
RUN=run20`` and read back (:doc:`../runs/handoff_readback`).
``signoff run signoff/foix_hce.toml --release`` on the same build gave
SIGNOFF PASS (28 checks passed, the 22 recorded figures among them), and ``signoff lock`` in the working
checkout passed.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +5.6 ps, +10.2 ps
   * - port skew, clock slew at TT
     - 35.1 ps (62.5 allowed), 44.9 ps (60 allowed)
   * - lookup, alternating, worst stream
     - 4, 1,000 and 2,000 cycles
   * - logic cells placed, utilization
     - 88,190, 65.8%
   * - die
     - 152.28 x 197.64 um (30,097 um2)
   * - IR drop, workload power at TT
     - 1.20%, 43.2 mW (estimate)
   * - SLVT share, idle power
     - 5.08%, 7.84% of full load
   * - coverage, mutants
     - 99.2% lines, 97.9% branches; 29 of 30 and 20 of 20 caught
   * - DRC, LVS, routing
     - clean

Open items:

- The starting utilization is 55.7% against the specification's 54%, in
  the frozen outline; the floorplan check lists it as a miss.
- The stages from synthesis to global route were built in run 19's
  checkout of ecdc9a8; no run of 8f730a6 from an empty build folder was
  made.
- The ECO stage's routing of changed nets stopped in the router on run
  18's and run 19's databases, so repairs that need routing are not
  usable; run 20 needed none.

1.1
---

Release 1.1 is the hand-off of run 18 and is signed off: the sign-off
command gave SIGNOFF PASS on all 27 checks (seven not applicable, with
their reasons). The design and flow are those of commit 90b8b12, and the
release is commit 6732f31 (tag ``v1.1``); the commits after it change
only documents and records. Synthesis to
detailed routing ran in a clean checkout of commit cfbab21 with an empty
build folder on 22 December 2026. The ECO stage then stopped in the
router, and the run was resumed from its routed database at 90b8b12,
which answers the one slew miss by a threshold swap
(:doc:`../runs/run18`). The set was collected by ``make handoff
RUN=run18`` and read back (:doc:`../runs/handoff_readback`).
``signoff run signoff/foix_hce.toml --release`` on the same build gave SIGNOFF PASS (28 checks passed, the recorded figures among them; the lock check was not applicable there, since the build checkout has no locked limits beside it, and ``signoff lock`` in the working checkout passed).

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +2.2 ps, +3.5 ps
   * - port skew, clock slew at TT
     - 23.9 ps (62.5 allowed), 53.9 ps (60 allowed)
   * - lookup, alternating, worst stream
     - 4, 1,000 and 2,000 cycles
   * - logic cells placed, utilization
     - 88,524, 65.9%
   * - die
     - 152.28 x 197.64 um (30,097 um2)
   * - IR drop, workload power at TT
     - 1.21%, 43.4 mW (estimate)
   * - SLVT share, idle power
     - 5.30%, 8.16% of full load
   * - DRC, LVS, routing
     - clean

Open items:

- The starting utilization is 55.5% against the specification's 54%, in
  the frozen outline; the floorplan check lists it as a miss.
- Hold at FF (+3.5 ps) is under the flow's own routed target of 5 ps.
- The ECO stage's routing of changed nets stopped in the router on this
  database, so repairs that need routing are not usable.
- No run of commit 90b8b12 from an empty build folder was made.

1.0
---

Release 1.0 is the hand-off of run 16. The RTL is that of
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
