Protocol models
===============

We model-checked the coherence protocol of foix-hce in Murphi before writing
the RTL of the directory and the pending-line table. The message model
(``model/message.m``) plays the rules of :doc:`specification` as messages
between the host and one CXL.cache device. The pipeline model
(``model/pipeline.m``) checks the directory pipeline that carries those rules
out cycle by cycle. Both are checked with Rumur (Debian package ``rumur``)
and run outside CI, because they check the rules and not the RTL.

Running the models
------------------

``make model`` runs both models and fails when either finds an error or runs
past five minutes. Rumur turns a model into a C verifier, which is compiled
and run. The verifier prints ``No error found`` and exits with status 0 when
every property holds, and otherwise prints an error trace and exits with
status 1. For the message model alone:

.. code-block:: sh

   rumur --threads 4 model/message.m --output build/model/message.c
   cc -O2 -mcx16 -o build/model/message build/model/message.c -lpthread
   build/model/message

Message model
-------------

The model holds one line, the host with two emulated agents, one device, and
versions counted modulo 4. It has no addresses, so every message in it is
for the line.

The host keeps the line's directory way (valid, the agents' states, the
device's expected state, the version and busy) and one pending-line entry.
Each host action is one atomic step, the decision that S4 makes, and follows
the sections Coherence actions, Device responses to host snoops, Ordering
and Payload check of :doc:`specification`. Any transaction that is not held
may go next, so every order that the arbiter and the replay queue can
produce is covered. The model's busy flag stands for the busy way that the
pending-line table reports, and its retirement pass for the final write of
a snoop or pull entry (Final writes), taken as one step when the entry
completes. The message protocol did not change when the final writes
replaced the retirement passes of the pipeline. A miss to another line of the set may take the line's
way at any time while it is not busy. The agents then lose the line, and a
device at S or E gets a SnpInv through a victim entry that is freed without
a directory pass.

The device follows CXL.cache. It may send, one request at a time:

.. list-table:: Device actions by state
   :header-rows: 1

   * - device state
     - requests
     - other actions
   * - I
     - RdCurr, RdShared, RdAny, RdOwn, RdOwnNoData
     -
   * - S
     - RdOwn, RdOwnNoData, CleanEvict, CleanEvictNoData
     - silent drop
   * - E
     - CleanEvict, CleanEvictNoData
     - silent drop, write (to M)
   * - M
     - DirtyEvict
     -

It also sends BISnpCur, BISnpData or BISnpInv, one at a time, whatever else
it has outstanding. It answers a snoop from its current state, even with
its own request outstanding, and it sends the data of a write pull with
bogus set unless it is still in M.

.. list-table:: Device answers to host snoops
   :header-rows: 1

   * - device state
     - SnpInv
     - SnpData
   * - I
     - RspIHitI
     - RspIHitI
   * - S or E
     - RspIHitSE
     - RspSHitSE or RspIHitSE
   * - M
     - RspIFwdM and data
     - RspSFwdM or RspIFwdM, and data

Each of the eight channels is a slot that holds one message. The device has
at most one request and one BISnp outstanding for the line, and the host has
at most one entry for it, so no channel ever needs a second message for one
line. The model asserts this on every send. The slots are independent, so a
GO and its data, or a response and its data, arrive in either order. The one
exception is the egress rule of the specification: an H2D snoop is not
delivered while a GO that was sent before it is still in its slot.

Properties
~~~~~~~~~~

The host's own checks are assertions, so a message that the receiver's
state does not expect stops the run. A ghost variable holds the version of
the newest value of the line, wherever that value is.

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - holds when
   * - single writer
     - invariant
     - while an agent or the device holds E or M, nobody else holds the
       line. A device with an eviction outstanding no longer counts as a
       holder, because it may not use the line
   * - directory covers the device
     - invariant
     - the device holds at most what the directory expects (S under S or E,
       E or M under E), or a victim snoop is on its way to it
   * - directory version is current
     - invariant
     - with no entry open, the directory version is the newest, or one
       behind it while the device holds M
   * - busy only with an entry
     - invariant
     - busy is never left set without an entry
   * - current reads
     - assertion
     - an agent's grant, H2D data to a device that still holds the line, and
       RdCurr data carry the newest version
   * - payload check
     - assertion
     - device data carries the version that its entry expects (dirty data
       the next one), and bogus is set exactly when expected
   * - expected messages
     - assertion
     - every response, data, GO and BIRsp is one that its receiver waits for
   * - every request completes
     - liveness, deadlock
     - from every reachable state, a state with no agent request, device
       request, BISnp or entry outstanding can be reached

