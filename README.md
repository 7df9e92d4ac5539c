# foix-hce

foix-hce is the coherent host emulation engine of a CXL Type-2 device
exerciser. It plays the host on one x16 test port: four emulated caching
agents generate traffic, the engine answers the device's CXL.cache requests
and CXL.mem back-invalidate snoops, and every device response and 64-byte
payload is checked against a 2,048-line shadow directory. The directory sits
in eight 256x64 SRAMs (one per way and bank) and the event log in one 128x64
SRAM. The block is built flat on ASAP7 for 800 MHz.

![Run 16, final database: the eight 256x64 directory SRAMs by bank and way, the event log SRAM in the south-west corner, pins, and the standard cells coloured by the unit whose logic each cell feeds](runs/run16_final_layout.png)

Release 1.0 is run 16, and it is not signed off. `make signoff` at
commit e5299b2 gives SIGNOFF FAIL on two of the sign-off command's 27
checks, both listed in `signoff/pending`:

- `clocks`: the link port registers spread 71.5 ps around core_clk's mean
  arrival at SS (62.5 ps allowed), and one register's clock pin has a
  slew of 101.8 ps at TT (60 ps allowed), because it was legalized 105 um
  from its leaf net after the clock tree was built.
- `rtl`: 789 registers of the RTL have no partner in the netlist, so 384
  outputs and 3,610 registers' next states are not proven against the
  RTL. The command reports that every difference comes through those
  registers, which synthesis recoded. The gate-level bench runs pass.

Every other check passes: timing at every mode and corner (setup +2.1 ps
at SS, hold +5.8 ps at FF), the bench with every throughput goal met,
coverage, mutants, DRC, LVS, routing, IR drop, power and the die area.
The run and the two misses are in `runs/run16.rst`.

Since release 1.0, run 17 (`make signoff` at commit 61c8f4e, 22 December
2026, record in `runs/run17.rst`) gives SIGNOFF FAIL on one check,
`clocks`, and is not signed off either. The `rtl` check passes now that
synthesis keeps registers that power up undefined apart. The clock misses
moved: 8 of 1,538 port registers lie up to 90.4 ps late at SS (62.5 ps
allowed) on one branch of the ungated tree fed over a 98 um wire, and 13
clock pins reach 99.1 ps of slew at TT (60 ps allowed) under a leaf buffer
70 um from its registers that the leaf split skipped. Both are open in
`signoff/pending`, with their causes in the record; the changes of the
tree step that they point to are not yet run. The larger netlist fills
the frozen outline to 55.5% at the start against the specification's
54%; the floorplan check lists it as a miss (`scripts/floorplan_misses.txt`).
Run 17 routed in 1 h 22 min against 2 h 57 min for run 16. The table
below stays that of release 1.0.

## Targets and results

All figures are from run 16: the RTL of commit b8564f7, the flow of
commit e5299b2, run by `make signoff` on 22 December 2026 (its record in
`runs/run16.rst`, its sign-off figures in `runs/signoff.csv`). Figures
that rest on the SRAMs' typical-only Liberty are estimates.

