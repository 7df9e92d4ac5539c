Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases came from a later reading of the plan and the
requirements. Each case that held is listed with the fix and the test or
run that covers it. A bench run is named by its plusargs (``test=NAME``).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The pending table allocated an entry for a GO, which the device never
       answers, so the line waited for good and the table filled after 32
       device reads.
     - high
     - A GO needs no entry; entries are for snoops and write pulls. Egress
       never lets an H2D snoop leave ahead of an earlier GO.
     - bench ``test=agents`` (100 device reads, then an agent RdOwn to each
       line; a snoop queued behind a GO while h2d_rsp_ready is low)
   * - R2
     - Victim choice could take a line with a snoop or pull in flight and
       send a second snoop for it.
     - high
     - Victim choice skips busy ways; four busy ways hold the request. A
       way is busy while an entry or a write-back register will write its
       final entry (since C1, found by the pending table's compare at S3,
       no longer a bit in the way).
     - pipeline model; bench ``test=victims``, with
       ``victim_behind_allocation`` for a miss one and two bank-0 slots
       behind the agent RdOwn that opens the busy way's entry
   * - R3
     - A DirtyEvict that crossed a host snoop was replayed against device I
       and its bogus data was checked and applied.
     - medium
     - An eviction that finds the device at I, or misses, gets its GO and
       changes nothing; its data must be bogus and is neither checked nor
       applied.
     - message model; bench ``test=races``
   * - R4
     - With the device holding every way of a set, a miss took three or four
       passes and both throughput goals failed.
     - medium
     - The new line takes the victim's way at once and the victim's state
       moves into its entry, which its response retires without a pass.
     - bench ``test=workload`` (worst stream, device keeps every line)
   * - R5
     - Gated branches saw no clock during reset and left reset unknown.
     - high
     - Reset forces every clock gate of its domain open.
     - Icarus four-state run after reset (``make x-check``, passes); the
       sign-off command's gate-level runs of the synthesized and the routed
       netlist of run 12 from random, zero and one starts (gatesim, every
       bench run passes)
   * - R6
     - The management crossing returned stale data or hung after one
       domain's reset, and mgmt_in accepted packets during a core reset.
     - high
     - Alive flags, idle halves while either side is down, no reset on the
       bundles, an error packet for an access cut by a core reset,
       mgmt_in_ready low during a core reset and from the first cycle of a
       management reset.
     - bench ``test=resets`` (with a read header offered from the first
       cycle of management resets of 8, 10 and 12 cycles)
   * - R7
     - The replay queue had no bound at admission, so a held transaction
       could vanish.
     - high
     - Replay slots are an arbiter credit.
     - pipeline model (deadlock); bench ``test=replay`` (same-line stream
       with snoop answers delayed 200 ns)
   * - R8
     - Agents enabled during the post-reset sweep read unswept sets.
     - medium
     - Nothing issues until the sweep is done.
     - bench ``test=races`` (agent enable and a device request in the first
       cycle after a core reset ends)
   * - R9
     - Port registers of one channel sat on differently gated branches,
       150 to 200 ps apart, and the first beat after idle was lost.
     - high
     - One gate per inbound channel enabled from the valid pin or the held
       valid; gated subtrees balanced; port registers within 60 ps of the
       mean.
     - bench ``test=first_beat`` (passes); ``make clock-skew`` on run
       12's final database (every port register within 39.5 ps of the mean
       at SS, 29.5 at TT, 24.7 at FF, extracted parasitics); the sign-off
       clocks check on run 12 (port skew 40.1 ps at SS against 62.5,
       passes)
   * - R10
     - A 125 x 165 um core was 58% full, not 54%.
     - high
     - Core sized from the synthesized area at 54% with flops counted as
       scan flops.
     - own floorplan check in CI on the placed design
   * - R11
     - The band left for S3, S4, the pending table, arbiter and agents was
       80% full.
     - medium
     - Agents, arbiter and S0 in the west column; S3, S4 and the pending
       table in the north band; halos of 2 um or less.
     - placement density map in runs/ (run 6); global route of run 12 with
       no overflow on any layer (M2 and M3 55% used) and detailed routing
       with no violation