Size and run time
~~~~~~~~~~~~~~~~~

The state is 115 bits. Fields that are idle (an empty slot, a free entry,
the device's version while it holds nothing) are undefined, so idle states
do not multiply. Times are wall-clock with four threads, liveness included.

.. list-table::
   :header-rows: 1

   * - agents
     - versions
     - states
     - rules fired
     - time
     - result
   * - 2
     - 4
     - 230,020
     - 1,184,105
     - 3.6 s
     - no error
   * - 2
     - 8
     - 580,636
     - 3,127,817
     - 10.5 s
     - no error
   * - 3
     - 4
     - 675,192
     - 4,202,783
     - 18.2 s
     - no error

The first line is the configuration in the repository. The other two were
run once to see that a larger size finds nothing new.

Every case that we wanted to see is reached. Rumur's cover statements count
how often each one is hit:

.. list-table::
   :header-rows: 1

   * - case
     - hits
   * - DirtyEvict crosses SnpData, the device answers RspSFwdM
     - 224
   * - DirtyEvict finds the device at S (data bogus)
     - 1,008
   * - DirtyEvict finds the device at I (data bogus)
     - 1,904
   * - DirtyEvict misses (data bogus)
     - 70
   * - CleanEvict crosses a snoop
     - 2,688
   * - agent RdOwn snoops a device at E, which answers RspIFwdM
     - 1,568
   * - BISnpInv takes the line from an agent in M
     - 2,752
   * - a snoop waits behind an earlier GO
     - 6,944
   * - snoop data arrives ahead of its response
     - 6,552

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

- The device keeps at most one D2H request outstanding for a line. It sends
  DirtyEvict only from M and the clean evictions only from S or E, and it
  neither drops nor writes a line while a request for it is outstanding.
- A device that has received its GO but not yet its data answers a snoop
  from the granted state. It cannot forward dirty data then, since it has
  not written. Waiting for the data first is also legal and is covered,
  because the device may answer at any later step.
- After RdOwnNoData the device takes the line's version from the grant. It
  will write the whole line, and the testbench's device model must do the
  same to predict the next version.
- The device steps the version once per ownership, at its first write, to
  match the rule that dirty data carries the next version.
- An agent's Read is granted S when another agent or the device holds the
  line after it, and E only when nobody else does.
- A write pull that expects bogus data does not set busy, because its state
  is written by the first pass and no retirement pass would clear it. The
  line's own transactions still wait for the entry, which they find by
  address.
- CleanEvict and CleanEvictNoData that miss still get their GO.
- When the line leaves the directory its newest value becomes version 0, so
  a RdCurr that misses returns current data.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one line, so the only set conflict is the victim step above.
It has no region decode, GO-Err, poison, unknown opcodes, timeouts, resets,
UQID or CQID numbering, parity, or RspVHitV and RspVFwdV, which the host
logs as errors anyway. Versions wrap at 4 rather than 256. The arbiter's
order, the replay queue and its credits, and the pipeline's timing belong to
the pipeline model. A device that blocks snoops behind its own requests is
not CXL-compliant and is left out, but the counterexamples below show what
it would do.

What it found
~~~~~~~~~~~~~

With the decisions above, the rules of the specification hold, and every
request completes. Three of the decisions are now rules of the
specification, and a model that reads them the other way fails:

- If a pull that expects bogus data set busy, busy would stay set after the
  entry is freed, and the way could never again be chosen as a victim.
- If an agent's Read counted only the other agents, an agent could be
  granted E while the device holds S.
- The host holds a device request or BISnp while an entry exists for its
  line. A device that held the host's snoop until its own request or BISnp
  completed would deadlock the line.

To see that the checks can fail, we broke one rule at a time in a copy of
the model under ``build/model/`` and ran it. Every copy failed, and the
original was run again unchanged. The trace of the first copy below, which
expects good data from a DirtyEvict that finds the device at S, ends:

.. code-block:: text

   Rule "host retirement pass" fired.
   line.agent[Agent_1]:Shared
   line.device:Shared
   line.version:1
   Rule "host device request" fired.
   entry.kind:WritePull
   entry.bogus:false
   h2d_rsp.op:GoWritePull
   Rule "device receives a host response" fired.
   d2h_data.bogus:true
   Rule "host device data" fired.
   Assertion failed: bogus flag not as expected

The broken rule, the check that catches it and the shortest trace found
are listed here, with the bench run that drives the case.

.. list-table::
   :header-rows: 1

   * - broken rule
     - check that fails
     - trace
     - bench run
   * - a DirtyEvict at S expects good data
     - payload check (bogus)
     - device gets GO-E and writes, agent Read sends SnpData, the device
       sends DirtyEvict and answers RspSFwdM with the next version, the
       retirement pass leaves the device at S, the DirtyEvict gets
       GO_WritePull and its data is bogus
     - ``test=races``
   * - a snoop may leave ahead of an earlier GO
     - directory covers the device
     - device RdShared gets GO-S, the line is taken as a victim, the SnpInv
       overtakes the GO and is answered RspIHitI, then GO-S arrives for a
       line that the directory no longer tracks
     - ``test=agents`` (an agent's SnpInv, not a victim's)
   * - an agent's Read counts only the other agents
     - single writer
     - device RdShared, then agent Read is granted E while GO-S is on its
       way
     - ``test=races``
   * - a pull that expects bogus data sets busy
     - busy only with an entry
     - a victim snoop takes M data from the device while its DirtyEvict
       waits, the DirtyEvict then finds the device at I, and the bogus data
       frees the entry but leaves busy set
     - ``test=races`` (the DirtyEvict behind a victim snoop), and
       ``test=victims`` for a pull at E
   * - the device holds a snoop while its BISnp is outstanding
     - deadlock, and liveness when deadlock detection is off
     - agent Read sends SnpData to a device at E, the device sends
       CleanEvict and BISnpCur, and the host holds both behind the entry
     - ``test=replay``
   * - the device holds a snoop while its request is outstanding
     - deadlock
     - agent Read sends SnpData, the device sends CleanEvict and waits for
       its GO, which the host holds behind the entry
     - ``test=races``
   * - a device request is not held by an open snoop entry
     - second entry for the line
     - the line is taken as a victim from a device at E, the device writes
       and sends DirtyEvict, which is taken while the victim entry is open
     - ``test=races``
   * - the retirement pass does not apply RspSFwdM data
     - current reads (agent)
     - agent Read snoops a device in M, which answers RspSFwdM, and the
       agent is granted the old version
     - ``test=races``
   * - a DirtyEvict at E expects the current version
     - payload check (version)
     - device RdOwn, write, DirtyEvict
     - ``test=workload``
   * - the DirtyEvict retirement pass keeps the version
     - directory version is current
     - device RdOwn, write, DirtyEvict, data at the next version, retirement
     - ``test=workload``
   * - device RdOwn data carries the next version
     - current reads (device)
     - device RdOwn, data
     - ``test=workload``

The runs drive the ports as follows:

- ``test=races``: agent 0 reads a line that the device holds dirty in E,
  and the SnpData answer is held while the device sends DirtyEvict of the
  line. The device then answers RspSFwdM with the next version, the
  eviction's data must be bogus, no event is logged, and a device RdShared
  of the line returns the next version. In a second case the SnpInv of an
  agent RdOwn is held while the device sends CleanEvict of the line, and
  the host must take the answer and then send the eviction's GO.
  In a third case agent 0 reads a line that the device has read with
  RdShared, once after the GO-S has been taken and once, on another line
  and from agent 1, while the GO-S waits at h2d_rsp. The agent must get S
  and the device no snoop, so a BISnpCur of the line gets BIRspS. An agent
  RdOwn must then send exactly one SnpInv, and the line reads back at
  version 1. In a fourth case a miss into a full set takes the way of a
  line that the device holds dirty in E, and the device sends DirtyEvict of
  the line while the victim SnpInv waits at h2d_req. The eviction must get
  no GO while the snoop waits, while its answer is held, and while only the
  RspIFwdM or only the data has arrived (one order in each bank). It then
  misses, gets GO_WritePull with bogus data that logs nothing, and the line
  reads back at version 0, as every line that has left the directory does.
- ``test=agents``: h2d_rsp_ready is held low while a GO-S waits, and an
  agent RdOwn of the line sends SnpInv. The SnpInv must not appear on
  h2d_req before the GO is taken.
- ``test=victims``: the device fills a set with four lines, one of which
  it takes with RdOwn and evicts with DirtyEvict. A later miss into the set
  must take that line's way without a SnpInv, and a RdShared of the line
  then returns version 0.
- ``test=replay``: sixteen BISnpCur of a line wait behind its SnpData,
  which the device answers 200 ns late. Each must get BIRspS after the
  answer, and the entry's one timeout is the only event.
- ``test=workload``: the device-own, dirty-evict and device-read streams
  read every line back at the version that the trace predicts.

Every case in the table is driven on purpose by the run that its row
names, in the form that the list above gives.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) runs the directory pipeline, the
pending-line table with its pick, move and write-back registers, the write
slots, the replay queue, the arbiter's credits and empty slots, and the
egress order cycle by cycle. One rule is the clock edge. Between edges the
device, one agent and the egress ports act, at most one device action and
one agent action a cycle.

