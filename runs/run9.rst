Run 9: SRAMs on the track grid, clock tree reworked, global route met
=====================================================================

Run 9 is the frozen RTL (commit fe5f6e9) with the SRAMs on the M4 track
grid (commit f6242d9) and each SRAM clocked through a buffer of its own
(commit 64918ac). It passed global routing with setup and hold met on the
global route's parasitics, routed clean, and went through the full sign-off
run (verdict FAIL: drc, slack, clocks and electrical fail, rtl is open).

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

Detailed routing
----------------

Detailed routing with 12 threads took 3 h 40 min and ended with no
violation. Most of the time went into the first four passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 25,342
     - 42 min
   * - 1
     - 4,472
     - 57 min
   * - 2
     - 3,170
     - 56 min
   * - 3
     - 88
     - 34 min
   * - 4 to 8
     - 10, 9, 9, 0
     - 30 min

After pass 1 most markers were end-of-line keep-outs on M2 (1,302) and
spacing on M3 (796). The help text of the sign-off command gives about 50
minutes for a flat 59,000-cell block on 8 cores, so our routing is about
four times slower than expected. We have not found why.

ECO stage
---------

On the extracted routed database the ECO stage found setup at -17.3 ps at
the slow corner and hold at +2.2 ps at the fast one, below its 3 ps margin.
Its repair added five hold buffers, resized three cells and cloned one,
which its estimate put at +1.3 ps of setup. Its detailed routing then
reprocessed the whole die: after 12 minutes it had done 10% of the first
pass, so we stopped it. The final database of this run is therefore the
detailed-routing database without the ECO (``5_3_eco.odb`` is a copy of
``5_2_route.odb``), written, streamed and extracted by the same recipes as
``make final`` but called by hand, because the checkout's RTL had by then
moved on (see :doc:`rtl_check`) and make would have started over from
synthesis.

Sign-off
--------

The sign-off command ran every check on the final database and GDS
(``signoff run signoff/foix_hce.toml -j 12 --record``, about half an hour). The
lock check was not applicable in that checkout and passes in CI.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - design, bench, coverage, mutants, gatesim
     - pass
     - bench 15 of 15, gatesim 22 of 22
   * - size, structure, equiv, crossings
     - pass
     - 
   * - rtl
     - open
     - 7 outputs and 325 registers differ, 2,136 unmatched
   * - placement, macros, grid, routing, lvs
     - pass
     - no open or short in 81,252 nets, 732 mm of wire
   * - drc
     - fail
     - 114 markers of M6.W.2 and 22 of V7.M7.EN.1
   * - power, ir
     - pass
     - 42.4 mW at TT on the workload (33.9 mW in the SRAMs), drop 1.19% on VDD and 1.44% on VSS
   * - slack
     - fail
     - setup -17.3 ps at SS, 7 endpoints; hold +2.2 ps at FF
   * - clocks
     - fail
     - clock slew 145.1 ps at TT against 60 ps on 114 pins; port skew 61.8 ps at SS against 62.5 ps
   * - electrical
     - fail
     - 11 data pins over 320 ps of slew at SS
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
     - 

The worst setup path runs from the arbiter's ``phase`` register to
``s0_txn[60]`` through a chain of five wire buffers, and its launch clock
arrives 73 ps after the capture clock::

      661.4  661.4   clock network delay (propagated)
      149.6  943.6 v _063955_/Y (XOR2x2_ASAP7_75t_R)
       36.5 1642.9 v wire15134/Y (BUFx4f_ASAP7_75t_L)
     1802.2   data arrival time
      588.5 1838.5   clock network delay (propagated)
      -17.3   slack (VIOLATED)

The DRC markers are the power grid's, and the same markers showed on a GDS
streamed from the global-route database before routing finished. Each of
the 504 M5-to-M8 via stacks puts an M6 pad 0.054 um wide and 1.536 um tall
under its crossing, against M6's 0.64 um limit (for example at x 104.17,
y 8.41 to 9.95 um on VSS). The kit's V7 rule allows M7 no enclosure, so the
stack's M7 pad is just the outline of its V7 column, and with 21 V7 cuts
against 20 V6 cuts the end cuts have M7 on one side only. Holding each
stack to 8 rows of cuts (``add_pdn_connect -max_rows 8``) cleared both
rules when the grid alone was rebuilt on the global-route database, at
seeds 0 and 2 of the deck's windows. ``runs/run9_timing.txt`` holds the worst
paths and the slew violators of OpenROAD's own extraction of this
database, which agrees with the sign-off timing to 0.1 ps.

Own scripts on the final database
---------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make clock-skew``
     - port registers within 56.7, 46.3 and 41.4 ps of the mean at SS, TT and FF (pass); core_clk insertion 500 to 772 ps at SS
   * - ``make slvt-share``
     - 4.19% of logic cells (pass)
   * - ``make idle-power``
     - 7.98%, 0.946 mW idle against 11.852 mW at full load, TT (pass)
   * - ``make scan-shift``
     - 8 chains shifted and matched (pass)
   * - ``make check-floorplan``
     - 60.6% placed utilization, every target met (pass, after the script was mended to read routed wires)
   * - ``make x-check``, ``make check-withdrawn``
     - pass

The layout picture of the final database is ``run9_final_layout.png``.