| target | limit | measured | from |
|---|---|---|---|
| lookup latency | at most 4 cycles | 4 | sign-off `bench`, `test=workload` |
| 1,000 bank-alternating transactions, worst stream kind | at most 1,000 cycles | 1,000 | sign-off `bench`, `test=workload` |
| 1,000 transactions in one bank, worst stream kind | at most 2,000 cycles | 2,000 | sign-off `bench`, `test=workload` |
| core_clk setup at SS, 800 MHz | slack of 0 or more | +2.1 ps | sign-off `slack` |
| hold at SS and FF | slack of 0 or more | +34.8 and +5.8 ps | sign-off `slack` |
| port registers within 62.5 ps of core_clk's mean arrival | SS, TT, FF | **71.5 ps at SS, missed** (141 of 1,154 registers over); own script 72.4, 52.3, 41.6 ps | sign-off `clocks`, `make clock-skew` |
| clock slew | at most 60 ps | **101.8 ps at TT on one pin, missed** | sign-off `clocks` |
| data slew | at most 320 ps | 0 pins over; worst 315.6 ps at SS in the flow's report | sign-off `electrical`, ECO stage |
| RTL against the netlist | every output and register proven | **384 outputs and 3,610 registers not proven**, through 789 recoded registers | sign-off `rtl` |
| SLVT share | at most 32% of cells | 5.59% | `make slvt-share` |
| static IR drop | at most 3% per rail | 1.20% (8.4 mV) | sign-off `ir` |
| power on the workload | | 42.7 mW, 34.5 mW of it in the SRAMs at TT (estimate) | sign-off `power` |
| DRC | no class of error beyond a stock block's | none beyond the stock blocks' rules | sign-off `drc` |
| LVS, routing | clean | no open or short, 0 router violations | sign-off `lvs`, `routing` |
| starting utilization | 54% | 54.4% | floorplan's own count |
| outline | 1.3:1, taller than wide; die area at most 30,097 um2 | 150.12 x 195.48 um core, 152.28 x 197.64 um die (30,097 um2) | sign-off `goals` |
| withdrawn 256x256 SRAM | no instance | none in any netlist | `make check-withdrawn` |
| scan chains | eight, shifted through | 8 chains, every bit matched | `make scan-shift` |
| no control output unknown after reset | four-state run | pass | `make x-check` |
| mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.2% lines, 97.8% branches | sign-off `coverage` |
| placed instances | about 50,000 (the specification's estimate); planned about 76,000 from 62,555 synthesized cells (physical plan, "Core size") | 85,103 placed without fill, 64.1% of the core | sign-off `placement` |

## Status

Closed: the specification with the final writes and its review (the
review table's "Review of the final writes"), both Murphi models (`make
model`, no error), the RTL, the testbench, which times every stream kind
and checks the specification's rates, coverage and mutants above the
bars (both in CI), constraints for the `func` and `shift` modes, the flow
from synthesis to GDS with eight scan chains, the ECO stages, which leave
the clock network alone and check that they did, and the hand-off set.

The RTL changed twice after its freeze. Commit 187f4ab served the sign-off
rtl check of run 12 (`runs/rtl_check.rst`). The final writes then answered
the failing throughput figures, and with them the register file and
egress lost the register-select fanout that made run 12's worst path
(`runs/fanout_placement.rst`).

## Release 1.0

Release 1.0 is the hand-off of run 16, tagged `v1.0`. Its design and flow
are those of commit e5299b2, and the commits after it up to the tag change
only documents and records. It is not signed off (see the top of this
file and `doc/releases.rst`). `make signoff` in a clean checkout rebuilds
it, and `make handoff RUN=run16` then collects the set into
`build/handoff/`: routed database (ODB, DEF), GDS, LEF, Liberty at SS, TT
and FF, the logical and physical netlists, SPEF at each corner, the func
and shift SDC, the pin order, the rebank note and the integration notes,
with a manifest of sizes and SHA-256 sums. `make handoff-check` reads the
views back (`runs/handoff_readback.rst`). The release run of the sign-off
command (`signoff run --release`) was not made, since two checks fail.

Open and weak points:

- The two sign-off misses above. The port registers need the clock tree
  step to balance them against the mean arrival, and the far register
  needs the legalization after the tree to keep registers near their leaf
  nets. The rtl check needs synthesis to keep the recoded registers'
  names or a [[retimed]] list. Both need a new run.
- The ECO stage read the link inputs' budgets from another reference pin
  than sign-off, because it loads two corners, and missed one input path
  by 9.8 ps. A stage that loads the slow corner alone, as sign-off does,
  now meets such paths (`runs/run16.rst`).
- The hold margins that keep 5 ps after routing (physical plan, "Repair
  margins") cost about 5,700 more hold buffers than run 12 had, nine
  tenths of them on the scan chains' shift paths, whose wires are short.
  A margin of their own for those paths was not tried. The slew margin
  left 315.6 ps after routing, over the flow's own 288 ps target.
- Detailed routing took 2 h 57 min on 14 threads (run 12: 3 h 36 min),
  with a first pass that needs over 30 GB. Keeping OA211x2 and AO221x1 out
  of mapping cut the first pass's M2 end-of-line markers by a quarter, but
  the larger netlist left as many markers in all (`runs/routing_time.rst`).
  The aim of about 1.5 hours is not reached.
- The ECO stage's routing of changed nets on a cut-down copy of the die
  still ends with one M2 short on its test patch, so repairs that need
  routing are kept for sign-off misses only (`runs/eco_stage.rst`). Run 16
  needed none.
- Register selects with wide fanout remain in the RTL: the pending
  table's event valid and S3's bank bit lead the worst paths after
  placement in run 16 (`runs/fanout_placement.rst`).
- Streams of exchanges that wait for the device on one line or one set
  are bounded by the protocol, not by the pipeline: a set has at most
  four open exchanges, one per way, so such a stream runs at four per
  device round trip. The specification exempts them from the throughput
  goals (specification, "Verification figures").
- The design places 85,103 instances against the specification's
  estimate of 50,000 (physical plan, "Core size", gives the plan by unit).
- One mutant survives the sign-off mutant run: the pending table's clock
  gate held open by its test enable. `make test` runs every bench run
  under an idle clock check that catches it (specification, "Idle clock
  check").
- The sign-off DRC deck runs on a sample of the die's windows, as the
  command draws them.
- Standard-cell idle power (`make idle-power`) had not finished on run 16
  when the release was written, so its figure is run 12's (8.18% of full
  load, against 15%).
- CI (`.ci/run`) took 21 min 24 s at its last run, beside run 16's
  sign-off, over the 20 minutes aimed at. Its longest branch is synthesis,
  global placement and the early sign-off run, whose shift mode constraint
  audit takes most of its 10 minutes.

## Building

| command | what it does |
|---|---|
| `make test` | the testbench on the RTL (Verilator), every run, under the idle clock check |
| `make model` | the two Murphi models of the protocol (needs Debian's `rumur`) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow, stage by stage, into `build/flow/` (`make final` ends with the GDS and the extracted timing) |
| `make views` | the hand-off views of the routed block into `build/flow/views/` |
| `make handoff RUN=name`, `make handoff-check` | the hand-off set with its manifest into `build/handoff/`, and each view read back by the tool that consumes it |
| `make ci-flow` | the flow through global placement with its constraint and floorplan checks |
| `make check-floorplan`, `make check-withdrawn` | a placed database against the floorplan and scan targets; no netlist names the withdrawn SRAM |
| `make x-check` | four-state run in Icarus: no control output unknown after reset |
| `make scan-shift` | shifts a pattern through all eight chains (`SCAN_ODB=` picks the database; about 17 minutes) |
| `make slvt-share`, `make clock-skew`, `make idle-power` | SLVT share, clock skew and port registers at SS, TT and FF, and idle against full-load power, on the final database |
| `make picture` | the layout picture (`PICTURE_ODB=` picks the database) |
| `make unit-size` | cells, buffers, flops and area by unit, from a synthesis that keeps the units apart |
| `make path-buffers` | the worst setup paths at SS of a placed database, with the share of buffers on each (`PATHS_ODB=` picks the database) |
| `make signoff` | every stage from a clean checkout, the hand-off views, the project's own scripts and the sign-off command |

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys with its built-in slang front end, Verilator, Icarus Verilog,
KLayout, and the machine's sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. `build/` is the scratch
folder; make it a link to a roomy disk before a full run.

## Documents

- `doc/specification.rst`: what the block does, the directory pipeline,
  pending table and coherence rules
- `doc/interface.rst`: ports, stage counts, management packets and registers
- `doc/physical.rst`: floorplan, clocking, budgets and the flow
- `doc/integration.rst`: what the chip needs to know, and the hand-off views
- `doc/rebank.rst`: the rebank note for chip integration
- `doc/releases.rst`: the releases, their figures and open items
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/models.rst`: the Murphi models
- `doc/scan.rst`: the scan chains
- `runs/`: the run table and a record of each run that decided something