It holds one bank with one set of two ways, three lines, two pending
entries, two replay slots, egress queues two messages deep, versions modulo
3 and four requests a run from the device and the agent together. The
refusal limit before an empty slot is 2 instead of the RTL's 8, so that the
empty slot is reached at this size. It checks single writer between the
agents and the device, that every H2D data beat carries the line's latest
version, that a correct device's dirty data passes the payload check and
none of its messages is logged as an error, one entry or write-back
register per line, that the way of an open snoop or pull entry still holds
its line and version when the final entry is built and when its write is
taken, that reads and writes keep to their bank phases, that S4 holds only
transactions of the bank whose write slot it is, and that the engine can
drain from every state, so every transaction completes.

``make model`` finds no error in 4,280,586 states, in 3 minutes 31 seconds
on three threads (``MODEL_THREADS=3``) of a loaded machine, most of it in
the drain check. That is within the five-minute limit but with less room
than before, so a larger model would have to be cut elsewhere. Cover
statements show that each new case is reached:

.. list-table::
   :header-rows: 1

   * - case
     - hits
   * - final write taken
     - 132,489
   * - final write waits behind a write
     - 11,376
   * - empty slot for a waiting final write
     - 1,568
   * - move waits for a full write-back register
     - 504
   * - hold on a write-back register
     - 4,170
   * - hold on an entry that has just moved to its write-back register
     - 3,580
   * - busy way from the allocation two cycles ahead
     - 18,551

