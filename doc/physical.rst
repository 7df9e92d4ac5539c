Floorplan and clocking
======================

foix_hce is closed flat on ASAP7. The die is a rectangle 1.3 times as tall as
it is wide, with the eight directory SRAMs in two rows in the east part, the
link ingress on the west edge and the egress on the north edge. Data flows
from west to north around the SRAM field: ingress, the arbiter and the
agents sit in a column along the west edge, the directory banks in the
middle, and the later pipeline stages, the pending-line table and egress in
a band along the north edge. Management, the register file, the counters
and the event log fill a band along the south edge.

::

                 north: egress pins (M5)
      +--------------------------------------------+
      | egress, H2D payload, S3, S4, pending table |
      +-----------+--------------------------------+
      | ingress,  | bank 1: [w0>|<w1][w2>|<w3]     |
  west| decode,   +--------------------------------+ east:
  (M4)| arbiter,  | bank 0: [w0>|<w1][w2>|<w3]     | test
      | S0, agents|                                | (M4)
      +------+----+--------------------------------+
      | log  | management, config, counters        |
      +------+-------------------------------------+
        south: management, clocks, resets (M5)

Core size
---------

The core is sized once from the synthesized netlist, at 54% utilization,
with the SRAMs included and every flop counted as the scan flop it becomes
(SDFHx1, 0.36 um2). Width and height are rounded to 1.08 um, a whole number
of rows and sites. The core is surrounded by a 1.08 um margin, where the
pins stand. The outline is fixed at RTL freeze by giving the flow
``CORE_WIDTH`` and ``CORE_HEIGHT``.

.. list-table:: Core derivation
   :header-rows: 1

   * - item
     - first estimate (um2)
     - RTL of run 6 (um2)
   * - eight fakeram_256x64 (16.72 x 42.0 um)
     - 5,618
     - 5,618
   * - one fakeram7_128x64 (16.72 x 21.6 um)
     - 361
     - 361
   * - standard cells, 12,969 flops counted as SDFHx1
     - about 6,000
     - 9,814
   * - core at 54%
     - about 22,200 (130.7 x 169.6 um)
     - 29,345 (150.12 x 195.48 um)

The synthesized logic came out half as large again as the first estimate,
so the outline is larger than the 131 x 170 um first foreseen.

The RTL was frozen at commit fe5f6e9. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
One such change followed, at commit 187f4ab: the sign-off rtl check showed
that synthesis renumbered the egress queue slots and tied fields that the
RTL registered, so egress now stores only the fields that vary. It
synthesizes to 67,035 cells against 67,330 and keeps the outline.
The outline was fixed at the freeze, from the synthesized netlist of the
frozen RTL: 12,973 flops counted as SDFHx1 and the other
cells give 9,814 um2, and with the SRAMs' 5,979 um2 the core of 150.12 x
195.48 um starts at 53.8%. The floorplan script now holds these two figures.
It still adds up the synthesized area and records the starting utilization
in the database, where ``make check-floorplan`` finds it.

A second change followed for a failing throughput figure: the final writes
(:doc:`specification`, Write slots), which give an eviction or a snooped
request one directory pass. On the RTL of run 12 it synthesized to 67,978
cells with 13,001 flops, against 67,035. Together with the register-file
and egress select changes below it synthesized to 65,394 cells with 13,073
flops, 1,114 more than those changes alone, and started at 53.8%.

The current RTL synthesizes to 61,420 cells with 14,034 flops. The flops
grew with the synthesis that keeps registers that power up undefined apart
(``-keepdc``, needed by the sign-off rtl check) and with the pending
table's age marks. The register file's fields load their reset through the
write path, so that they sit behind clock gates instead of keeping a hold
mux on each of their 1,172 bits, which took 265 um2 off the count. Counted
the same way, the cells give 10,109 um2, and the frozen core starts at
54.8%, outside the 54 +/- 0.5% that ``make check-floorplan`` allows. The
check lists this miss in ``scripts/floorplan_misses.txt`` with a figure of
55.5%, and fails if the start grows past that figure or comes back inside
the band.

Size by unit
~~~~~~~~~~~~

The specification plans about 50,000 placed instances. That figure was
an estimate made before any synthesis: about 41,000 synthesized cells,
with the pending-line table at some 300 cells an entry, which placement
and the clock tree were to take to 50,000. The measured design is larger.
Run 12 synthesized 67,026 standard cells (60,099 without buffers and
ties), and placement and the clock tree took it to 80,997 instances
without fill, 1.21 times the synthesized count.

To see where the cells go, ``make unit-size`` synthesizes the RTL with
the flow's mapping (slang front end, Yosys's synth without ABC and then
the flow's own ABC mapping, the flow's don't-use list, LVT, RVT and SLVT
cells at the slow corner, clock gates on register enables) but keeps
each module that the top instantiates as a module of its own, with
everything below it flattened into it. It runs twice, at the design's 40 pending entries and at 32, so
that the difference gives the size of one entry. Both runs take about
five minutes each and give the same counts every time. Cells are
standard cells as mapped, abc's fanout buffers included, before scan
swap, ties and pass-through buffers, and the area is the synthesized
area with the flops still DFFHQN. The units come to 62,440 cells against
the flat netlist's 61,420, 2% more, because the synthesis of the units
cannot optimize across their ports. ABC's
mapping of one unit also shifts a little when another unit changes (an
agent moved by 39 cells between two versions of the register file), so
a change of under 5% in a unit that was not edited means nothing.

