Run 9: SRAMs on the track grid, clock tree reworked, global route met
=====================================================================

Run 9 is the frozen RTL (commit fe5f6e9) with the SRAMs on the M4 track
grid (commit f6242d9) and each SRAM clocked through a buffer of its own
(commit 64918ac). It passed global routing with setup and hold met on the
global route's parasitics, and detailed routing was still running when
this record was written.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, slow / fast (ps)
     - cells
     - note
   * - detailed placement
     - +12.2
     - +17.5 / -12.9 (ideal clocks)
     - 73,148
     - 56.6% utilization
   * - clock tree and repair
     - -6.4 (TNS -48.6 ps)
     - +1.4 / -33.2
     - 
     - 3,158 hold endpoints found, repair stopped (RSZ-0064)
   * - global route and repair
     - +1.3
     - +15.7 / +9.8
     - 79,164
     - no overflow, 227 hold buffers, 61% utilization

Clock tree
----------

The first tree of this run hung each SRAM straight on the nearest net of
its gated subtree. Three of them landed on nets of delay buffers that also
fed Yosys clock gates. Their pins and wires slowed those gates, which then
clocked their registers up to 200 ps after neighbours under the same unit
gate::

     53.9  338.3 ^ delaybuf_109_core_clk/Y (BUFx12_ASAP7_75t_L)
    110.9  449.2 ^ _117551_/GCLK (ICGx1_ASAP7_75t_R)

Hold repair found 3,083 endpoints short (worst -213 ps at
u_dir_pipe.s5_value) and stopped at -80.6 ps. Hanging the SRAMs only on
nets that drive nothing but flops left one such net under the directory's
gate, so seven SRAMs fell back to the gate's own output and 2,915 setup
endpoints failed. Each SRAM now takes a BUFx4 of its own, placed beside
the driver that it is hung on, so the driver sees one small input. The
worst hold before repair went from -213 to -161 ps, and repair left -33.2
ps at the fast corner, which the global-route stage then closed.

The own skew script (``make clock-skew``, placement estimates) read the
global-route database:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion, min / mean / max (ps)
     - skew (ps)
     - worst port register from the mean (ps)
   * - SS
     - 551.5 / 620.1 / 856.2
     - 304.7
     - +51.7 (u_arbiter.credit[1])
   * - TT
     - 394.5 / 442.9 / 623.8
     - 229.3
     - +43.9
   * - FF
     - 305.6 / 343.8 / 494.9
     - 189.3
     - +41.0

All 1,138 port registers stand within the 60 ps window at every corner,
with 8 ps to spare at SS.

On the same database the own scripts gave an SLVT share of 4.19% of the
logic cells (``make slvt-share``) and standard-cell idle power of 8.02% of
full load (``make idle-power``: 0.94 mW idle against 11.75 mW in the
central half of the workload's mix, at TT with placement estimates, every
pin annotated from the gate-level runs).

Global route
------------

No layer overflowed::

    M2              389352        216630           55.64%             0 /  0 /  0
    M3              765710        431833           56.40%             0 /  0 /  0
    M4              709755        285633           40.24%             0 /  0 /  0
    M5              763658        232655           30.47%             0 /  0 /  0

Sign-off checks on the global-route database
--------------------------------------------

The logic checks of the sign-off command ran on a copy of the global-route
database (the netlist does not change in detailed routing). size,
structure, equiv and crossings passed. rtl failed: 7 outputs and 325
registers differ from the RTL in its random runs, every one of them in
egress (its queue slots, the output registers and the payload register),
and 2,135 registers had no partner. Egress's queue slots and output
registers carry no reset, and synthesis removed the slot bits that the
specification fixes and merged others, so the cause may be the start state
of those registers rather than the logic. This is not settled and stands
in ``signoff/pending``.

Not run: detailed routing was not finished, so there is no extraction,
sign-off timing, DRC, LVS, power or IR figure for this run.