With egress queues one message deep the model ran in 2 minutes, but the
credits then let only one transaction be in flight at a time, and the empty
slot and the busy way from the allocation were never reached, so the
queues are two deep. A run with five requests was not tried at this depth.

It leaves out bank 1, BISnp, RdAny, RdCurr, RdOwnNoData, CleanEvictNoData,
error responses, poison, parity, events and their use of the table's read
port, the timeout, stale UQIDs, the sweep and resets, more than one agent,
the ingress and egress register stages, and egress queues deeper than two.
A response or data beat reaches the table in the cycle after the device
sends it. The model's device answers a snoop for a line whose GO it has
taken only after the line's data has arrived; the message model covers the
answer from the granted state before the data. The final entry is built from the entry and the response, and the
model compares it with the way that the directory still holds.

What the model settled, now in :doc:`specification`: the arbiter grants
bank *b* in a cycle of phase *b*, so S1 reads in phase *b* and cycle 6
writes in the other phase; S3 merges exactly two writes (the S5 register and
one history register), whichever source filled S5; a snoop or pull first
pass writes nothing; the busy ways come from the S3 compare with the table,
which does not yet hold the previous cycle's allocation, the write-back
registers, and that allocation from its register; the
pending compare is made at S3 and masked at S4, except that a match with a
snoop or pull entry freed since S3 still holds; a match with a write-back
register holds without a wait; the pick counts the response and data that
arrive in its cycle, and the move may load a register whose write is taken
in the same cycle; the free entry is chosen from the table as it stands at
the start of the cycle; a transaction held on an entry freed in the same
cycle, by a move included, is eligible at once; the round-robin victim is
the first way at or after the pointer that is not busy; replays go by the
age of their first hold.