Generated by ``make unit-size`` (``scripts/unit_size.py``) from the RTL
of commit 0227090 with the don't-use list of run 16 (OA211x2 and AO221x1
kept out), with PENDING_ENTRIES at 40 and 32:

====================== ======== ======== ======== ====== ========== ======
unit (instance)           cells  buffers    flops  SRAMs   area um2  share
====================== ======== ======== ======== ====== ========== ======
u_pending                22,460    1,883    3,957      0    3,243.4  36.1%
u_ingress                 6,123      129    2,139      0    1,025.2  11.4%
u_dir_pipe                6,548      327    1,479      8      934.1  10.4%
u_egress                  3,869      203    1,747      0      759.5   8.4%
u_config                  4,222      171    1,395      0      657.3   7.3%
u_checker                 3,952      234      879      1      563.7   6.3%
u_replay                  3,968      355      730      0      548.0   6.1%
top level                 4,798      488        0      0      452.5   5.0%
u_arbiter                 2,746      287      120      0      298.5   3.3%
g_agent[1].u_agent          812       37      160      0      109.8   1.2%
g_agent[0].u_agent          800       39      160      0      108.9   1.2%
g_agent[2].u_agent          795       37      160      0      107.9   1.2%
g_agent[3].u_agent          795       37      160      0      107.9   1.2%
u_mgmt                      534       24      143      0       76.0   0.8%
u_core_reset                  9        0        3      0        1.4   0.0%
u_mgmt_reset                  9        0        3      0        1.4   0.0%
total                    62,440    4,251   13,235      9    8,995.5 100.0%
====================== ======== ======== ======== ====== ========== ======

====================== ========== ======== ========
unit                    estimated    cells    ratio
====================== ========== ======== ========
ingress                     7,000    6,123     0.87
egress                      5,500    3,869     0.70
agents                      3,200    3,202     1.00
arbiter                       600    2,746     4.58
directory                   7,500    6,548     0.87
pending-line table         10,000   26,428     2.64
checker                     4,500    3,952     0.88
management                  3,000    4,756     1.59
reset synchronizers                     18         
top level                            4,798         
total                      41,300   62,440     1.51
====================== ========== ======== ========

============================ ======== ======== ==========
per pending entry               cells    flops   area um2
============================ ======== ======== ==========
u_pending, slope                499.2     89.9      74.04
u_replay, slope                  26.4      1.0       2.56
whole design, slope             551.8     90.9      79.94
u_pending, mean of 40           561.5     98.9      81.09
============================ ======== ======== ==========

The corrected plan is therefore the flat synthesis of the same RTL,
62,564 cells with the don't-use list of run 16, and about 76,000 placed
instances without fill with run 12's ratio of 1.21 from synthesis to the
routed database. Run 16 placed 69,916 before the clock tree and its
repairs, and the hold margins of run 16 add about 11,000 hold buffers
after that (:doc:`../runs/run16`).

.. list-table:: Planned and measured size
   :header-rows: 1

   * - figure
     - cells
     - source
   * - specification's estimate, placed
     - about 50,000
     - estimate before synthesis
   * - planned synthesis, sum of the unit estimates
     - 41,300 (given as about 41,000)
     - estimate before synthesis
   * - units synthesized apart, RTL of commit 0227090, don't-use list of run 16
     - 62,440
     - ``make unit-size``
   * - flat synthesis, run 21 (same RTL)
     - 61,420
     - ``make synth``
   * - units synthesized apart, RTL of commit e577283, don't-use list of run 16
     - 64,256 (67,231 with OA211x2 and AO221x1)
     - ``make unit-size``
   * - flat synthesis, run 16 (same RTL)
     - 62,564 (65,394 with OA211x2 and AO221x1)
     - ``make synth``
   * - placed before the clock tree, run 16
     - 69,916 (run 13: 71,234)
     - flow report
   * - flat synthesis, run 12 (RTL of commit 187f4ab)
     - 67,026 (60,099 without buffers and ties)
     - ``make synth``
   * - placed without fill, run 12
     - 80,997
     - ``make slvt-share``

The excess over the first estimate sits in three units and the top
level. The pending-line table and its replay queue come to 26,428 cells
against 10,000, because the table has 40 entries instead of 32 and an
entry costs about 500 to 560 cells instead of 300: 90 flops (line address,
version, kind, way, age and age marks among them), the entry's own line
compare and the logic that loads them and builds its final entry. The
management unit is 4,756 cells against 3,000, most of it in the register
file (``u_config``), whose 1,172 field bits sit behind clock gates
(Core size). The arbiter is 2,746 cells against 600, and the top level's
own logic, 4,798 cells with no flops, was planned in no unit. Egress came out at 3,869 cells against
5,500, once its queues read their head through a one-hot pointer, and
every other unit is within 15% of its estimate.

SRAM placement
--------------

