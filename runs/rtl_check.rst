RTL check: queue slots and fixed fields
=======================================

The sign-off command's rtl check compares the final netlist with the RTL,
register by register, by proof and by random runs. On run 9's global-route
database (RTL fe5f6e9) it failed::

    fail outputs: 391 of 676 outputs differ from the RTL: h2d_data_poison,
      h2d_req_uqid[6], h2d_req_uqid[7], h2d_rsp_opcode[1], h2d_rsp_rspdata[10] and 386 more
    fail registers: 2460 of 13926 registers' next states differ from the RTL:
      h2d_data_cqid[0], h2d_data_cqid[10], h2d_data_cqid[1], ... and 2455 more
    note: 450 registers of the RTL have no partner: u_egress.rsp_slot[0][28], ...

To find the cause quickly, we ran the check with ``--only rtl`` on the
floorplan database of each variant (the synthesized netlist with its ties),
always with ``-j 3``. Each run took seven to eight minutes.

Cause
-----

Two things were wrong, and each was seen in the check's list of points.

The egress queue slots were unpacked arrays, which synthesis maps as
memories. It drops the constant bit columns of a memory and numbers the
remaining columns again, so the flop named ``data_slot[k][54]`` held the
RTL's bit 55 (goerr), and every bit above a dropped column was compared
with its neighbour. The differing registers were exactly data slot bits 54
to 66, with bit 67 only in the RTL.

Fields that the design always sends as the same value (poison, RspPre, UQID
and pull-index bits above the entry number, opcode bits that no code sets,
the upper bits of the pipeline event code, and the source field of the
retire transaction) were registers in the RTL and tie cells in the netlist.
Once these could not be paired, the check also stopped pairing registers
that synthesis had merged, and about 2,100 registers downstream were left
unmatched.

Fix
---

The queue slots are packed and hold only the fields that vary, and the
fixed port bits are tied in the RTL. The pipeline event registers only the
two low code bits, and the retire transaction only its varying fields.
The function is unchanged: the bench passes 11 of 11 runs with the same
figures (lookup 4 cycles, 1,000 and 2,000 cycles on the throughput streams).

.. list-table::
   :header-rows: 1

   * - variant
     - outputs differing / unmatched
     - registers differing / unmatched
     - RTL registers without a partner
     - verdict
     - cells
   * - frozen RTL (fe5f6e9)
     - 7 / 384
     - 325 / 2,136
     - 450
     - fail
     - 67,330
   * - packed slots only
     - 15 / 384
     - 1 / 3,532
     - 833
     - fail
     - 66,943
   * - packed slots, fixed fields tied, event and retire fields (commit 187f4ab)
     - 0 / 0
     - 0 / 0
     - 0
     - pass
     - 67,035
   * - as above, with the merged duplicates and the payload's equal bits removed by hand
     - 0 / 0
     - 0 / 0
     - 0
     - pass
     - 67,337

Packing alone made things worse, because the tied outputs and the
registers behind them still had no partner. Removing the duplicate
registers that synthesis merges (``u_pending.entry_bank``,
``u_pending.event_index_q``, two arbiter reservation columns, and the
payload bits that are equal across words) was not needed and came out about
300 cells larger in that synthesis, so it was left out.
A reset on the egress port registers, tried first, changed nothing.

Not yet run: the rtl check on a routed database of the new RTL (run 10).
The change needs a new pass through the whole flow.

Run 16: merged registers that power up undefined
-------------------------------------------------

Run 16's sign-off (RTL b8564f7) failed the rtl check again::

    fail outputs: 384 of 676 outputs differ from the RTL: h2d_data_payload[70],
      h2d_data_payload[72], h2d_data_payload[73], ... and 379 more
    fail registers: 3610 of 13679 registers' next states differ from the RTL
    note: 789 registers of the RTL have no partner: u_pending.event_index_q[4], ...

The check's points list (``points.txt``) names the RTL registers without a
partner: 384 bits of ``h2d_data_payload``, 384 of the ingress checker's
``expected_payload``, six of ``u_pending.event_index_q`` and 15 others. In
run 16's netlist the port bit ``h2d_data_payload[70]`` is a buffer of the
flop of bit 6. The payload generator XORs rotations of a seed in which
words differ only in three bits, so many bits of different words are the
same function of the same inputs, and Yosys's opt_merge kept one flop for
each such set. The registers have no reset and load only when a data
message is built, so the RTL's two registers are equal only from their
first load. The check starts both designs from matching states and could
not pair either of them with the one flop, and everything that they feed
was left unproved.

In the run-9 work above, a synthesis with the payload's equal bits merged
passed the check. Why the same kind of merge fails on the final-writes RTL
was not traced.

Fix: flow/synth.tcl writes out the passes of Yosys's ``synth -flatten
-noabc`` and runs every opt pass with ``-keepdc``, which leaves flops with
undefined initial values unmerged. The synthesized netlist then has 13,948
flops against 13,073, and about 1.6% more cell area before placement
(15,134 against 14,890 um2 in Yosys's figure).

The check was run with ``--only rtl -j 4`` on the floorplan database of the
new synthesis (the synthesized netlist with its ties), in a scratch
configuration that pointed the database at it. It took 601 s. Ports,
outputs, registers, clocks, resets and macros all passed; the only failures
were the two pending rows, which then had nothing under them. 117 of 43,162
compare points rest on random runs of 20,000 cycles (bank hit and parity
bits, the top bits of a few data words), as the command's note says.

Not yet run: the rtl check on a routed database of this synthesis (run 17).
