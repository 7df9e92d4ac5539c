# foix-hce

foix-hce is the coherent host emulation engine of a CXL Type-2 device
exerciser. It plays the host on one x16 test port: four emulated caching
agents generate traffic, the engine answers the device's CXL.cache requests
and CXL.mem back-invalidate snoops, and every device response and 64-byte
payload is checked against a 2,048-line shadow directory. The directory sits
in eight 256x64 SRAMs (one per way and bank) and the event log in one 128x64
SRAM. The block is built flat on ASAP7 for 800 MHz.

![Run 6 after detailed placement: bank rows of four 256x64 SRAMs in facing pairs, the event log at the south-west corner, and the cell density](runs/run6_layout.png)

Not signed off. The design is placed, not yet routed: the clock tree,
routing, GDS and the full sign-off run are the next work.

## Targets and results

Bench, mutant and coverage figures come from the RTL of commit 425ec4d, and
placement figures from run 6 of `runs/runs.rst`, on the RTL of commit
f867220 (the later commit changes one D2H data check).
Placement figures use ideal clocks and placement parasitics, and the SRAMs'
typical-only Liberty, so they are estimates until sign-off.

| target | limit | measured | from |
|---|---|---|---|
| lookup latency | at most 4 cycles | 4 | bench `test=workload` |
| 1,000 bank-alternating transactions | at most 1,000 cycles | 1,000 | bench `test=workload` |
| worst of same-bank, same-set, same-line, random streams | at most 2,000 cycles | 2,000 | bench `test=workload` |
| DirtyEvicts of device-held lines in one bank (one per two cycles) | at most 2,000 cycles for 1,000 | 3,996 (open) | bench `test=workload` |
| core_clk setup at SS, 800 MHz | slack of 0 or more | +12.9 ps after placement | run 6 |
| hold at FF | slack of 0 or more | -12.0 ps, ideal clocks, no hold repair yet | run 6 |
| SLVT share | at most 32% of cells | 4.5% | run 6 |
| starting utilization | 54% | 54% (56.6% after placement) | run 6 |
| outline | 1.3:1, taller than wide | 150.12 x 195.48 um core | run 6 |
| withdrawn 256x256 SRAM | no instance | none in any netlist | `make check-withdrawn` |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% | sign-off `mutants` |
| coverage | 90% lines and branches | 98.7%, 97.0% | sign-off `coverage` |
| static IR drop | at most 3% per rail | not measured (not routed) | |
| idle power | at most 15% of full load | not measured (not routed) | |
| port registers within 60 ps of mean clock arrival | | not measured (no clock tree) | |

## Status

Closed: the specification and review table, both Murphi models (`make
model`, no error), the full RTL, the testbench with its three figures on the
goals, mutants and coverage above the bars, constraints for the `func` and
`shift` modes, and the flow through detailed placement on the designed
floorplan with eight scan chains stitched by placement, with setup met at
the slow corner.

Open, each listed in `signoff/pending`:

- A stream of DirtyEvicts in one bank takes four cycles each, because an
  eviction takes a request pass and a retirement pass.
- No bench case yet drives a stale D2H data beat into the three cycles
  before its UQID's entry starts to wait for data; the RTL logs such a beat
  as stale since the last commit, unchecked by a test.
- The placed design has about 73,000 instances against the plan's estimate
  of 50,000. The pending-line table is about twice its planned size, and 40
  entries are needed for one transaction a cycle on a victim-heavy stream.
- The clock tree, routing, GDS, hand-off views and the full sign-off run
  are not written yet, so `make signoff` stops at the missing routed
  database.

## Building

| command | what it does |
|---|---|
| `make test` | the testbench on the RTL (Verilator), every run |
| `make model` | the two Murphi models of the protocol (needs Debian's `rumur`) |
| `make synth`, `make floorplan`, `make place` | the flow, stage by stage, into `build/flow/` |
| `make ci-flow` | the flow through global placement with its constraint and floorplan checks |
| `make check-floorplan`, `make check-withdrawn` | the placed design against the floorplan and scan targets; no netlist names the withdrawn SRAM |
| `make x-check` | four-state run in Icarus: no control output unknown after reset |
| `make scan-shift` | shifts a pattern through all eight chains of the placed netlist (about 17 minutes) |
| `make picture` | the layout picture of the placed design |
| `make signoff` | every level from a clean checkout, then the sign-off command and the own scripts |

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, and the
machine's sign-off command `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts. `build/` is the scratch folder; make it a link to a
roomy disk before a full run.

## Documents

- `doc/specification.rst`: what the block does, the directory pipeline,
  pending table and coherence rules
- `doc/interface.rst`: ports, stage counts, management packets and registers
- `doc/physical.rst`: floorplan, clocking and budgets
- `doc/integration.rst`: what the chip needs to know
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/models.rst`: the Murphi models
- `runs/`: the run table and a record of each run that decided something