Each bank is a row of four ways, 16.72 um wide and 42 um tall, in two pairs.
The pins of a fakeram all lie on its west edge (M4), so ways 0 and 2 are
mirrored (MY) to face east and ways 1 and 3 keep R0 to face west. The two
ways of a pair thus look at each other across a 10 um channel, which holds
that pair's tag compares and read registers. The pairs stand back to back, so no sliver of rows is left between
them, and the row is flush with the east edge of the core. Bank 0 sits on
top of the south band and bank 1 just above bank 0, as the pins are on the
vertical edges only.

Every SRAM stands on a multiple of 2.16 um in y. The pins lie on multiples
of 0.048 um from the SRAM's origin, and M4's tracks on 0.012 um plus
multiples of 0.048 um from the die's origin, so an SRAM elsewhere has all
its pins half a track off. Run 8 had bank 0 at 31.32 um, and detailed
routing found no way into the clock pin at the top of one of its SRAMs.
The 2.16 um grid is where the M4 tracks and the 0.27 um rows meet.

.. list-table:: Vertical budget of the core (current outline)
   :header-rows: 1

   * - band
     - height (um)
     - holds
   * - south
     - 29.16
     - event log SRAM, management, register file, counters
   * - bank 0 and bank 1
     - 85.20
     - the SRAM rows with 1.2 um between them, and the west column
       beside them
   * - north
     - 81.12
     - egress, S3, S4, pending table, replay

A bank row is 4 x 16.72 + 2 x 10 = 86.9 um wide (each SRAM is rounded down
to a site, so a channel is 10.00 to 10.05 um), which leaves a west column of
about 62 um. Bank 0 stands at 30.24 um and bank 1 at 73.44 um. The event
log SRAM sits in the south-west corner at 2.16 um, mirrored so that its
pins face east into the management logic.

Rows end 2 um from every SRAM (the halo), and no cell is placed in that
ring. The 6 um of each channel between the halos belong to the pair's bank
logic: the read registers of its two ways, their hit and parity registers,
the compare and parity logic that feeds only those registers, and the tie
cells of the two SRAMs' constant inputs. Each
bank's share of a channel is an exclusive fence that holds these cells and
nothing else. A soft blockage over the channel keeps the global placer's
density low there, and the fences are set right after global placement,
since the placer's own region support miscounts the SRAMs beside them and
diverges. Detailed placement then puts the bank logic into its fences and
everything else out. The flow finds the registers by name
(``bank_ways`` bit 256 *b* + 64 *w* + *i*, ``bank_hit`` and
``bank_parity_bad`` bit 4 *b* + *w*, for bank *b* and way *w*) and the logic by
tracing back from them. A bank's pair takes 118 registers and about 360
cells, some 70 um2, in a fence of 5.9 x 41.9 um, so the fence is under a
third full. Legalization may move a cell as far as it must (the limit is
500 um across and 300 um up or down), since a cell that global placement
left in a channel can only leave it at the ends of the SRAM rows.

Taps stand every 25 um along each row, and rows that end at an SRAM or the
core edge get a tap cell at each end.

Pins
----

Each edge holds one group of ports, in interface order, spread at an even
pitch on its layer's tracks over the usable length of the edge.

.. list-table:: Pins by edge (1,410 in all)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - count
     - span
   * - west
     - M4
     - d2h_rsp, d2h_data, d2h_req, bisnp (north to south)
     - 677
     - above the event log SRAM
   * - north
     - M5
     - h2d_req, h2d_rsp, birsp, h2d_data (west to east)
     - 641
     - the whole edge
   * - south
     - M5
     - mgmt_in, mgmt_out, mgmt_clk, mgmt_rst_n; core_clk and core_rst_n
       at the middle of the edge
     - 74
     - east of the event log SRAM
   * - east
     - M4
     - test_mode, scan_en, scan_in, scan_out
     - 18
     - beside the north band, clear of the SRAM rows

On the current outline the north edge offers 3,105 tracks of M5 at 0.048
um, so the 641 egress pins stand 4.8 tracks apart on average, and the west
edge, above the event log, gives the 677 ingress pins 5.2 tracks each. On
the first estimate's outline the figures would be 4.2 and 4.5 tracks. The test pins
avoid the part of the east edge beside the SRAM rows, because the SRAMs
block M1 to M4 there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - pitch (um)
     - note
   * - M1, M2
     - rails, 0.018 um
     - 0.54
     - along the rows
   * - M5
     - straps, 0.12 um
     - 5.4
     - over the cells and over the SRAMs, joined to their M4 supply pins
   * - M6
     - straps, 0.288 um
     - 5.4
     -
   * - M8
     - straps, 1.6 um
     - 21.6
     - in the gaps between M6 pairs, joined to M5 by stacked vias
   * - M9
     - straps, 1.6 um
     - 21.6
     - the VDD and VSS pins of the block

