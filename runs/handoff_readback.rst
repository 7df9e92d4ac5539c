Hand-off read-back on run 12
============================

``make handoff RUN=run12`` collected the set from run 12's final database
(the build folder that ``make signoff`` left at commit 70d3caa), and
``make handoff-check`` read the views back. The database and GDS in the set
are byte for byte the files that the sign-off run judged, which the
manifest confirms from the sign-off report::

  RTL commit of the database: unknown (the build folder keeps no record of it)
  RTL of this checkout matches the synthesis stamp of the database: yes
  sign-off: PASS on this database and GDS (signoff 1.6d)

The views were made again from that database first, because the view
scripts changed: the SPEF is now written once per sign-off corner and each
mode's SDC at the slow corner alone. This took 9 min 38 s on 2 threads
with 1.5 GB at most.

Abstract, Liberty and netlist in OpenROAD
-----------------------------------------

The tech LEF, the block's LEF, the slow Liberty (with the kit's INVBUF
library for the BUFx2 port driver) and a one-instance top written from the
netlist's port list were read and linked::

  [INFO ODB-0227] LEF file: build/handoff/foix_hce.lef, created 1 library cells
  [WARNING ORD-2056] The following 37 liberty cell(s) do not have LEF masters and will be marked as dont-use:
  readback: LEF macro foix_hce 152.280 x 197.640 um, class BLOCK
  readback: 1410 signal pins alike in LEF, Liberty and netlist; supplies VDD VSS
  readback: func SDC, 4202 commands kept for the top, 13 naming the block's inside left out

The warning only concerns the INVBUF cells, which have no LEF in this
session. The 13 commands left out of the top's constraints are
current_design, the eight crossing exceptions and the four SRAM derates.
The reference pins were taken off the port budgets, so these count from
the clock at the block's pin. The 5% derates stay, and fall on the model's
arcs as the chip's own derate would.

SPEF and netlist in OpenSTA
---------------------------

OpenSTA read the kit's SS Liberty and the two SRAM views, the logical
netlist, the func SDC and the slow SPEF. Reading gave no warning except 30
of the kit's own ``Warning 1212 ... timing group from output port`` in the
SIMPLE libraries::

  readback: 598 drivers without parasitics, 0 of them with a load
  readback: slow, setup worst slack 24.6 ps, total 0.0 ps
  readback: slow, hold worst slack 12.4 ps, total 0.0 ps

The 598 drivers are the 597 dummy loads of the clock tree (clkload*), whose
outputs drive nothing, and the unread input d2h_req_nt. The worst setup
path is the one that sign-off reports, stat_index[2] to region_base[163].

Against sign-off
----------------

.. list-table:: Slack at SS (ps)
   :header-rows: 1

   * - figure
     - sign-off
     - OpenSTA, netlist and SPEF
     - top with the Liberty model
   * - setup, worst
     - +24.6
     - +24.6
     -
   * - hold, worst
     - +12.4
     - +12.4
     -
   * - link inputs (h2d_req_ready worst)
     -
     - +92.8
     - +676.7
   * - link outputs (h2d_data_valid worst)
     -
     - +291.1
     - -239.1
   * - management inputs (mgmt_in_data[28])
     -
     - +1,450.9
     - +1,644.1
   * - management outputs (mgmt_out_data[29])
     -
     - +1,977.6
     - +1,820.4
   * - resets and scan, bound (scan_out)
     -
     - +934.2
     - +433.6

The flat read-back repeats sign-off's setup and hold slack at SS exactly.
The handed-off func SDC is also sign-off's own SS constraints, line for
line once the units are aligned (ps here, ns there), with the same
reference pins, ``u_replay.wait_entry[22]`` for core_clk and
``u_mgmt.read_data[27]`` for mgmt_clk. The three SPEF files equal
sign-off's SS extraction apart from the date line.

The Liberty model differs at the ports by design. Its arcs start at the
block's clock pin and include the clock insertion, while the budgets in the
block count from the mean clock arrival at the port registers (512.7 ps
for core_clk and 162.1 ps for mgmt_clk at SS). For h2d_data_valid the top
sees the data at the pin 894.1 ps after the clock edge (the model's arc
with the late derate, behind the BUFx2 on core_clk), against 655 ps left by
the 560 ps budget and 35 ps of uncertainty when counted from the pin. The
top therefore reads -239.1 ps where the block has +291.1 ps, 530.2 ps
apart. Without the derates the top reads -196.5 ps. The link inputs are
583.9 ps apart the other way, and the management ports 193.2 and 157.2 ps.
The bounds on the scan outputs ignore clock latency in the flat analysis
but not in the model's arcs, which is another 500 ps. Each gap is about one
insertion delay. The remainder, 18 ps on the link outputs and 71 ps on the
link inputs, comes from the derates falling on the block's clock tree in
the flat analysis and on the model's arcs in the top, and was not broken
down further. The chip meets the block's budgets once its tree delivers
core_clk to the block's pin ahead of the registers at the far end of each
link by the block's insertion.

