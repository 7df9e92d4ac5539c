# foix-hce

foix-hce is the coherent host emulation engine of a CXL Type-2 device
exerciser. It plays the host on one x16 test port: four emulated caching
agents generate traffic, the engine answers the device's CXL.cache requests
and CXL.mem back-invalidate snoops, and every device response and 64-byte
payload is checked against a 2,048-line shadow directory. The directory sits
in eight 256x64 SRAMs (one per way and bank) and the event log in one 128x64
SRAM. The block is built flat on ASAP7 for 800 MHz.

![Run 21, final database: the eight 256x64 directory SRAMs by bank and way, the event log SRAM in the south-west corner, pins, and the standard cells coloured by the unit whose logic each cell feeds](runs/run21_final_layout.png)

Release 1.3 is signed off: run 21, `make signoff` in a clean checkout of
commit 0227090 with an empty build folder, gives SIGNOFF PASS from the
machine's sign-off command on all 27 checks that apply, and every own
script passes (`runs/run21.rst`). One target of the specification is
missed and listed by the project's floorplan check: the starting
utilization of 54%.

## Targets and results

All figures are from run 21, run on 23 December 2026 at commit 0227090
(record in `runs/run21.rst`, sign-off figures in `runs/signoff.csv`).
Figures that rest on the SRAMs' typical-only Liberty are estimates.

