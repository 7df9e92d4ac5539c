# foix-hce

foix-hce is the coherent host emulation engine of a CXL Type-2 device
exerciser. It plays the host on one x16 test port: four emulated caching
agents generate traffic, the engine answers the device's CXL.cache requests
and CXL.mem back-invalidate snoops, and every device response and 64-byte
payload is checked against a 2,048-line shadow directory. The directory sits
in eight 256x64 SRAMs (one per way and bank) and the event log in one 128x64
SRAM. The block is built flat on ASAP7 for 800 MHz.

![Run 12, final database: the eight 256x64 directory SRAMs by bank and way, the event log SRAM in the south-west corner, pins, and the standard cells coloured by the unit whose logic each cell feeds](runs/run12_final_layout.png)

Not signed off. The RTL meets every throughput goal of the specification
on every kind of stream in the sign-off bench, but no routed database of
this RTL has yet been judged by the sign-off command. Run 16 (`make
signoff` from a clean checkout at commit b8564f7) is the first full run
of this RTL and flow (`runs/run16.rst`). The layout figures below come
from run 12, an earlier RTL whose SIGNOFF PASS no longer applies: on it an
eviction of a device-held line, or an agent request that snoops the
device, took two passes through the directory, 4,000 cycles for 1,000 in
one bank (goal 2,000). The RTL of today gives each such exchange one
pass, with its final write in a write slot that no transaction uses
(specification, "Write slots").

## Targets and results

Bench figures are from the sign-off bench (`signoff run --only bench`) on
the RTL of this commit. Run 16 is today's RTL and flow (commit b8564f7)
through placement and global route. Layout and sign-off figures marked run 12
are from the RTL of commit 187f4ab, routed by the flow of commit d6c9836
and taken through the ECO stage of commit d473e9a by `make signoff` at
commit 70d3caa, with its sign-off run in `runs/signoff.csv`. Figures that
rest on the SRAMs' typical-only Liberty are estimates.

