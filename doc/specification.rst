foix-hce specification
======================

foix-hce is the coherent host emulation engine of a CXL Type-2 device
exerciser. It plays the host on one x16 test port. Four emulated caching
agents generate traffic, the engine answers the device's CXL.cache requests
and CXL.mem back-invalidate snoops (BISnp), and every device response and
64-byte payload is checked against a shadow directory of 2,048 lines. The
exerciser carries two engines, one per test port.

This release rebanks the directory onto eight 256x64 SRAMs, one per way and
bank, and closes the block flat on ASAP7 at 800 MHz. The ports and registers
are specified in :doc:`interface`, the floorplan and clocking in
:doc:`physical`, and the chip-level notes in :doc:`integration`.

Normal operation
----------------

Every inbound message is registered at the west edge, and inbound addresses
are decoded against eight regions. Device requests, BISnp messages and the
agents' requests meet at the arbiter, which issues at most one transaction a
cycle into the directory pipeline. The pipeline reads all four ways of the
line's set, decides the coherence action, answers on the north edge and
writes the updated way back. An exchange that needs a message back from the
device (a snoop or a write pull) occupies a pending-line entry until the
device answers. When the answer changes the line, the table builds the line's
final entry from the entry and the answer, and writes it into the directory
through a write slot that no transaction uses, so the exchange costs one read
of its bank. Device data is checked against the payload that the directory's
version predicts.

Line addresses and the directory
--------------------------------

A line address is A[51:6], 46 bits. A line maps to bank A[6], set A[14:7]
within the bank and tag A[51:15] (37 bits), so a sequential stream
alternates banks. Each bank has 256 sets of four ways, and each way of a
bank is one 256x64 SRAM, one set per row.

.. list-table:: Way entry
   :header-rows: 1

   * - bits
     - field
   * - 36:0
     - tag
   * - 44:37
     - MESI state of agents 0 to 3, two bits each (agent 0 in 38:37)
   * - 46:45
     - device's expected state
   * - 54:47
     - version
   * - 55
     - valid: the line is tracked, even if nobody holds it
   * - 62:56
     - zero
   * - 63
     - even parity over bits 62:0

A way holds no busy flag. Whether a line has a device exchange in flight,
and so must not be chosen as a victim, is known from the pending-line table
alone (Final writes).

A way whose parity fails is treated as invalid. It never hits, victim
choice may take it, and the transaction that read it logs a parity event
(0Ah) when it completes at S4.

States are encoded I = 0, S = 1, E = 2, M = 3. The device's expected state
is I, S or E. E covers M, because the device may write an exclusive line
without telling the host, so the code for M is never stored for the device.

A line's payload is a function of its address and an 8-bit version. The
version steps by one whenever a new value of the line is created: when an
agent is granted M, and when the device returns dirty data. A line that
leaves the directory takes its version with it, and a line that is
allocated again starts at version 0. Versions wrap, so data exactly 256
versions old passes the payload check.

Directory pipeline
------------------

Each macro is single-ported. A global phase bit is 0 in the first cycle
after the core reset is released and toggles every cycle. Bank *b* reads in
cycles whose phase is *b* and writes in the others. A transaction for bank
*b* is in S0 in a cycle whose phase is not *b*, so the arbiter issues a
bank-alternating stream at one transaction a cycle and a single-bank stream
at one every two cycles.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - S0 issue
     - 0
     - registered transaction from the arbiter
   * - S1 address
     - 1
     - the bank port register drives address and chip enable of the four
       macros, which capture at the end of the cycle
   * - S2 read
     - 2
     - the macros read, each way's tag is compared beside its macro, and the
       hit vector and the four entries are registered with their parity
   * - S3 merge
     - 3
     - every write to the same bank that is captured after this read is
       merged in, newest first; hit way, state and victim are registered.
       The lookup ends here, four cycles after S0
   * - S4 update
     - 4
     - coherence decision, new state and version, messages to egress,
       pending-table compare, hold, and entry allocation
   * - S5 write
     - 5, 6
     - the update, or a final write from the bank's write-back register,
       reaches the bank port register in cycle 5, which drives the write in
       cycle 6, a write phase of the bank