Lesser observations
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - case
     - resolution
     - covered by
   * - The bench cannot look inside the block.
     - Lookup latency is timed port to port, less the fixed stage counts of
       the interface specification and the bank-phase wait.
     - bench ``test=workload``
   * - A device that never answers a snoop hangs its line.
     - An entry older than the timeout limit raises one timeout event.
     - bench ``test=replay`` (a snoop answered 200 ns late, and write pulls
       held past limits around their life); bench ``test=timeouts`` (limits
       of FFFFh and 65,516 with an entry open on every index, a limit
       written after 71,032 cycles, timeouts that meet stale data and
       responses, short lives on every index)
   * - Device behaviour across a core reset, stale messages, and the version
       kept when a BISnp takes a line from an agent in M were open.
     - Settled in the specification (Resets; BISnp).
     - bench ``test=resets``, ``test=random``
   * - Region registers reset to base 0 and mask 0 match everything.
     - Each region has an enable bit that reset clears.
     - bench ``test=regions``
   * - The version is 8 bits, so data exactly 256 versions old passes.
     - Accepted and stated in the specification.
     - none: a known limit of the check
   * - A pending entry lives about 40 cycles, so 20 to 24 entries may do.
     - PENDING_ENTRIES is 40, within 24 to 48, set by the victim stream of
       C3.
     - bench ``test=workload`` (victim-alternating stream)
   * - The north edge holds about 640 pins in about 131 um.
     - Pins spread over the whole edge at two to three tracks.
     - own floorplan check (pin sides)

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - resolution
     - covered by
   * - C1
     - Evictions and snooped requests take two directory passes, so a stream
       of DirtyEvicts in one bank takes about four cycles each.
     - medium
     - The case holds: 1,000 DirtyEvicts of device-held lines in one bank
       took 3,992 cycles against 2,000. The first pass now writes nothing
       and records the hit way in its entry. When the device has answered,
       the table builds the final entry, frees the entry and holds the
       write in the bank's write-back register, which takes the write slot
       of the next issue slot whose transaction writes nothing (or an empty
       slot that the arbiter leaves after eight refusals). Busy ways come
       from the table. One read slot per eviction or snooped request.
     - bench ``test=workload`` (DirtyEvict stream and the stream kinds of
       the specification); bench ``test=replay``, ``final_write_replay``
       (a RdOwn held on the entry of another agent's RdOwn, answered after
       0 to 4 cycles, alone and beside writing hits); pipeline model
   * - C2
     - A DirtyEvict that finds the device at S after a snoop (RspSFwdM) was
       called an error, though CXL.cache requires its data to be bogus.
     - medium
     - DirtyEvict at S requires bogus data, applies nothing and sets the
       device to I; CleanEvict always gets GO_WritePull_Drop.
     - message model; bench ``test=races``
   * - C3
     - 32 entries cannot cover a 40 ns round trip plus the stages inside
       the block at one exchange a cycle.
     - medium
     - The case holds, and the egress credits limit the same stream. A
       bank-alternating stream that evicts a device-held line on every
       request took 1,250 cycles for 1,000 at 32 entries and 1,000 at 40
       entries with egress queues of 10. PENDING_ENTRIES is 40.
     - bench ``test=workload`` (victim-heavy alternating stream, part of
       ``alternating_cycles``)
   * - C4
     - Reset asserted asynchronously into synchronous-reset flops could send
       a GO with a cleared CQID.
     - high
     - Both edges of each reset pass the two-flop synchronizer; a reset
       pulse lasts at least 8 cycles.
     - bench ``test=resets``; timing of the reset net as a single-cycle
       path
   * - C5
     - A short core reset let the core perform a write that the management
       side had already answered with an error.
     - high
     - A side sets its alive flag only after it has seen the other side's
       flag low and the other side's synchronized req or ack low.
     - bench ``test=resets`` (8-cycle core reset at several phases of an
       access)

Review of the final writes
--------------------------