| target | limit | measured | from |
|---|---|---|---|
| lookup latency | at most 4 cycles | 4 | sign-off `bench`, `test=workload` |
| 1,000 bank-alternating transactions, worst stream kind | at most 1,000 cycles | 1,000 | sign-off `bench`, `test=workload` |
| 1,000 transactions in one bank, worst stream kind | at most 2,000 cycles | 2,000 | sign-off `bench`, `test=workload` |
| core_clk setup at SS, 800 MHz | slack of 0 or more | +3.6 ps | sign-off `slack` |
| hold at SS and FF | slack of 0 or more | +33.0 and +5.5 ps | sign-off `slack` |
| port registers within 62.5 ps of core_clk's mean arrival | SS, TT, FF | 25.3 ps; own script 22.0, 16.7, 15.4 ps | sign-off `clocks`, `make clock-skew` |
| clock slew | at most 60 ps | 43.5 ps at TT (0 of 14,034 clock pins over) | sign-off `clocks` |
| data slew | at most 320 ps | 0 pins over; 302.5 ps after routing | sign-off `electrical`, ECO stage |
| RTL against the netlist | every output and register proven | pass; 117 of 43,420 compare points rest on 20,000 random cycles | sign-off `rtl` |
| SLVT share | at most 32% of cells | 5.30% | `make slvt-share` |
| static IR drop | at most 3% per rail | 2.01% (14.1 mV) | sign-off `ir` |
| power on the workload | | 43.2 mW at TT (estimate) | sign-off `power` |
| standard-cell idle power | at most 15% of full load | 8.25% (1.08 mW against 13.07 mW) | `make idle-power` |
| DRC | no class of error beyond a stock block's | none beyond the stock blocks' rules | sign-off `drc` |
| LVS, routing | clean | no open or short, 0 router violations | sign-off `lvs`, `routing` |
| starting utilization | 54% | **54.8%, missed** (listed by the floorplan check, which allows it up to 55.5%) | floorplan's own count |
| outline | 1.3:1, taller than wide; die area at most 30,097 um2 | 150.12 x 195.48 um core, 152.28 x 197.64 um die (30,097 um2) | sign-off `goals` |
| withdrawn 256x256 SRAM | no instance | none in any netlist | `make check-withdrawn` |
| scan chains | eight, shifted through | 8 chains, every bit matched | `make scan-shift` |
| no control output unknown after reset | four-state run | pass | `make x-check` |
| mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.2% lines, 97.8% branches | sign-off `coverage` |
| placed instances | about 50,000 (the specification's estimate); planned about 76,000 from 62,555 synthesized cells (physical plan, "Core size") | 86,184 logic cells without fill, decap and tap from 61,411 synthesized cells, 65.0% of the core | `make slvt-share`, floorplan's own count |

## Status

Closed: the specification with the final writes and its review (the
review table's "Review of the final writes"), both Murphi models (`make
model`, no error), the RTL, the testbench, which times every stream kind
and checks the specification's rates, coverage and mutants above the
bars (both in CI), constraints for the `func` and `shift` modes, the flow
from synthesis to GDS with eight scan chains, the ECO stages, which leave
the clock network alone and check that they did, the clock slew stage
on the global route, sign-off of the current RTL, commit 0227090 (run
21), and its hand-off set (release 1.3). Open: the starting utilization
(above) and the weak points below.

The RTL changed four times after its freeze. Commit 187f4ab served the
sign-off rtl check of run 12 (`runs/rtl_check.rst`). The final writes
then answered the failing throughput figures, and with them the register
file and egress lost the register-select fanout that made run 12's worst
path (`runs/fanout_placement.rst`). Commit ecdc9a8 repaired three rules
at the ports: mgmt_in_ready is low from the first cycle of a management
reset, an entry's age saturates at FFFFh for the timeout and COUNTER 11,
and the pending table's events that lose in their cycle are counted. The
bench cases that fail on the RTL of release 1.1 and pass on ecdc9a8 are
listed in `runs/run19.rst`. Run 19, the first layout of ecdc9a8, missed
clock slew at TT (64.8 ps on one leaf net whose buffer stood in the
middle of a 47 um spread of sinks). The clock slew stage between global
and detailed routing now splits such nets from 50 ps on the global
route's parasitics at TT and stops the flow over 55 ps (physical plan,
"Clock slew at TT"); run 21 read 43.5 ps at sign-off. Commit 0227090
lets the register file's fields load their reset through the write path,
which puts their 1,172 bits behind clock gates instead of hold muxes and
takes 265 um2 off the starting count (physical plan, "Core size"); what
the ports see is unchanged.

## Release 1.3

Release 1.3 is the hand-off of run 21 and is signed off (SIGNOFF PASS).
It carries the port repairs of commit ecdc9a8 and the register file's
fields behind clock gates of commit 0227090. Its design and flow are
those of commit 0227090, and the release is the commit that adds its
entry to `doc/releases.rst` (tag `v1.3`). `make handoff RUN=name`
collects a set into `build/handoff/`: routed database (ODB, DEF), GDS,
LEF, Liberty at SS, TT and FF, the logical and physical netlists, SPEF at
each corner, the func and shift SDC, the pin order, the rebank note and
the integration notes, with a manifest of sizes and SHA-256 sums. `make
handoff-check` reads the views back (`runs/handoff_readback.rst`).
`signoff run signoff/foix_hce.toml --release` on run 21's build gave
SIGNOFF PASS with the recorded figures compared (28 checks passed, the
22 recorded figures among them).

Release 1.2 (run 20, design and flow of commit 8f730a6) was signed off
but predates the register file's clock gates; release 1.1 (run 18) was
signed off but predates the port repairs; release 1.0 (run 16) was not
signed off. All are kept in `doc/releases.rst`.

Open and weak points:

- Run 21 was stopped once while extraction wrote the routed database's
  parasitics, and `make signoff` was started again in the same checkout;
  extraction and every later stage ran again, and the stages before it
  ran once, from the empty build folder.
- Hold at FF is +5.5 ps inside the block alone. The block was not timed
  flat inside a top, where hold can read a few ps worse.
- The IR drop rose from 1.20% (run 20) to 2.01% (run 21), at one short
  row that holds clock buffers near the root of the tree; it is within
  the 3% limit, and why run 20 read less was not traced.
- The clock slew stage's 50 ps split point and 55 ps stop rest on one
  comparison of global route and sign-off (run 19's leaf nets read 0.75
  to 1.19 times their global-route slew at sign-off), on run 20's
  47.5 ps against 44.9 ps and on run 21's 44.7 ps against 43.5 ps.
  `flow/clock_slew.tcl`, a split on the routed database that the flow
  does not use, runs at commit 4856b93; there its whole-die routing
  stopped with DRT-1231 on run 19's database.
- The starting utilization is 54.8% against the specification's 54%. The
  outline is frozen by the die area goal, and the synthesis that keeps
  registers that power up undefined apart (needed by the rtl check) maps
  875 more flops than run 16's; the port repairs add 86 more. The
  floorplan check lists the miss at 55.5% at most, and fails if it grows
  past that figure or goes away unlisted.
- The ECO stage's routing of changed nets on a cut-down copy of the die
  stopped with a segmentation fault inside the router on run 18's and
  run 19's databases, after routing, while writing pin access points. Its cause was
  not traced; repairs that need routing are not usable until it is.
- The SRAM clock pins hang through a buffer of their own below their
  gate and arrive about 170 ps after the registers that drive their write
  data at FF (run 18's tree step, placement estimates), which leaves most
  of the hold repair on the SRAM inputs.
- Detailed routing took 3 h 45 min on 14 threads in run 21 (29,437
  first-pass markers), against 1 h 23 min in run 20 (28,551); the cause
  of the slower passes was not traced, and the first pass's cause
  (`runs/routing_time.rst`) is not removed.
- Register selects with wide fanout remain in the RTL: the pending
  table's event valid and S3's bank bit lead the worst paths after
  placement (`runs/fanout_placement.rst`).
- Streams of exchanges that wait for the device on one line or one set
  are bounded by the protocol, not by the pipeline: a set has at most
  four open exchanges, one per way, so such a stream runs at four per
  device round trip. The specification exempts them from the throughput
  goals (specification, "Verification figures").
- The design places 86,184 logic cells against the specification's
  estimate of 50,000 instances (physical plan, "Core size", gives the plan
  by unit).
- One mutant survives the sign-off mutant run: the pending table's clock
  gate held open by its test enable. `make test` runs every bench run
  under an idle clock check that catches it (specification, "Idle clock
  check").
- The rtl check proves all but 117 of 43,420 compare points; those rest
  on 20,000 random cycles.
- The sign-off DRC deck runs on a sample of 64 of the die's 320 windows,
  as the command draws them.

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