Under the bank phase, only two writes to a bank can be captured after a
read and before that transaction's own S4: the S5 write of the same-bank
transaction two cycles ahead, and the one four cycles ahead, held in a
history register. S3 merges exactly those two.

The pipeline never stalls after S0. A transaction is issued only when every
egress queue has room for its worst-case output (each queue holds 10
messages, its output register included, because a credit returns about ten
cycles after it is taken, from S0 through S4, the queue and the port), when
a replay slot is free for it, and after the post-reset sweep. A transaction
that is held at S4 writes nothing, sends nothing and goes to the replay
queue.

Write slots
~~~~~~~~~~~

Every issue slot of a bank owns one read, captured in cycle 1, and one
write, captured in cycle 6. A transaction that hits or allocates a way uses
its write, even when the way does not change. The write is left unused when
the slot is empty, when the transaction is held, for a miss that allocates
nothing, and for RdCurr, BISnpCur, an error, or a first pass that snoops the
device or pulls dirty data. In that case S4 loads the final write waiting in
the bank's write-back register into S5 instead, and it goes on to the bank
exactly like a transaction's own write. S3 therefore still merges two
writes, from S5 and the history register, whatever their source.

For example, in a stream of DirtyEvicts in one bank, each first pass reads
its set in the read of its slot, sends GO_WritePull and writes nothing. Its
data arrives some forty cycles later, and the final write takes the write of
whichever DirtyEvict is at S4 then. Each eviction costs one slot, or two
cycles.

A write-back register can wait behind transactions that all write. The
table counts, for each bank, the S4 slots in which the register holds a
write that is not taken, whatever the reason. At the eighth, the arbiter
leaves the next issue slot of that bank empty, and the write is taken at the
latest six cycles later, when that empty slot reaches S4. The count starts
again after every write taken and every empty slot asked for, so a stream
loses at most one slot in nine to it, and only while a final write waits.

A final write that is taken in an empty slot finds no transaction in the
pipeline to keep its clock running. The clock gate of the directory branch
(S4, S5, the bank port registers and the SRAMs) is therefore also opened in
every cycle in which a write-back register offers its write to S4, and the
S5, port register and history valid bits keep it open until the write is
done. The pending table's gate stays open while either write-back register
holds a write.

Victim choice
~~~~~~~~~~~~~

A miss that allocates takes, among the ways that are not busy, the first
invalid way, else the first valid way that no agent and not the device
holds, else the first way at or after the bank's round-robin pointer that
is not busy, and the pointer then moves past it. The pointer moves only on
such a miss, but it moves at S3, so also for a miss that S4 then holds.
Reset sets it to way 0. A request whose four ways are all busy is held.

A way is busy while a pending entry or a write-back register will write a
final entry into it (Final writes). The busy ways of the set are found at S3,
from the bank and set part of the table's line compare (every snoop or pull
entry and both write-back registers) and from the allocation registered in
that cycle, which the same-bank transaction two cycles ahead made and the
table does not hold yet. A final write that is still in its write-back
register at S3 makes its way busy, because S3 does not merge it. One taken
a cycle earlier is already in S5, where the merge finds it.

The victim's agents lose the line at once. When the device holds the victim
(S or E), the new line is written into the way at once, and the victim's
address, states and version move into a pending entry with a SnpInv to the
device. The victim's response and data free that entry without another
pass through the directory, so a miss takes one pass whatever the device
holds.

Pending-line table
------------------

An entry is allocated at S4 when a transaction needs a device message back:
a snoop to the device, for an agent's request or for a victim, or a write
pull. The entry index is the UQID of the host's snoop or pull, so the
device's responses and data find their entry by UQID. A GO needs no entry.
``PENDING_ENTRIES`` is 40. Every size from 24 to 48 is correct, but the
throughput goals need at least 39 entries (below).

.. list-table:: Entry kinds
   :header-rows: 1

   * - kind
     - allocated for
     - ends with
   * - snoop
     - an agent's Read that finds the device at E (SnpData), an agent's
       RdOwn that finds the device at S or E (SnpInv)
     - a final write
   * - pull
     - a DirtyEvict that finds the device at E
     - a final write
   * - victim
     - a miss whose victim the device holds (SnpInv)
     - nothing
   * - bogus pull
     - any other DirtyEvict
     - nothing