The M8 straps run between the M6 straps, so the stacked vias from M5 to M8
never land on an M6 strap of the other net. The vias from M5 up to M8 are
spread to a cut pitch of 0.078 um and those from M8 to M9 to 0.114 um, since
the default arrays break the deck's cut spacing. Each stack from M5 to M8
is held to 8 rows of cuts. A stack across the whole 1.6 um M8 strap leaves
an M6 pad 1.5 um tall, against M6's 0.64 um limit, and V7 end cuts with
M7 on one side only (run 9's DRC). At 8 rows a stack has about 3.5 ohm
instead of 1.4, and the 252 stacks of a rail about 14 mOhm, which adds
well under a millivolt of drop. The SRAMs draw 2.0 mW each
(256x64) and 1.2 mW (128x64) at full access rate.

Signals route on M2 to M7, clocks on M4 to M7. M8 and M9 carry only power.

The M9 straps are the block's VDD and VSS pins, and the static drop is
judged from them: sign-off feeds each net over its M9 pins. The chip's grid
lands on every M9 strap of the block, and its own drop from the bumps to
those straps is the chip's share of the supply budget, which the
integration notes state.

Clocks and timing budget
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period (ns)
     - reaches
     - pin
   * - core_clk
     - 1.25
     - everything but the management packet logic
     - middle of the south edge
   * - mgmt_clk
     - 4.0
     - management packet parser and formatter
     - south edge, by the management pins

The clocks are asynchronous to each other. Both get a setup uncertainty of
35 ps and a hold uncertainty of 8 ps, and every cell and net delay gets a 5%
derate early and late. The SRAM Liberty is typical only, so SRAM arcs get
10% instead, and figures that rest on them are estimates.

A register-to-register path at the slow corner has about 1,100 ps of logic
and wire: 1,250 ps less 35 ps of uncertainty, 60 ps of skew between the
gated branches, and about 55 ps of derate on the path itself. The pipeline
stages are planned against that figure:

.. list-table:: Stage estimates at the slow corner
   :header-rows: 1

   * - path
     - estimate (ps)
   * - S2: SRAM clock to rd_out, per-way compare, hit register
     - 550
   * - S3: gather from a bank (up to 115 um), merge, victim, register
     - 850
   * - S3: busy ways from the bank and set part of the pending compare (40
       entries, two write-back registers), into the victim flags
     - 400, beside the gather
   * - S4: pending compare, hold, allocation (the loop)
     - 900
   * - S4 side paths: hold to the write-slot decision, S5 input select (74
       bits), write-back load and the freed entry into the replay queue
     - 850
   * - table: completed-entry pick, with the response and data arriving in
       the cycle
     - 600
   * - table: entry read (40 to 1), final entry with parity, write-back
       register
     - 700

The loop at S4 is the path that we watch first. Its new match terms, with
the write-back registers and with snoop and pull entries freed since S3,
come from registers and join the reduction of the table's 40 matches, so the
loop keeps its 900 ps. The write-slot decision hangs off the hold decision
but ends at registers (S5, the write-back registers, the table's valid bits
and the replay queue), not in the loop. Its 850 ps estimate leaves about
250 ps. If it comes out short, the slot can be given to the write-back
register whenever the S4 transaction would write nothing even if it acted,
which takes the hold decision out of the path and wastes the write of a
held transaction.

The busy ways reach the victim flags from registers through the 9-bit part
of the line compare and a reduction over 40 entries, in about 400 ps, while
the merged ways come from 115 um away, so the S3 estimate stands. A first
version compared the set at S2 with comparators of its own. It cost about
90 um2 more and took the starting utilization to 54.50%, the edge of the
floorplan check, so the compare moved to S3 and shares the line compare.

The final writes add a way field in each of the 40 entries, two write-back
registers with their build logic and line compares, the pick and the S5
input select, less the registers and the arbiter input of the retirement
passes that they replace (see Core size for the synthesized figures).

Port budgets count from the mean clock arrival at the registers, so the
port registers must stay within 60 ps of that mean. A link input leaves
750 ps, less uncertainty and setup, from the pin to its boundary register,
and a link output 690 ps from the clock to the pin.

.. list-table:: Port budgets (func mode)
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - d2h_*, bisnp_* inputs and the h2d and birsp readies
     - core_clk
     - 500
     -
   * - h2d_*, birsp_* outputs and the d2h and bisnp readies
     - core_clk
     -
     - 560
   * - mgmt_in_*, mgmt_out_*
     - mgmt_clk
     - 1,800
     - 1,800

Every minimum delay is 0. Every input is driven by a BUFx2_ASAP7_75t_R and
every output loads 10 fF. The budgets hold in functional use only. In the
shift mode the tester holds the link and management ports, so they carry a
bound of 1,250 ps from or to the pin instead of a delay.

The resets, the scan ports and the management crossing carry a bound of
1,250 ps with no hold check instead of a budget. The crossing paths are the
synchronizer inputs of req, ack and the two alive flags, and the request and
answer bundles into the registers that take them.

Clock tree
~~~~~~~~~~

core_clk enters at the middle of the south edge. The tree is built by
OpenROAD's clock tree builder from LVT buffers (BUFx12 at the root, BUFx4
to BUFx12 below), with sinks clustered 20 at a time within 40 um, and the
clock wires estimated on M5, where they are routed. The unit clock gates
(one per unit branch, and one per inbound channel's boundary registers)
are sinks of the top of the tree, and the tree balances the gated
subtrees below them to one latency with delay buffers. The Yosys clock
gates on register enables hang below the unit gates.

Every clock gate is swapped from ICGx1 to ICGx3 before the tree is built.
An x1 gate drives the first wire of its subtree, up to 90 um long, and
gave 150 to 230 ps of slew there. The builder lays an H-tree over each
gated clock's sinks, and where a gate's registers are scattered (the way
write-data registers, for one) its leaf buffers stand at branch points or
beside an SRAM, up to 145 um from their sinks. Run 9 read 145 ps of clock
slew at TT on 114 register clock pins for this reason, against a limit of
60 ps. After the tree, each leaf net with a sink over 30 um from its buffer
is split by location: its sinks are grouped within 25 um, the buffer moves
to the centre of the largest group, and every other group gets a buffer of
the same cell at its centre, driven from the same net as the first. Every
register keeps the same number of buffers above it. Any buffer that drives
only registers, clock gates and dummy loads counts as a leaf buffer, the
builder's own and those that its wire repair adds: in run 16 such a wire
buffer (a BUFx16f) drove eleven S3 registers and one 105 um away, whose
clock pin had 101.8 ps of slew at TT. A dummy load is a buffer or
inverter whose output drives nothing. Up to run 17 any buffer among a
net's sinks made it a trunk net, so a leaf net 70 um long whose sinks
included a BUFx8 dummy load was not split, and its 13 register clock pins
read 99.1 ps of slew at TT. On run 17's placement, the test by outputs
takes the split from 144 to 187 leaf nets, and the worst register clock
pin slew after the tree step from 121.6 to 66.7 ps at SS (placement
estimates).

The builder puts some branch buffers in the SRAM channels, which are
placement blockages. On run 17's placement, legalisation then moved the
ungated tree's root buffer 26 um to the north edge of the SRAM array and
its first level 29 um to the west edge, and the branch that serves the
south-east corner arrived 101.5 ps after core_clk's mean at SS (placement
estimates after the tree step; 90.4 ps extracted at sign-off). The steps
below measured the tree before legalisation, where the same registers lay
34.7 ps after the mean. The tree is now legalised right after it is
built, so that the split, the balance and the port step below see it
where it stays.