| target | limit | measured | from |
|---|---|---|---|
| lookup latency | at most 4 cycles | 4 | sign-off bench, `test=workload` |
| 1,000 bank-alternating transactions, worst stream kind | at most 1,000 cycles | 1,000 (2,008 on run 12's RTL) | sign-off bench, `test=workload` |
| 1,000 transactions in one bank, worst stream kind | at most 2,000 cycles | 2,000 (4,000 on run 12's RTL) | sign-off bench, `test=workload` |
| core_clk setup at SS, 800 MHz | slack of 0 or more | +7.3 ps at global route (run 16); +24.6 ps signed off (run 12) | flow report, run 16; sign-off `slack`, run 12 |
| hold at SS and FF | slack of 0 or more | +41.8 and +11.7 ps at global route (run 16); +12.4 and +1.8 ps signed off (run 12) | flow report, run 16; sign-off `slack`, run 12 |
| port registers within 60 ps of core_clk's mean arrival | SS, TT, FF | 40.1, 29.6, 24.7 ps (sign-off `clocks`); 39.5, 29.5, 24.7 ps (own script) | run 12 |
| clock slew | at most 60 ps | 53.6 ps at TT, 0 of 12,969 clock pins over | sign-off `clocks`, run 12 |
| data slew | at most 320 ps | 0 pins over; worst 317.6 ps at SS | sign-off `electrical`, run 12 |
| SLVT share | at most 32% of cells | 4.59% (3,720 of 80,997 cells) | `make slvt-share`, run 12 |
| standard-cell idle power | at most 15% of full load | 8.18% (1.002 mW against 12.247 mW at TT) | `make idle-power`, run 12 |
| static IR drop | at most 3% per rail | 1.12% on VDD, 1.30% on VSS (fed at the M9 pins) | sign-off `ir`, run 12 |
| power on the workload | | 42.7 mW, 33.9 mW of it in the SRAMs at TT (estimate) | sign-off `power`, run 12 |
| DRC | no class of error beyond a stock block's | none beyond the stock blocks' 15 rules (64 of 320 windows) | sign-off `drc`, run 12 |
| LVS, routing | clean | no open or short, 0 router violations | sign-off `lvs`, `routing`, run 12 |
| starting utilization | 54% | 54.4% | floorplan's own count, run 16 |
| outline | 1.3:1, taller than wide; die area at most 30,097 um2 | 150.12 x 195.48 um core, 152.28 x 197.64 um die (30,097 um2) | `flow/floorplan.tcl` |
| withdrawn 256x256 SRAM | no instance | none in any netlist | `make check-withdrawn`, run 12 and run 16 |
| scan chains | eight, shifted through | 8 chains, every bit matched | `make scan-shift`, run 12 |
| no control output unknown after reset | four-state run | pass | `make x-check`, RTL of this commit |
| mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | sign-off `mutants`, RTL and bench of this commit |
| coverage | 90% lines and branches | 99.2% lines, 97.8% branches | sign-off `coverage`, RTL and bench of this commit |
| placed instances | about 50,000 (the specification's estimate); planned about 76,000 from 62,564 synthesized cells (physical plan, "Core size") | 69,916 placed before the clock tree (run 16); 80,997 routed without fill (run 12) | flow report, run 16; `make slvt-share`, run 12 |

## Status

Closed: the specification with the final writes and its review (the
review table's "Review of the final writes"), both Murphi models (`make
model`, no error), the RTL, the testbench, which times every stream kind
and checks the specification's rates, coverage and mutants above the
bars (both in CI), constraints for the `func` and `shift` modes, the flow
from synthesis to GDS with eight scan chains, the ECO stage, which now
leaves the clock network alone and checks that it did, and the hand-off
set (`make handoff RUN=...`), built and read back on run 12's final
database (`runs/handoff_readback.rst`).

The RTL changed twice after its freeze. Commit 187f4ab served the sign-off
rtl check (`runs/rtl_check.rst`). The final writes then answered the
failing throughput figures, and with them the register file and egress
lost the register-select fanout that made run 12's worst path
(`runs/fanout_placement.rst`). The RTL synthesizes to 65,394 cells and the
frozen outline starts at 53.8% (physical plan, "Core size").

Open and weak points:

- No sign-off verdict on the RTL of today. Run 16 met its repair margins
  at global route (setup +7.3 ps at SS, hold +11.7 ps at FF, no
  overflow) and was in detailed routing when this was written.
- The hold margins that keep 5 ps after routing (physical plan, "Repair
  margins") cost about 5,700 more hold buffers than run 12 had, nine
  tenths of them on the scan chains' shift paths, whose wires are short.
  A margin of their own for those paths was not tried.
- Detailed routing still takes about as long as run 12's 3 h 36 min on 14
  threads, and its first pass needs over 30 GB. Keeping OA211x2 and
  AO221x1 out of mapping cut the M2 end-of-line markers of the first pass
  by a quarter, but the larger netlist left as many markers in all
  (26,221 against 26,139, `runs/routing_time.rst`). The aim of about 1.5
  hours is not reached.
- The ECO stage answers setup and hold by threshold swaps, which need no
  routing, and raises hold to 5 ps that way. Its routing of changed nets
  on a cut-down copy of the die still ends with one M2 short on its test
  patch, so repairs that need routing are kept for sign-off misses only
  (`runs/eco_stage.rst`).
- Register selects with wide fanout remain in the RTL: the pending
  table's event valid and S3's bank bit lead the worst paths after
  placement in run 16, and the arbiter's round-robin pointer led them in
  run 13 (`runs/fanout_placement.rst`).
- Streams of exchanges that wait for the device on one line or one set
  are bounded by the protocol, not by the pipeline: a set has at most
  four open exchanges, one per way, so such a stream runs at four per
  device round trip. The specification exempts them from the throughput
  goals (specification, "Verification figures").
- The design places about 70,000 instances before the clock tree and
  about 81,000 after repair, against the specification's estimate of
  50,000 (physical plan, "Core size", gives the plan by unit).
- One mutant survives the sign-off mutant run: the pending table's clock
  gate held open by its test enable. Nothing changes at the ports, and the
  sign-off bench may not look inside the design, so that run cannot catch
  it. `make test` runs every bench run under an idle clock check that
  does: with that gate forced open, the workload run fails and names it
  (specification, "Idle clock check").
- The rtl check on run 12 proved 13,801 of 13,839 registers' next states;
  38 compare points rested on 20,000 random cycles only. The sign-off DRC
  deck ran on 64 of the die's 320 windows, as the command draws them.
- CI (`.ci/run`) takes about 21 minutes on an idle machine (1,278 s at
  its last landing), over the 20 aimed at. Its longest branch is
  synthesis, global placement and the early sign-off run, whose shift
  mode constraint audit takes most of its 10 minutes.
- The hand-off set and its read-back (now at SS, TT and FF) have been
  tried on run 12's database only (`runs/handoff_readback.rst`), and
  release 1.0 waits for a signed-off run.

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
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/models.rst`: the Murphi models
- `doc/scan.rst`: the scan chains
- `runs/`: the run table and a record of each run that decided something