The size follows from an entry's life. On a bank-alternating stream in which
every request evicts a line that the device holds, one entry is allocated a
cycle. With a 40 ns round trip at the ports (32 cycles), an entry lives 37
cycles, because the egress queue and output register, the input register
and ingress, and the free-entry choice add five. A replayed request reuses
an entry about every 39 cycles, so the stream runs at about
``PENDING_ENTRIES`` / 39 transactions a cycle, up to one. At 24 entries it
takes about 1,630 cycles for 1,000 transactions against its bound of 1,000,
while every other stream still meets its bound. The bench measures it
(``test=workload``, victim-heavy alternating stream). An entry that ends
with a final write is freed in the same cycle as a victim entry would be
while its bank's write-back register keeps up, so a stream of snooped agent
requests needs no more entries.

At S3 the transaction's line address is compared with every valid entry,
with the allocation registered in that cycle, and with both write-back
registers, and the result is registered for S4. The same compare gives
victim choice its busy ways. At S4 a match with an entry
that has been freed since is dropped when the entry was a victim or a bogus
pull, which leave nothing to write. A match with a snoop or pull entry that
has been freed since still holds, because its final write has only just
moved into the write-back register. S4 also compares the line with the
allocation made in the previous cycle. Under the bank phase that compare
cannot hit, because two transactions for one line share a bank and reach S4
two cycles apart, and it is kept as a guard. An allocation is registered at
S4 and written into the table a cycle later, and the free-entry choice,
which is made a cycle ahead, skips it. A transaction that needs an entry
when none is free is held too.

The compare, the hold decision and the allocation at S4 form a loop of one
cycle that cannot be pipelined. The matches with the write-back
registers and with freed snoop or pull entries come from registers and join
the reduction of the table's matches, so they add no depth to the loop.
Nothing is forwarded at S4, since device answers do not pass through the
pipeline.

A held transaction waits in the replay queue for the entry that it matched.
When it matched only a write-back register or a snoop or pull entry freed
since S3, it is eligible at once and is replayed until the final write has
been taken. A transaction held on an entry that is freed in the same cycle
is eligible at once.

Final writes
~~~~~~~~~~~~

A snoop or pull entry records the hit way of its first pass along with the
line's address and version, and that pass writes nothing to the directory.
While the entry is open the line's way cannot change: every transaction for
the line is held, and victim choice skips the way. The final entry is
therefore a function of the entry and the device's answer alone. With *v*
the line's version at the first pass:

.. list-table::
   :header-rows: 1

   * - exchange
     - agents after
     - device after
     - version after
   * - agent Read, SnpData
     - requester S when the device answered RspSHitSE or RspSFwdM, else E;
       others I
     - S or I, as the response says
     - *v* + 1 with forwarded data, else *v*
   * - agent RdOwn, SnpInv
     - requester M, others I
     - I
     - *v* + 1, and one more with forwarded data
   * - DirtyEvict at E
     - all I
     - I
     - *v* + 1

The other agents hold nothing in the first and last rows, because the
directory never records an agent beside a device at E. The tag comes from
the address, valid is set and parity is computed afresh.

When an entry has everything that it waits for, the table builds its final
entry and moves it into the write-back register of the line's bank, which
frees the entry. Each cycle the table picks the lowest completed snoop or
pull entry, counting the response and data that arrive in that cycle. In the
next cycle it reads that entry, builds the final entry and loads it into the
write-back register, when that register is empty or its write is taken in
the same cycle. Otherwise the entry stays and is picked again two cycles
later. The table has two wide read ports. One reads the entry of each
arriving data beat for its payload check and serves nothing else. The other
is shared by the move and by the events, which need an entry's line
address. An event goes first, and the move waits likewise. Events come only
from errors and timeouts, so an entry is normally freed in the cycle after
its last message reaches the table, as a victim entry is.

The write-back register of bank *b* offers its write in every cycle in which
S4 holds bank *b*, the cycles whose phase is not *b*, and the write is taken
when the S4 transaction writes nothing (Write slots). The register holds the
line as an entry does. The S3 compare covers it, a transaction that matches
it is held, and victim choice treats its way as busy.

Timeout
~~~~~~~