Each counterexample, met with one rule switched off, is a bench case:

.. list-table::
   :header-rows: 1

   * - counterexample
     - rule switched off
     - bench run
   * - snoop behind GO: device RdShared B, agent RdOwn B sends SnpInv, which
       overtakes the GO-S; the device answers RspIHitI and the final write
       gives the agent M, then the GO-S arrives and the device holds S
     - egress GO order
     - ``test=agents``
   * - read after write: agent Read A misses and allocates A, and a device
       RdShared of A two cycles behind misses too and allocates A a second
       time
     - S3 merge
     - ``test=races``
   * - victim skips busy: device RdShared B and RdOwn C fill the set, agent
       RdOwn B opens a snoop entry for B, and agent Read A takes B's way as
       its victim and opens a second entry for B
     - busy skip in victim choice
     - ``test=victims``
   * - busy from the allocation: as above, but the miss is two cycles
       behind the request that opens B's entry, which the table does not
       hold yet at the miss's S3, so only the registered allocation keeps
       the miss off B's way
     - busy way from the allocation at S3
     - ``test=victims`` (case 1 below)
   * - write-back compare: a RdOwn of B held behind B's snoop entry is
       replayed after the entry has moved to the write-back register and,
       without the compare, snoops B again from the old state
     - S3 compare with the write-back registers
     - ``test=replay`` (case 2 below)
   * - moved entry: as above, but the entry moves between the replay's S3
       and S4, so only the rule that such a match still holds catches it
     - hold on a moved snoop or pull entry
     - ``test=replay`` (case 2 below)
   * - replay full (with one replay slot): a held transaction finds the
       replay queue full and is lost. With two slots the egress credits
       alone keep two new transactions in flight at most, so this rule
       cannot fail at the model's size
     - replay credit
     - ``test=replay``
   * - victim data in hold cycle: a request waits for a free that already
       happened, and the line never drains
     - same-cycle wake-up
     - ``test=victims``

The two bench cases that these counterexamples became are stated here at
the ports (``victim_behind_allocation`` in ``test=victims`` and
``final_write_replay`` in ``test=replay``). The bench cannot look inside
the design, so it has not been shown that they reach these hazards in the
RTL, only that the outcomes at the ports are right:

1. Busy way from the allocation. After a core reset and with an empty
   directory, the device sends RdShared of lines B, C and D and RdOwn of
   line E, all in one set of bank 0, and takes every GO and data. The
   bench holds h2d_req_ready low and has agent 0 send RdOwn B and then
   Read F, a fifth line of the set, in the next bank-0 slot, and in a
   second case two bank-0 slots later. Expected: exactly one SnpInv for B
   and one victim SnpInv for C when h2d_req_ready rises. The round-robin
   pointer is at way 0 after the reset, so it must pass B's way and take
   C's. After the device answers, a BISnpCur of B gets BIRspE, a device
   RdShared of B returns B's next version, and a BISnpCur of F gets BIRspE.
2. Final write and held replay. Device RdShared B (GO-S and data taken),
   then agent 0 and agent 1 each send RdOwn B. The device answers agent
   0's SnpInv after 0, 1, 2, 3 and 4 cycles in five rounds, first alone and
   then again while agents 2 and 3 send writing RdOwn hits in bank 0, so
   that the final write waits for a slot. Expected in every round: exactly
   one SnpInv for B, no event logged, a BISnpCur of B gets BIRspE, and a
   device RdShared of B returns the version two steps above the round's
   first (one step per agent RdOwn).