The builder balances the gated subtrees against each other only coarsely.
In run 16 the egress gate's registers, which include the whole H2D data
port, arrived 44 ps before core_clk's mean after the tree and 72 ps before
it at sign-off, where the port registers may lie 5% of the period
(62.5 ps) from the mean. After the tree, each clock gate whose registers'
mean arrival lies more than 20 ps before the mean of all of core_clk's
registers takes a BUFx4 on its clock input, one a round, for up to six
rounds; a gate below another that takes a buffer in the same round waits
for the next. Gates that arrive late are reported and left alone, since
only delay can be added there. On run 16's placement this took the port
registers from -69.1 to +30.7 ps of the mean at SS (run 16's tree) to
-19.0 to +17.5 ps (placement estimates, before repair).

A late branch cannot be helped by the balance. After it, each port
register that arrives more than 30 ps after core_clk's mean is taken,
with the other late port registers of its leaf net, to a BUFx4 of its own
at their centre, driven from another net of the same subtree (below the
same clock gate, or the same ungated root) whose driver lies within
150 um and whose arrival, plus the registers' present leaf stage, falls
before the mean. The latest such net is tried first, each try is timed on
placement estimates, and the first that brings the group within 30 ps of
the mean is kept (up to six tries; otherwise the try nearest the mean, if
it is nearer than before). A trial of the whole tree step on run 17's
placement, with the tree legalised first and the leaf test by outputs,
moved 24 port registers on 6 leaf nets, from +90.1 ps of the mean at SS
at the latest to -19.4 to +22.6 ps; after setup and hold repair the port
registers lay -19.1 to +21.1 ps from the mean at SS, -12.9 to +17.8 ps
at TT and -9.6 to +17.4 ps at FF (placement estimates, ``make
clock-skew`` on the tree step's database), against -19.0 to +101.5 ps at
SS for run 17's tree step. The worst register clock pin slew was 69.0 ps
at SS, and hold repair inserted 9,557 buffers, against 13,469 in run 17;
the tree step left hold at FF at -63.8 ps (run 17: -42.8 ps) for the
global-route repair. Run 18, which built the same tree, read 23.9 ps of
port skew and 53.9 ps of clock slew at TT at sign-off.

A unit gate is clocked some 400 ps before the registers that compute its
enable, so its enable has about 800 ps at the slow corner. An enable must
therefore come from registers through little logic. Egress's gate opens on
S4's registered valid for this reason, a cycle before any push.

The SRAM clock pins are taken off before the tree is built, because the
builder gives macros a tree of their own that arrives well before the
registers. Afterwards each SRAM is hung, through a BUFx4 of its own, on the
net of its own gated subtree whose driver is closest, so it keeps its clock
gate and arrives near the registers around it.

After the tree the SDC is read again with the clocks propagated, so that
the port budgets count from the registers' mean arrival, and setup and hold
are repaired at both corners (margins below).

Repair margins
~~~~~~~~~~~~~~

Every repair before routing works on estimated parasitics, and routing
makes most of them worse. The flow's own margins are set so that the
routed and extracted database, before the ECO stage, keeps at least 5 ps
of hold slack at FF and a worst data slew at SS of at most 288 ps (90% of
the 320 ps limit). These are the flow's targets against routing. The
sign-off limits stay as they are.

Run 12 shows what routing takes. Its global-route repair brought hold at
FF to +10.0 ps against a 10 ps margin, legalizing the 65 new hold buffers
left +7.2 ps, and the extracted routed database read +1.8 ps. We routed
run 12's global-route database again and compared every endpoint within
20 ps there (5,756 endpoints) with the extracted database: routing cost a
median of 0.4 ps of hold at FF and at most 9.8 ps. The worst endpoints
(``u_dir_pipe.port_value``) lost about 8 ps. For slew, the 25% margin
left no data pin over 240 ps at global route, yet the routed database
reached 317.6 ps. On the 217 pins over 250 ps after routing that also read
over 200 ps at global route, routing raised the slew by a median of 1.14
times and at most 1.36 times.

.. list-table:: Repair margins
   :header-rows: 1

   * - stage
     - setting
     - value
     - reason
   * - repair after placement
     - slew, capacitance
     - 10%, 10%
     - Placement estimates only. Global route repairs again on its own
       parasitics.
   * - repair after placement
     - setup
     - 10 ps
     - As above.
   * - clock tree
     - setup, hold
     - 10 ps, 22 ps
     - Placement estimates with the built tree. Repair stops an endpoint
       at its margin, so the hold margin stands above global route's
       18 ps plus a few picoseconds for the change of parasitics. At
       15 ps, run 15's global route found 3,351 hold endpoints within its
       18 ps margin, most of them scan-in pins that the tree step had
       repaired to 15 ps, and its repair did not end its first iteration
       in 50 minutes. In run 13 (15 ps here, 10 ps at global route) it
       found 82.
   * - global route
     - slew
     - 35% (208 ps)
     - 208 ps times 1.36 is 283 ps, under 288 ps.
   * - global route
     - capacitance
     - 20%
     - No capacitance limit was missed after routing in runs 9 and 12.
   * - global route
     - setup
     - 20 ps
     - Run 12 lost 19.7 ps (+19.6 to -0.1 ps). A miss of that size is met
       by the ECO's threshold swaps, which need no routing.
   * - global route
     - hold
     - 18 ps
     - 5 ps kept, 9.8 ps for routing and 2.8 ps for legalizing the hold
       buffers.
   * - ECO
     - slew, capacitance
     - 5%, 5%
     - Extracted parasitics, so the margins of the sign-off check. The
       stage runs only on a miss of a sign-off limit.
   * - ECO
     - hold, setup
     - 3 ps, 0 ps
     - As above.

Two pins of run 12 read under 200 ps at global route and 288 and 294 ps
after routing (``u_dir_pipe.g_bank[1].u_bank.g_way[0].u_way.wdata[1]``
and ``_080135_/A``). No global-route margin short of 38% reaches them.
The ECO stage should therefore repair hold and slew up to the routed
targets (5 ps and 288 ps) on the extracted database, since its routing now
touches only the nets it changes. Tried on run 12's database, that repair
added 18 buffers and resized 2 cells, and its routing ended with one short
on M2 that it could not clear (see the ECO stage below). Until it ends
clean, the stage repairs only misses of the sign-off limits.

Run 16 is the first full run with these margins (:doc:`../runs/run16`).
Its routed and extracted database, before the ECO stage, kept 5.8 ps of
hold at FF, so the hold target is met. Its worst data slew at SS was
315.6 ps, under the 320 ps limit but over the 288 ps target, so the slew
margin of 35% is not enough and stays open. Setup fell from +7.3 ps at
global route to -24.4 ps, more than the 20 ps margin, because the hold
repair at global route had already spent 13 ps of it. The ECO stage met
setup with 136 threshold swaps and no routing.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - files
     - settings
   * - flow
     - foix_hce.sdc
     - test_mode 0, scan_en free and bounded at 1,250 ps from the pin,
       port budgets, fanout at most 24
   * - func
     - foix_hce.sdc, func.sdc
     - test_mode 0, scan_en 0, port budgets
   * - shift
     - foix_hce.sdc, shift.sdc
     - test_mode 1, scan_en 1, both clocks at 10 ns, no port budgets

The flow leaves scan_en free so that repair sees the shift paths. Sign-off
holds it by case analysis in each mode. The fanout limit asks repair for
buffer trees on wide nets, which it otherwise strings along a chain.

Routing
-------

Global placement spreads the cells to a target density of 0.62 with one
site of padding on each side of every cell. Legalization after it keeps no
padding, so the cells that arrive later (about 700 port buffers and 9,500
hold buffers, half of them on the ingress boundary registers) are packed
next to the pin or register they serve. The 8 um of rows along the west pins
are 80% logic, and the ends of the pair channels 85% to 100%. Carrying the
padding into legalization was tried and made routing worse (see
:doc:`../runs/routing_time`), so it is not used.

Global routing holds back half of M2, 30% of M3 and 15% of M4 to M7. M2
carries the pin access of every cell as short horizontal stubs between the
M1/M2 rails, so the global router is kept from planning long runs there.

Fillers and decaps fill every gap before detailed routing, so the router
sees their M1 shapes. They have no shapes on M2 or above, and few of the
router's markers lie on them.

Detailed routing runs on 14 threads and takes 3 h 36 min to a clean result.
Pass 0 leaves about 26,000 markers, mostly on M2 (end-of-line keep-out,
shorts) and M3 (spacing), and passes 1 and 2 take two hours to repair them.
The markers follow the cell master rather than the placement density.
OA211x2, a tenth of the cells, has three inputs on M1 bars 0.054 um apart,
one of them reaching only two M2 tracks, and takes 62 M2 markers per 100
cells against 3 for BUFx2. AO221x1 and SDFHx1 follow it. OA211x2 and
AO221x1 are therefore on the flow's don't-use list from run 16 on, with
the platform's list and DFFHQx4, so that neither mapping nor repair uses
them. Synthesis then maps the same logic to 62,564 cells against 65,394,
and the outline starts at 54.4% instead of 53.8%. SDFHx1 has no
replacement, since it is the only scan flop.

The router's memory follows the die, not the thread count. Pass 0 took
28.9 GB on 14 threads and passed 24 GB on 8, and a copy of the die cut to a
fifth of its nets still took 15.9 GB. A placement or layer change is
therefore judged on pass 0 over the same windows of the die before and
after, with ``scripts/route_pass0.sh``. ``scripts/route_markers.py`` counts
the markers by type and layer, by placement density and by the cell under
each M2 marker.

Flow
----

Synthesis runs in OpenROAD-flow-scripts, and the later stages are the team's
own Tcl, one OpenROAD session each, each saving its database in
``build/flow/results``. A stage reruns only when the content of one of its
inputs (database, scripts, constraints, macro set) changes.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - work
   * - synthesis
     - 1_synth.v
     - Yosys at the slow corner, no adder cells, every opt pass with
       -keepdc (registers that power up undefined are not merged), clock
       gates on register enables ahead of flop mapping, flops named after
       their registers;
       LVT first, then RVT and SLVT
   * - floorplan
     - 2_floorplan.odb
     - outline, SRAMs, taps, channel blockages, pins, power grid
   * - scan swap
     - 2_scan.odb
     - every DFFHQN becomes an SDFHx1, every clock gate's test enable goes
       to scan_en
   * - global placement
     - 3_1_global_place.odb
     - timing driven, then the bank logic fences, and the eight scan chains
       stitched by location
   * - repair
     - 3_2_resize.odb
     - slew, capacitance and long wires, port buffers, setup at the slow
       and fast corners
   * - detailed placement
     - 3_place.odb
     - legal placement and the placed design's reports
   * - clock tree
     - 4_cts.odb
     - clock gates to x3, SRAM clock pins off the tree, tree built and
       legalised, long leaf nets split, SRAMs hung on register leaves,
       early clock gates delayed to the mean, late port registers moved
       to an earlier net, SDC read again with propagated clocks, setup
       and hold repair
   * - global route
     - 5_1_grt.odb
     - global route (stops on overflow), repair on its parasitics, antenna
       check
   * - clock slew
     - 5_1_slew.odb
     - at TT on the global route: leaf nets with a register clock pin
       over 50 ps split by a copy of their buffer, routed again by the
       incremental global router; a second session stops the flow over
       55 ps (below)
   * - detailed route
     - 5_2_route.odb
     - fillers and decaps of each threshold voltage, detailed routing
   * - ECO
     - 5_3_eco.odb
     - on the extracted routed database, where setup, slew or a
       capacitance limit is missed or hold is under 5 ps. The clock
       network is never edited (below). Timing is first answered in place
       by threshold swaps of the data cells on the paths, SLVT for setup
       and for the driver of a net over its slew limit, and one flavour
       slower for hold, each checked for the same outline
       and pin shapes, so no router runs; a round that costs the other
       check its margin is taken back. Otherwise: repair, fillers taken
       out only around new and resized cells, and the changed nets routed
       again on a cut-down copy of the die
   * - ECO, sign-off view
     - 5_4_eco_view.odb
     - the slow corner and the func mode alone, as sign-off loads them, so
       that the port budgets count from the same reference pin; setup
       misses left there are met by the same SLVT swaps
   * - final
     - 6_final.odb, .def, .v, .gds, .spef
     - port nets named after their ports, database and DEF written before
       extraction, GDS merged by KLayout, extraction and timing at both
       corners

ECO stage
~~~~~~~~~

The ECO stage leaves the clock network alone. It traces the network from
each clock's source port through buffers, inverters and clock gates to
the register, latch and SRAM clock pins (2,833 cells and 2,238 nets on
run 12). Clock buffers and clock nets are set dont_touch for the repairs,
and the threshold swaps skip every clock cell. Clock gates are not set
dont_touch, because their enables are data nets and the resizer stops
(RSZ-3006) rather than skip a net with a dont_touch pin. They are dont_use,
so no repair can resize them. At the end the stage compares the master,
location, orientation and pin nets of every clock cell, and the pins and
wire of every clock net, with the routed database, names every difference
in its log and fails unless there is none.

The detailed router sweeps every tile of the die in its first pass,
however few nets are open, and each tile takes every routed net in it as
a net of its own. On the whole die that pass costs as much as the first
pass of a full route. The stage therefore writes its patched database and
the list of open nets, and routes them in a session of its own
(``flow/eco_route.tcl``) on a copy cut down to a window 3 um beyond every
pin and route guide of those nets. The copy keeps the cells in the
windows, and turns every other net crossing them into a special net whose
wires there are special wires, so the router checks the new wires against
them but cannot move them. The power grid and everything else outside the
windows go, and the die and gcell grid shrink to the windows. The new wires come back as a DEF of
nets alone, read into the stage's database with ``read_def
-floorplan_initialize``. The routing session fails on any router
violation, on an open net left unrouted, and on a new wire more than
1.5 um from its own pins and guides, where the copy would no longer show
every shape near it.

Because the nets around the windows are fixed in the copy, the router
cannot move a neighbour out of the way, as it would on the whole die. On
run 12 this left one short on M2 that it could not clear, so the stage
failed there. The clock nets' non-default spacing is not kept on the
copy's special wires either. On run 18's database the router finished
its passes on the copy and then stopped with a segmentation fault while
it wrote the pin access points back (``updateDbAccessPoints``); the cause
was not traced.

A slew miss used to send the stage straight to the full repair. Since
run 18, the driver of each net with a pin over its slew limit first takes
its SLVT twin, which has the same outline and pins and a stronger drive.
On run 18 one INVx1 driving both banks' ``port_tag[18]`` registers took
the net from 332.4 ps to 287.5 ps, and the setup and hold swaps then met
timing without routing.

Clock slew at TT
~~~~~~~~~~~~~~~~

Sign-off reads clock slew at TT against 60 ps. The tree step splits a
leaf net only when a sink lies more than 30 um from its buffer, so a net
whose buffer stands in the middle of a long spread of sinks stays whole,
and the tree step's placement estimates do not see the wire that makes
its slew. In run 19 one such net, 47 um tall with 16 agent transaction
registers, read 40.6 ps at the tree step and 64.8 ps at sign-off, of
which its BUFx12 gave 25.4 ps and the wire the rest. The SLVT twin of the
buffer gave 63.4 ps, so a threshold swap does not serve.

The global route's parasitics do see it. Loaded with the TT corner alone,
run 19's global route read 63.9 ps on that net, and its 1,491 leaf nets
read between 0.75 and 1.19 times their slew at sign-off, within 1 ps at
the two worst. The clock slew stage (``flow/route_clock_slew.tcl``)
therefore sits between global and detailed routing, in two sessions with
the TT corner alone. The first gives each leaf net with a register clock
pin over 50 ps a copy of its buffer on the same input net, for the sinks
on the worst sink's side of the buffer along the net's longer side (the
far half when every sink lies on one side), placed at their centre and
legalised alone, and routes the touched nets with the incremental global
router. It does not time the new buffers on that route, so the second
session reads the split database again and stops the flow if a register
clock pin still reads over 55 ps, which leaves 5 ps for the step to the
sign-off extraction. On run 19's global route the stage split two nets
and left 47.5 ps at worst; fed the same route without the split, the
check stopped the stage at 63.9 ps.

``flow/clock_slew.tcl`` is the repair that was tried first, on the routed
database, and is not part of the flow. It runs at commit 4856b93, as
stage 5_5 between the ECO view and the final database: it splits the same
way from 56 ps and routes the touched nets on the whole die. On run 19
the ECO stage's cut-down routing stopped in the router as on run 18's
database, and the whole-die routing took 1,473 violations into its second
pass and 1,361 into its third, then stopped with DRT-1231 (a pin with no
access point, on a net it had not touched).

The macro set that the flow sees comes from ``flow/platform_setup.sh``,
which lists the kit's SRAMs without the withdrawn fakeram7_256x256 and gives
the flow the views of the two that the design uses. ``make check-withdrawn``
fails if any netlist names the withdrawn shape.

``make ci-flow`` runs the flow through global placement and then fails on a
constraint that matches nothing, an endpoint that no constraint times, an
illegal SRAM placement or an unconnected supply. ``make check-floorplan``
holds a placed database to this document: outline, starting utilization,
SRAM orientation and channels, halos, pin edges and layers, routing layers
and the eight chains.

Status
------

Run 21 (:doc:`../runs/run21`) is the current RTL, commit 0227090, on
this floorplan with the flow of commit 8f730a6, built by ``make signoff``
from an empty build folder. Global route ended with no overflow and
+12.4 ps of setup at SS, and the clock slew stage brought the worst
register clock pin from 71.2 to 44.7 ps at TT. Detailed routing ended
with no violation in 3 h 45 min on 14 threads, at 86,184 logic cells and
65.0% utilization, and the ECO stage met the routed setup miss (-57.6 ps
at SS) by 92 SLVT swaps in place, with the clock network unchanged. The
sign-off command gives SIGNOFF PASS on the final database and GDS: setup
+3.6 ps at SS, hold +33.0 ps at SS and +5.5 ps at FF, clock slew 43.5 ps
at TT, port registers within 25.3 ps of core_clk's mean at SS, IR drop
2.01% at worst, no DRC marker outside the stock blocks' rules on the 64
windows that it checks. Figures that involve the SRAMs rest on their
typical-only Liberty.