An entry older than the timeout limit (a register, in cycles, 0 for none)
raises one timeout event and stays valid. The table checks one entry a cycle
in turn, and the check takes three cycles (read the entry's time, compare
its age, raise the event), so the event can come up to PENDING_ENTRIES + 2
cycles after the limit passes. A timeout event that the table raises in the
same cycle as a data or response event is dropped (Checker, counters and
event log), but it still counts as the entry's one timeout, so the entry
does not time out again. A completed entry is not timed out, since the
device owes it nothing more and only its move to the write-back register may
be waiting. A write-back register has no timeout, because its write is taken
within a bounded time.

Replay queue
~~~~~~~~~~~~

The replay queue has eight slots for transactions that were held at S4, each
kept with the index of the entry that it waits for (or none, when it waits
for a free entry, a free way or a final write). A transaction waiting for an
entry becomes eligible when that entry is freed; one waiting for anything
else is eligible at once. Eligible replays go by the age of their first
hold, and a replayed transaction keeps its slot and its age. The oldest
eligible replay of each bank is chosen a cycle before the arbiter considers
it. Replays go ahead of new requests. New requests issue only while the free
replay slots outnumber the transactions in S0 to S4 that could be held, and
a replayed transaction keeps its slot until its S4 decides.

Arbiter order
~~~~~~~~~~~~~

Nothing issues while the post-reset sweep runs, which writes through the
banks' write ports. Then each cycle the arbiter considers, in order:
replays, BISnp, device requests, then the four agents round-robin. A
candidate whose bank is not in phase is passed over for one that is. In a
cycle in which the write-back register of the bank in phase has asked for an
empty slot, nothing is issued.

Device responses and data never enter the pipeline. They go to the table
directly, and entries drain through the write-back registers, which the
empty slots above guarantee a write.

Coherence actions
-----------------

The tables give the action at S4 for each transaction against the line's
merged state. "Others" are the agents other than the requester. Where the
device must be snooped, the pass allocates an entry, sends the snoop and
writes nothing. The final write sets the line's state once the device has
answered (Final writes).

Device requests
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - request
     - agents
     - device
     - messages
   * - RdShared
     - M and E become S
     - S
     - GO-S and data at the current version
   * - RdAny
     - M and E become S
     - E if no agent holds the line after, else S
     - GO-E or GO-S and data
   * - RdOwn
     - all become I
     - E
     - GO-E and data
   * - RdOwnNoData
     - all become I
     - E
     - GO-E
   * - RdCurr
     - unchanged
     - unchanged
     - data at the current version, no GO
   * - CleanEvict
     - unchanged
     - I
     - GO_WritePull_Drop (no data follows)
   * - CleanEvictNoData
     - unchanged
     - I
     - GO-I
   * - DirtyEvict, device at E
     - unchanged
     - I after the data
     - GO_WritePull with a pull entry; the data must carry the next
       version, and the final write steps the version
   * - DirtyEvict, device at S
     - unchanged
     - I
     - GO_WritePull with an entry; the data must have bogus set (a snoop
       took the line while the eviction waited) and is neither checked nor
       applied
   * - DirtyEvict, device at I, or miss
     - unchanged
     - unchanged
     - GO_WritePull with an entry; the data must have bogus set

A read that misses allocates a way, starting at version 0. RdCurr on a miss
returns data at version 0 and allocates nothing. CleanEvict and
CleanEvictNoData on a miss change nothing. A device request whose address
matches no enabled region, or whose opcode is not in the table, gets GO with
RspData Error and, for RdCurr, RdShared, RdAny and RdOwn, one data beat with
GO-Err set and a zero payload. It changes no state and logs an event. When
the address matches no enabled region, the event is 09h, whatever the
opcode. A bogus pull entry leaves no final write. Its state is written by
the first pass, the data only frees the entry, and its way is not busy. The
line's transactions still wait for that entry by address.

The GO's RspData carries the granted state (GO-I 0011, GO-S 0001, GO-E 0010,
Error 0100). A GO_WritePull carries the entry index as UQID in RspData, and
a GO_WritePull_Drop, which has no entry, carries 0. A GO for a device request carries the request's CQID, and
so does its data.