The change that gives an eviction or a snooped request one directory pass
(C1) was reviewed in the same way, by a reviewer who had only the
requirements and the changed plan. Bank 0 has its S0 and S4 in odd cycles in
these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - resolution
     - covered by
   * - F1
     - The last DirtyEvict of a run leaves its final write in the bank-0
       write-back register, and an empty slot takes it with no transaction
       in the pipeline. If the directory gate opened only on stage valid
       bits, S5, the port register and the SRAM would see no clock and the
       way would keep the old version.
     - high
     - The directory gate also opens whenever a write-back register offers
       its write to S4, and S5, port and history valid keep it open until
       the write is done. The pending-table gate stays open while either
       write-back register is valid. The RTL was written so; the plan now
       says it.
     - bench ``test=workload`` (DirtyEvict stream ends in empty slots, and
       the device-read stream after it reads every line at its next
       version; the idle clock check sees every gate closed afterwards)
   * - F2
     - Read as one table read port for the data lookup and the move, an
       alternating DirtyEvict stream lets no move win while beats arrive
       each cycle, so the table fills and the stream takes about 3,000
       cycles for 1,000.
     - high
     - The case does not hold on the design: the data lookup has a read
       port of its own, and only events share the move's port. The plan now
       names both ports. No area is added.
     - bench: alternating DirtyEvict stream and snooped stream with
       forwarded data (stream kinds of the specification)
   * - F3
     - A same-set stream of snooped RdOwn, or of DirtyEvicts, of
       device-held lines has at most four exchanges open (one per way), so
       it goes at four per round trip, about 12,500 cycles for 1,000.
     - medium
     - The case holds and is a bound of the design. The specification
       exempts same-line and same-set streams of the kinds that wait for
       the device from the throughput goals and gives the bound.
     - none: stated in the specification (Verification figures)
   * - F4
     - With TIMEOUT at 200, sixteen completed pull entries wait behind
       write-back registers refused by a stream of writing RdOwn hits, and
       the later ones log timeout events against a correct device.
     - medium
     - A completed entry is no longer timed out. COUNTER 11 is defined as
       the longest entry life, which includes the wait.
     - bench ``test=replay``, ``timeout_behind_writes`` (TIMEOUT 200,
       sixteen bank-0 DirtyEvicts with their data 32 cycles late while four
       agents send writing RdOwn hits: longest entry life 367 cycles, no
       event, every line read back at its next version)
   * - F5
     - Under the fallback write-slot rule, a held RdOwn that matches the
       write-back register is replayed into every third slot. If held slots
       broke the count of refusals, the register would never get its empty
       slot and the line would wait for good.
     - medium
     - The count is of every S4 slot in which the register waits and its
       write is not taken, held slots included. The RTL counts so.
     - pipeline model (cover of the empty slot); bench ``test=replay``,
       ``starved_final_write`` (agent 0's RdOwn held on the final write of
       its own SnpData while agents 1 to 3 send writing hits in bank 0: its
       SnpInv within 60 cycles of the answer, measured 19, no event, version
       1 read back)
   * - F6
     - 175 um2 more on the frozen outline takes the starting utilization
       from 53.8% to 54.4%, past a reading of 54% as a bound, and the cell
       base of 67,026 matches no recorded synthesis.
     - low
     - The case held for the plan's S2 busy compare, which synthesized to
       10,015 um2 of cells with flops as scan flops, 54.50% on the frozen
       outline. The busy ways now come from the bank and set part of the S3
       line compare: 67,978 cells, 9,926 um2, 54.2% on the RTL of run 12
       (67,035 cells), and 65,394 cells, 9,808 um2, 53.8% with the later
       register-file and egress select changes. Keeping OA211x2 and AO221x1
       out of mapping takes it to 54.43%, inside the floorplan check's
       54 +/- 0.5% (Detailed routing time record, "Open"). That netlist has
       not been placed.
     - ``make synth`` and the floorplan's own area sum; ``make
       check-floorplan`` on run 13's placement (53.8% at the start)
   * - F7
     - A sweep that kept the bank phase would take 512 cycles, not 256.
     - low
     - The sweep writes all four ways of a set in both banks every cycle,
       outside the phase. Unchanged in the RTL; the specification now says
       it.
     - bench ``test=resets`` (a request in the first cycle after the sweep)
