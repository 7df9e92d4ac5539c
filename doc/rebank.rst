Directory rebank
================

The directory of foix_hce tracks 2,048 lines, four ways by 512 sets, in two
set-interleaved banks. A line address A[51:6] selects bank A[6], set A[14:7]
and tag A[51:15], so a sequential stream alternates banks. The earlier
arrangement held each bank in one fakeram7_256x256 (33.25 x 84.0 um), a set
per row with the four ways side by side. This memory release withdraws that
shape, so each bank now sits in four fakeram_256x64 (16.72 x 42.0 um), one
per way, with set *s* in row *s*. The event log keeps its fakeram7_128x64.

.. list-table::
   :header-rows: 1

   * -
     - withdrawn arrangement
     - this release
   * - macros per bank
     - one 256x256
     - four 256x64, one per way
   * - lookup read
     - one macro, one row
     - four macros in the same cycle
   * - update write
     - the set's row
     - the one way that changes, as a whole 64-bit word
   * - macros in the block
     - two, plus the log
     - eight, plus the log

Pipeline
--------

The stages keep their cycles. In S1 the bank port register drives address
and chip enable of all four ways of the bank. In S2 each way's 37-bit tag is
compared beside its own macro, and the four match bits go straight into a
registered hit vector, together with the four entries and their parity. S3
then only has to pick the hit way out of registers, merge the writes still
in flight to that bank, and register hit way, state and victim, so the
lookup still ends four cycles after S0. Gathering the tags from four macros
in one read cycle is the new timing risk, which is why the compare sits in
the channel between each pair of facing macros.

The macros are single-ported, so every bank alternates a read phase and a
write phase. Bank 0 reads when the global phase bit is 0 and bank 1 when it
is 1. An update, or a final write carried in a slot whose transaction
writes nothing, writes only its own way, in cycle 6 of the slot, which is
always a write phase of its bank. A stream that alternates banks therefore
issues one transaction a cycle, and a stream that stays in one bank one
every two cycles.

Floorplan and power
-------------------

The eight ways stand in two rows in the east part of the die, bank 0 above
the south band and bank 1 above bank 0. In each row, ways 0 and 2 are
mirrored so that each pair's pin edges face a 10 um channel, which holds
that pair's compares and read registers in a fence of its own. Ingress and
egress keep the 512-bit payloads off the macro field, since each payload is
generated next to its own edge from address and version.

For IR analysis the specification counts 2.0 mW for each fakeram_256x64 at
full access rate, 16.0 mW for the directory, and 1.2 mW for the log. A
lookup reads the four macros of one bank and an update writes one, so at
most five of the eight are active in a cycle. Run 12 reads a static drop
of 1.12% on VDD and 1.30% on VSS against the specification's 3%.

Latency and throughput
----------------------

The testbench's workload run (``make test``, ``test=workload``) times
every kind of stream that the engine serves, 1,000 transactions each (the
specification, "Verification figures"). On the rebanked RTL with the final
writes it reads:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - lookup, S0 to registered hit way and state
     - 4 cycles at most
     - 4 cycles
   * - worst stream kind, alternating banks
     - 1,000 cycles at most
     - 1,000 cycles
   * - worst stream kind, one bank
     - 2,000 cycles at most
     - 2,000 cycles

Run 12's RTL kept the lookup and the other device-request streams, but an
eviction of a device-held line and an agent request that snoops the
device took a request pass and a retirement pass, 4,000 cycles for 1,000
in one bank. Since the final writes each of them takes one read of its
bank, and the final entry is written later in a write slot that no
transaction uses. The layout figures above still come from run 12.

Checking the withdrawn shape
----------------------------

The flow's set-up script builds the macro set that the flow sees from the
kit's SRAMs without fakeram7_256x256, and stops if the design asks for it.
``scripts/check_no_withdrawn.sh`` fails when a netlist names the withdrawn
shape, and when a netlist it is given is missing or empty. It runs on the
synthesized netlist after synthesis, on the placed and final netlists, and
on both hand-off netlists in ``make views``. ``make check-withdrawn`` runs
it on every netlist in the build folder.