Agent requests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - request
     - requester
     - others
     - device
   * - Read
     - S if another agent or the device holds the line after, else E;
       unchanged if it already holds the line
     - M and E become S
     - at E: SnpData, then S or I as the response says
   * - RdOwn
     - M, version steps by one
     - all become I
     - at S or E: SnpInv, then I
   * - Evict
     - I
     - unchanged
     - unchanged

An agent that holds M and loses it keeps no data of its own: the directory
version already counts its write. An agent's read or ownership request that
misses allocates a way at version 0 (RdOwn then steps it to 1). An evict that
misses changes nothing. Agent requests send nothing to the device unless the
device must be snooped.

When the device answers an agent's snoop with forwarded dirty data
(RspSFwdM, RspIFwdM), the data must carry the next version, and the
final write steps the version before the agent's own step.

BISnp
~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - agents
     - BIRsp
   * - BISnpInv
     - all become I
     - BIRspI
   * - BISnpData
     - M and E become S
     - BIRspS if any agent holds the line after, else BIRspI
   * - BISnpCur
     - unchanged
     - BIRspE if an agent holds E or M, BIRspS if one holds S, else BIRspI

There is no M2S data channel. When a BISnp takes a line from an agent in M,
the line keeps its current version, which already counts the agent's write.
A BISnp that misses, or whose address matches no enabled region, gets BIRspI
and changes nothing (the second case also logs an event). Another BISnp
opcode gets BIRspI and logs an opcode event, or 09h when the address matches
no enabled region. BIRsp carries the BITag of its BISnp.

Device responses to host snoops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - snoop
     - accepted responses
     - data
   * - SnpInv
     - RspIHitI, RspIHitSE, and RspIFwdM when the device was at E
     - with RspIFwdM only, at the next version
   * - SnpData
     - RspIHitI, RspIHitSE, RspSHitSE, and RspSFwdM or RspIFwdM when the
       device was at E
     - with the FwdM responses only, at the next version

A second response to one snoop is an error event, and the entry keeps
waiting for its data. A device may drop a clean line silently, so RspIHitI is
accepted in every case, and a read request for a line that the directory thinks the device
still holds clean is legal. Any other response is an error event, and the
entry then completes as if RspIHitI had arrived. Data that arrives before
its response is kept in the entry, and is an unexpected-data error (06h) if
the response turns out to carry none.

Ordering
~~~~~~~~

Messages for one line are ordered by the pending-line table: while an entry
exists for a line, every other transaction for it waits. A device request or
BISnp that is answered as an error does not wait. Egress keeps one more
rule: an H2D snoop never leaves ahead of a GO that S4 issued before it or in
the same cycle, so the device always sees the GO first. Otherwise the four
outbound channels are independent, and a GO and its data may leave in either
order.

Because the host holds a device request or BISnp while an entry exists for
its line, the device must answer H2D snoops and send write-pull data
whatever it has outstanding for the line, BISnp included, as CXL requires.
A device that waits for its own request first deadlocks the line. A snoop
for a line whose GO the device has taken may be answered before the line's
data arrives, from the granted state, or after it.

Payload check
-------------

The payload of a line at version *v* is built from 64-bit words. For word
*k* (0 to 7, word 0 in bits 63:0):