Failing inputs
--------------

Each check was seen to fail once on a broken copy of the set. With the LEF
removed, the script stops before any tool runs. With the pin
h2d_req_addr[33] taken out of the LEF::

  Error: readback_abstract.tcl, 88 readback: Liberty pins differ from the LEF: in the LEF only {}, in the Liberty only {{h2d_req_addr[33]}}

With the 5,000th net taken out of the slow SPEF::

  readback: 599 drivers without parasitics, 1 of them with a load
  Error: readback_spef.tcl, 39 readback: drivers with loads but no parasitics: {u_ingress.beat_payload\[98\]$_DFF_P_/QN}

Typical and fast corners
------------------------

``scripts/readback.sh`` now reads the netlist and SPEF back once for each
extraction corner, in an OpenSTA session of its own with only that
corner's Liberty loaded. On run 12's set (4 min 32 s for the whole
read-back, one thread)::

  readback: typical, setup worst slack 303.8 ps, total 0.0 ps
  readback: typical, hold worst slack 10.1 ps, total 0.0 ps
  readback: fast, setup worst slack 418.3 ps, total 0.0 ps
  readback: fast, hold worst slack 1.8 ps, total 0.0 ps

.. list-table:: Flat read-back against sign-off, func mode (ps)
   :header-rows: 1

   * - corner
     - setup, sign-off
     - setup, read-back
     - hold, sign-off
     - hold, read-back
   * - SS
     - +24.6
     - +24.6
     - +12.4
     - +12.4
   * - TT
     - +301.8
     - +303.8
     - +10.1
     - +10.1
   * - FF
     - +415.6
     - +418.3
     - +1.8
     - +1.8

Hold repeats sign-off at every corner. Setup at TT and FF reads 2.0 and
2.7 ps better than sign-off. Those paths have hundreds of picoseconds to
spare and were not compared path by path, so the cause of the gap is not
known.

Release 1.0 (run 16)
--------------------

``make handoff RUN=run16`` collected the set from run 16's final database
and read it back in 4 min 35 s. The manifest names the run, the commit of
the database's RTL (b8564f7) and the sign-off verdict on that database
(FAIL, see :doc:`run16`). The abstract, Liberty and netlist pins agree
(1,410 signal pins, supplies VDD and VSS), and the flat read-back against
sign-off reads, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, sign-off
     - setup, read-back
     - hold, sign-off
     - hold, read-back
   * - SS
     - +2.1
     - +2.1
     - +34.8
     - +34.8
   * - TT
     - +257.4
     - +260.3
     - +22.9
     - +22.9
   * - FF
     - +362.9
     - +365.7
     - +5.8
     - +5.8

As on run 12, hold repeats sign-off at every corner and setup at TT and FF
reads about 3 ps better, for a cause not traced.

Release 1.1 (run 18)
--------------------

``make handoff RUN=run18`` collected the set from run 18's final database
after ``make signoff``, and read it back. The manifest ties it to the
sign-off::

  commit of make handoff: 90b8b12bdd1f6e469c3a73f004f2b077d5bdcb90 with 1 changed files
  RTL commit of the database: cfbab21fe48e65e5ea0ba69d7b88952c2a2e2318
  RTL of this checkout matches the synthesis stamp of the database: yes
  sign-off: PASS on this database and GDS (signoff 1.6d)

The one changed file is ``runs/signoff.csv``, which the sign-off run
rewrote with its figures. The abstract, Liberty and SDC read back as on
run 16, and the SPEF with the netlist repeats sign-off's slack at each
corner::

  readback: LEF macro foix_hce 152.280 x 197.640 um, class BLOCK
  readback: 1410 signal pins alike in LEF, Liberty and netlist; supplies VDD VSS
  readback: top at SS, link out: 622 endpoints, worst setup slack -235.0 ps at h2d_data_payload[68]
  readback: slow, setup worst slack 2.2 ps, total 0.0 ps
  readback: slow, hold worst slack 19.7 ps, total 0.0 ps
  readback: typical, setup worst slack 266.5 ps, total 0.0 ps
  readback: typical, hold worst slack 12.0 ps, total 0.0 ps
  readback: fast, setup worst slack 377.3 ps, total 0.0 ps
  readback: fast, hold worst slack 3.5 ps, total 0.0 ps

Sign-off read +2.2, +266.3 and +376.5 ps of setup and +19.7, +12.0 and
+3.5 ps of hold at SS, TT and FF, so hold repeats it exactly and setup at
FF reads 0.8 ps better. The top's -235.0 ps on the link outputs is the
model's clock insertion in its arcs, as on run 16 above; it was not
broken down again for run 18.

Release 1.2 (run 20)
--------------------

``make handoff RUN=run20`` collected the set from run 20's final database
after ``make signoff``, in the same checkout (commit 8f730a6), and read
it back (2 min 10 s). The manifest ties it to the sign-off::

  commit of make handoff: 8f730a62a7c911b2fe4d2e7a6d7262c06d636c95 with 1 changed files
  RTL commit of the database: ecdc9a84838c4591418763fd242a9290da65f800
  RTL of this checkout matches the synthesis stamp of the database: yes
  sign-off: PASS on this database and GDS (signoff 1.6d)

The one changed file is ``runs/signoff.csv``, which the sign-off run
rewrote with its figures. The abstract, Liberty and SDC read back as on
run 18, and the SPEF with the netlist gives::

  readback: LEF macro foix_hce 152.280 x 197.640 um, class BLOCK
  readback: 1410 signal pins alike in LEF, Liberty and netlist; supplies VDD VSS
  readback: top at SS, link out: 622 endpoints, worst setup slack -146.5 ps at h2d_data_payload[497]
  readback: 606 drivers without parasitics, 0 of them with a load
  readback: slow, setup worst slack 5.6 ps, total 0.0 ps
  readback: slow, hold worst slack 39.7 ps, total 0.0 ps
  readback: typical, setup worst slack 250.4 ps, total 0.0 ps
  readback: typical, hold worst slack 23.6 ps, total 0.0 ps
  readback: fast, setup worst slack 373.9 ps, total 0.0 ps
  readback: fast, hold worst slack 10.2 ps, total 0.0 ps

Sign-off read +5.6, +254.7 and +380.1 ps of setup and +39.7, +23.6 and
+10.2 ps of hold at SS, TT and FF. Hold and setup at SS repeat it; setup
at TT and FF reads 4.3 and 6.2 ps worse here, for a cause not traced
(on run 18 it read 0.8 ps better at FF). The top's -146.5 ps on the link
outputs is the model's clock insertion in its arcs, as on run 16 above;
it was not broken down again for run 20.

Release 1.3 (run 21)
--------------------

``make handoff RUN=run21`` collected the set from run 21's final database
after ``make signoff``, in the same checkout (commit 0227090), and read
it back (5 min 1 s, beside the release run of the sign-off command). The
manifest ties it to the sign-off::

  commit of make handoff: 0227090e10819ec82b13c6577aec51df2df894e2 with 1 changed files
  RTL commit of the database: 0227090e10819ec82b13c6577aec51df2df894e2
  RTL of this checkout matches the synthesis stamp of the database: yes
  sign-off: PASS on this database and GDS (signoff 1.6d)

The one changed file is ``runs/signoff.csv``, which the sign-off run
rewrote with its figures. The abstract, Liberty and SDC read back as on
run 20, and the SPEF with the netlist gives::

  readback: LEF macro foix_hce 152.280 x 197.640 um, class BLOCK
  readback: 1410 signal pins alike in LEF, Liberty and netlist; supplies VDD VSS
  readback: top at SS, link out: 622 endpoints, worst setup slack -171.0 ps at d2h_req_ready
  readback: 640 drivers without parasitics, 0 of them with a load
  readback: slow, setup worst slack 3.6 ps, total 0.0 ps
  readback: slow, hold worst slack 33.0 ps, total 0.0 ps
  readback: typical, setup worst slack 283.6 ps, total 0.0 ps
  readback: typical, hold worst slack 18.6 ps, total 0.0 ps
  readback: fast, setup worst slack 404.5 ps, total 0.0 ps
  readback: fast, hold worst slack 5.5 ps, total 0.0 ps

Sign-off read +3.6, +283.6 and +399.1 ps of setup and +33.0, +18.6 and
+5.5 ps of hold at SS, TT and FF. Hold at every corner and setup at SS
and TT repeat it; setup at FF reads 5.4 ps better here, at h2d_req_ready,
for a cause not traced (on run 20 setup at TT and FF read 4.3 and 6.2 ps
worse). The top's -171.0 ps on the link outputs is the model's clock
insertion in its arcs, as on run 16 above; it was not broken down again
for run 21.

The set was then collected again in the same build folder at the release
commit, d24a237, whose integration notes give run 21's figures (``make
handoff RUN=run21``, 4 min 41 s). Its manifest reads "commit of make
handoff: d24a2370054ac2d6b144c619ff409400b76380ed" with no changed file,
the same RTL commit and sign-off lines, and the read-back figures above
unchanged.

Not checked
-----------

The typical and fast Liberty views were written but not read by a
consumer. The shift SDC, the physical netlist, the pin order file and the
DEF were not read back by another tool, and the GDS and database were only
compared with the signed-off files.