``seed = {A[51:6], v, k[2:0], 7'b0}``, exactly 64 bits,
``word_k = seed ^ rotl(seed, 13) ^ rotl(seed, 29) ^ C[k]``,

with ``C[k] = 64'h9E3779B97F4A7C15 * (k + 1)`` truncated to 64 bits and
``rotl`` a left rotation. H2D data carries the payload of the line's version
when the data leaves S4. D2H data is checked against the version that its
entry expects. Poisoned data, bogus data that was not expected, data
without bogus where bogus was expected, and data for a UQID that has no
entry waiting for data are each logged and counted as errors. Data that
fails the check, is poisoned or has the wrong bogus flag still completes its
entry as if it had been as expected, with the same final write, so the
version steps where correct data would have stepped it.

A data beat is judged against the table as it stands in the cycle after the
port takes it, when its lookup is made. A beat whose UQID has no entry
then, or whose entry starts to wait for data only in a later cycle, is
stale: it is logged 07h with line address 0, counted and dropped, even if an
entry for that UQID begins to wait in the next few cycles. A beat whose
entry exists but does not wait for data is logged 06h and dropped.

Resets
------

Each domain has its own reset, synchronized in its own domain by two flops
that carry both the assertion and the release. A third flop gives the
internal reset, so it is an ordinary synchronous signal and follows the pin
three clock edges late. The output of the second flop serves as the reset of
the next cycle for the link readies and mgmt_in_ready, which must already be
low in the first cycle of a reset of their domain. The output valids are
cleared by the internal reset itself, one edge after the readies fall (Fixed
stage counts in :doc:`interface`). With test_mode high the reset port drives
the flops directly, for scan. A reset must be held for at least 8 cycles of
its domain's clock. While a domain's internal reset is asserted, every clock
gate of that domain is open.

A core reset alone empties the directory, the pending table and its
write-back registers, the queues and the counters, and clears the
configuration, so every region is disabled and every agent stopped. No link
port accepts a transfer while the core is in reset or while the sweep runs.
After the release, a sweep writes every set of both banks invalid before any
link channel asserts ready and before any transaction issues. The sweep
writes all four ways of a set in both banks in every cycle, outside the bank
phase, so it takes 256 cycles. The device is assumed to be reset with the
core and to abandon every exchange it had open. A response or data that
arrives afterwards for a UQID with no entry is logged as a stale message
and dropped.

A management reset alone resets the packet parser and formatter. An access
that the core side had already taken is completed there, and its answer is
discarded. Configuration and counters are kept.

During a core reset the management side ends an access in flight with an
error packet and holds mgmt_in_ready low. The crossing carries one register
access at a time, as a request bundle held stable and a four-phase req/ack
pair through two-flop synchronizers, and the same for the answer. Each side
has an alive flag that its reset clears. A side sets its flag again only
after it has seen the other side's flag low and has also seen the other
side's synchronized req or ack low, and both halves go idle while either
flag is low. The bundle registers carry no reset.

One more rule breaks a deadlock. When the core comes out of reset while the
management side is already up and waiting, the core sees the management
flag high without having seen it low. It then raises ack outside any
access, and the management side, seeing ack high outside an access, drops
its flag, so both sides start again together. The management side sees a
core reset two or three mgmt_clk cycles late, so a request taken in that
window is answered with status 3 even when it arrives just after the reset
ends. Sending it again succeeds.

Checker, counters and event log
-------------------------------

The checker counts messages of each of the eight link channels, errors
(every event, whether logged or dropped), core cycles, completed
transactions (device requests, BISnp and agent requests that finish at S4,
not holds) and the longest entry life (from allocation to free, in cycles,
kept in 16 bits and saturating at FFFFh). For a snoop or pull entry the life
includes any wait for its write-back register. Events reach the
single-ported event log through a four-entry FIFO. The pending table lets
at most one of its events out a cycle, the data beat's first, then the
response's, then the timeout's. At most one event a cycle enters the FIFO,
the pipeline's event winning over the pending table's. Every event is
registered at its source and again in front of the FIFO, so it enters the
FIFO two cycles after the cycle that raised it; counters follow one or two
cycles after the events they count. The log takes one record a cycle,
because its writes go ahead of readout. The FIFO therefore does not fill in
practice. An event that loses in its cycle, in the pending table or in front
of the FIFO, or finds the log holding 128 records, is dropped, and counted
as an error and as dropped (COUNTER 8 and 12). The log is a ring of 128
records of 64 bits (code in 63:58, ID in 57:46, line address in 45:0), read
out oldest first through the registers.

.. list-table:: Event codes
   :header-rows: 1

   * - code
     - event
   * - 01h
     - payload mismatch
   * - 02h
     - bogus data where good data was expected
   * - 03h
     - good data where bogus data was expected
   * - 04h
     - poisoned data
   * - 05h
     - unexpected response
   * - 06h
     - unexpected data
   * - 07h
     - stale UQID (no entry)
   * - 08h
     - unknown opcode
   * - 09h
     - address in no enabled region
   * - 0Ah
     - directory parity error
   * - 0Bh
     - entry timeout
   * - 0Ch
     - reserved (directory state that the rules do not allow), never raised

The ID field holds the transaction's CQID or BITag for pipeline events (0
for an agent's), and the entry's UQID for pending-table events, the timeout
included. Events from different channels may be logged in either order.

Verification figures
--------------------

The testbench prints three figures from its workload run, and the sign-off
goals judge them. The bench also holds every stream of the workload run to
the rate of the bank phase (Directory pipeline) and fails the run when a
stream's steady state is slower:

- the same-set, same-line and random streams and both one-bank sets, at
  one transaction every two cycles, so at most 2,000 cycles;
- the alternating set and the victim stream, at one transaction a cycle,
  so at most 1,000 cycles.

The failure names the stream, its figure and its bound, for example::

  stream device-own-bank-1: 2250 cycles for 1000 transactions in steady state, over the 2000 of one transaction every two cycles in one bank

None of these streams leaves a final write waiting behind transactions
that all write, so none may lose a slot to it (Write slots), and the bounds
have no allowance for that. The lookup figure is judged by its sign-off
goal alone. A stream that hangs, or completes fewer transactions than it
issued, fails the run and gives 999999, which fails its goal too.

.. list-table::
   :header-rows: 1

   * - figure
     - what it is
     - goal
   * - ``lookup_cycles``
     - the longest lookup of an uncontended device request, from S0 to the
       registered hit way and state. The bench times a request from port to
       port and takes off the fixed stage counts in :doc:`interface` and the
       bank-phase wait.
     - at most 4
   * - ``worst_stream_cycles``
     - the worst of the same-set, same-line and random streams and the two
       one-bank sets (first table below)
     - at most 2,000
   * - ``alternating_cycles``
     - the worst of the alternating set and the victim stream
     - at most 1,000

An eviction or a snooped request costs one issue slot of its bank, as any
other transaction does (Write slots), so every stream kind meets the same
goals. Same-line and same-set streams of the kinds that wait for the device
are not measured, and the goals do not apply to them. A line has one
exchange open at a time, and a set at most four (one per way, since every
open snoop or pull makes its way busy and the device can hold at most the
four lines that the set tracks), so such a stream goes at four exchanges
per device round trip at best.

Every stream line reads ``stream NAME: N cycles for 1000 transactions in
steady state``. A stream has 1,024 transactions, or 2,048 when it
alternates banks, which is as many lines as the banks hold. Every device
request or BISnp of a stream is queued at the device model before the
first is sent, so the stream never waits for the bench. Its figure is the
longest span between completion *k* and completion *k* + 1,000, over every
*k* from 16 on. We take the longest because a stream can run in bursts, for
example while final writes wait for write slots and the arbiter leaves
empty ones, and a window that starts and ends inside a burst would read
short. A one-bank stream of 1,024 transactions has only eight windows of
1,000 (*k* from 16 to 23), so a stream whose bursts were longer than eight
transactions could still read up to one burst short.

A completion is seen at a port:

- A device request completes at the edge at which the device takes the
  last GO, data or write pull that it waits for (the GO_WritePull for a
  DirtyEvict).
- A BISnp completes with its BIRsp.
- An agent request that snoops the device completes with its SnpInv at the
  H2D request port.

Agent requests that send nothing out of the block are timed by the
transaction counter (COUNTER 10) instead. Once it has counted 16, the bench
reads it twice, and the two reads start exactly 2,000 ns apart on mgmt_clk.
That is a whole number of the 20 ns in which the bench's 1.25 ns and
4.0 ns clocks repeat their phase, so the core side samples the counter
exactly 1,600 cycles apart. The cycle counter (COUNTER 9) is read after each
sample and must differ by exactly 1,600, and the second sample must leave
at least 8 transactions of the stream to come. With *n* transactions
between the samples, the figure is 1,000 x 1,600 / *n*, rounded. After
the stream the counter must equal its length. This is one window, not the
longest of many, so a bursty agent stream could read up to one burst short,
and a counter that follows its events by one or two cycles makes the
figure good to about one transaction (3 cycles at 2,000). A stream that
keeps exactly to the bank phase completes exactly 800 transactions in the
window in one bank and 1,600 alternating, whatever the counter's lag, so it
reads exactly 2,000 or 1,000 and the bounds need no margin.

The device model keeps every ready high and answers every snoop and write
pull in the cycle after it takes it, except in the victim stream. When it
holds a line in E with dirty data it answers SnpInv with RspIFwdM and the
line at the next version. The same-set, same-line and random streams follow
the lookup reads, and each one-bank set, the alternating set and the victim
stream start after a core reset. A set runs in the order of its table, so
that each stream finds the state that the one before it left. The one-bank
set runs once in each bank, because each bank has its own write-back
register and its own count of refused writes. Its streams carry the suffix
``-bank-0`` on the exact lines 1_0000h + 2 *i* of region 0 and ``-bank-1``
on the lines 1_0001h + 2 *i*, every way of every set of the bank. The
alternating set takes the lines 1_0000h + *i* (both banks, every way).

.. list-table:: Streams of ``worst_stream_cycles``, in the one-bank sets from device-own on
   :header-rows: 1

   * - stream
     - transactions
     - lines and state before
     - timed by
   * - same-set
     - 1,024 RdShared
     - 1,024 tags of set 51h of bank 1 in the clean stream region
     - completions
   * - same-line
     - 1,024 RdShared
     - one line of bank 1 in the clean stream region
     - completions
   * - random
     - 1,024 of RdShared 45%, RdAny 15%, RdOwn 10%, RdCurr 15%,
       CleanEvict 10%, CleanEvictNoData 5%
     - random lines of 4,096 in the clean stream region, both banks
     - completions
   * - device-own
     - 1,024 RdOwn
     - exact lines of the bank, directory empty
     - completions
   * - dirty-evict
     - 1,024 DirtyEvict
     - device at E; the data carries the next version
     - completions
   * - device-read
     - 1,024 RdShared
     - device at I
     - completions
   * - clean-evict
     - 1,024 CleanEvict
     - device at S
     - completions
   * - agent-snoop
     - 1,024 RdOwn from agent 0
     - device at E with dirty data, after 1,024 RdOwn from the device
     - SnpInv at the port
   * - bisnp
     - 1,024 BISnpInv
     - agent 0 in M
     - BIRsp
   * - agent-read
     - 1,024 Read from agent 0
     - no holder
     - COUNTER 10
   * - agent-own
     - 1,024 RdOwn from agent 0
     - agent 0 in E
     - COUNTER 10
   * - agent-evict
     - 1,024 Evict from agent 0
     - agent 0 in M
     - COUNTER 10

The alternating set repeats the nine streams of the one-bank set, from
device-own to agent-evict, on the exact lines of both banks with 2,048
transactions each and the suffix ``-alternating``. ``alternating_cycles``
is the worst of these and the victim stream.

.. list-table:: Victim stream (``alternating_cycles``)
   :header-rows: 1

   * - stream
     - transactions
     - lines and state before
     - timed by
   * - victim-alternating
     - 2,048 RdOwn, every one a miss that evicts a line that the device
       holds in E
     - 2,048 new lines of the clean stream region, after 2,048 RdOwn have
       filled every way. The device answers each SnpInv 32 edges (40 ns)
       after it takes it.
     - completions

Idle clock check
----------------

With no traffic and the configuration static, every clock gate of the core
domain stays closed. Only the registers on the ungated core clock (the
gates' wake-up logic, the arbiter with the bank phase, and the cycle
counter), the synchronizers and the management domain still see edges. No
output shows a gate that is open when it need not be, and the sign-off
bench may not look inside the design, so ``make test`` runs every bench
run under a separate check (``idle_clock_check``). It counts the rising
edges of each of the 14 core-domain gates (the unit gates, the four inbound channel gates and the
register file's gate) over the workload run's idle window. The window is
2,000 cycles long, opens 50 cycles after the last device message and
closes before the next management access, with scan_en and test_mode low,
so no edge at all is allowed in it. The check fails the run and names each
gate that rose, with its count.

With the pending table's gate held open by its test enable
(``tests/cases/idle_clock_forced_gate.sv``, built as the top in place of
the check), every functional check still passes and the workload run
fails with::

  idle clock check: u_pending.u_clock_gate gclk rose 2000 times in 2000 idle cycles, where it must stay stopped

The sign-off mutant run draws the same change (test enable stuck at 1 on
the pending table's gate) and cannot catch it, because it runs only the
sign-off bench.
