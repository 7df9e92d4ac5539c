# foix-hce

foix-hce is the coherent host emulation engine of a CXL Type-2 device
exerciser. It plays the host on one x16 test port: four emulated caching
agents generate traffic, the engine answers the device's CXL.cache requests
and CXL.mem back-invalidate snoops, and every device response and 64-byte
payload is checked against a 2,048-line shadow directory. The directory sits
in eight 256x64 SRAMs (one per way and bank) and the event log in one 128x64
SRAM. The block is built flat on ASAP7 for 800 MHz.

![Run 9 after global routing: two bank rows of four 256x64 SRAMs in facing pairs in the east, the event log in the south-west corner, and the placement density (red full, blue sparse)](runs/run9_layout.png)

Not signed off. The frozen RTL is placed, clocked and globally routed with
timing met on estimated parasitics (run 9); detailed routing, the GDS of
that run and the full sign-off run have not finished.

## Targets and results

The RTL is frozen at commit fe5f6e9. Bench, coverage and mutant figures come
from the sign-off command on that RTL. Layout figures come from run 9 of
`runs/runs.rst` (RTL fe5f6e9, flow of commit 64918ac). Figures that
rest on the SRAMs' typical-only Liberty are estimates.

| target | limit | measured | from |
|---|---|---|---|
| lookup latency | at most 4 cycles | 4 | sign-off bench, `test=workload` |
| 1,000 bank-alternating transactions | at most 1,000 cycles | 1,000 | sign-off bench, `test=workload` |
| worst of same-bank, same-set, same-line, random streams | at most 2,000 cycles | 2,000 | sign-off bench, `test=workload` |
| DirtyEvicts of device-held lines in one bank (one per two cycles) | at most 2,000 cycles for 1,000 | 3,992 (open) | bench `test=workload` |
| core_clk setup at SS, 800 MHz | slack of 0 or more | +1.3 ps at global route (estimate) | run 9 |
| hold at SS and FF | slack of 0 or more | +15.7 ps and +9.8 ps at global route (estimate) | run 9 |
| port registers within 60 ps of core_clk's mean arrival | SS, TT, FF | 51.7, 43.9, 41.0 ps (placement estimates) | `make clock-skew`, run 9 |
| SLVT share | at most 32% of cells | 4.19% | `make slvt-share`, run 9 |
| standard-cell idle power | at most 15% of full load | 8.02% (0.94 mW against 11.75 mW at TT, placement estimates) | `make idle-power`, run 9 |
| static IR drop | at most 3% per rail | not measured (no routed database yet) | |
| starting utilization | 54% | 53.8% (61% after global route) | run 9 |
| outline | 1.3:1, taller than wide | 150.12 x 195.48 um core, fixed at RTL freeze | `flow/floorplan.tcl` |
| withdrawn 256x256 SRAM | no instance | none in any netlist | `make check-withdrawn` |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% | sign-off `mutants` |
| coverage | 90% lines and branches | 98.7%, 97.0% | sign-off `coverage` |
| placed instances | about 50,000 | 79,164 after global route (open) | run 9 |

## Status

Closed: the specification and review table, both Murphi models (`make
model`, no error), the RTL, frozen at commit fe5f6e9 with the outline, the
testbench with its figures on the goals, coverage and mutants above the bars
(both in CI), constraints for the `func` and `shift` modes, and the flow
through global routing (run 9), with eight scan chains stitched by
placement within clock branches. The sign-off command's size, structure,
equiv and crossings checks pass on run 9's global-route database.

Written but not yet run to the end: the detailed routing, ECO, final, GDS
and extraction stages (`make final`) and the hand-off views (`make views`).
Detailed routing ran in run 8 until an SRAM pin stopped it, and runs in
run 9.

Open, each listed in `signoff/pending` where a check failed:

- Detailed routing of run 9 had not finished when these figures were
  taken, so the GDS, extraction, the ECO stage, the hand-off views, the
  full sign-off run and `make signoff` have not run to a verdict on a
  routed database. Run 8 stopped in detailed routing on an SRAM clock pin
  half a track off the grid, which the floorplan now prevents. The ECO
  stage (`flow/eco.tcl`) has not run on any database yet.
- The sign-off command's rtl check fails on run 9: 7 outputs and 325
  registers, all in egress, differ from the RTL in its random runs. The
  suspected cause is the start state of egress registers that carry no
  reset; it is not shown yet.
- A stream of DirtyEvicts in one bank takes four cycles each, because an
  eviction takes a request pass and a retirement pass.
- The design has about 79,000 instances against the specification's
  estimate of 50,000. The locked limits plan 100,000 synthesized cells,
  which misstates the specification's figure.
- One mutant survives: the pending table's clock gate held open changes
  only when its timeout scan fires, and the specification leaves that
  timing free within a window, so no test from the specification can see
  it.
- Static IR drop, idle power on the routed database and the sign-off
  timing at every corner are not measured yet. The drop is judged from the
  block's M9 pins, and the chip's drop to those pins is the chip's share.

## Building

| command | what it does |
|---|---|
| `make test` | the testbench on the RTL (Verilator), every run |
| `make model` | the two Murphi models of the protocol (needs Debian's `rumur`) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow, stage by stage, into `build/flow/` (`make final` ends with the GDS and the extracted timing) |
| `make views` | the hand-off views of the routed block into `build/flow/views/` |
| `make ci-flow` | the flow through global placement with its constraint and floorplan checks |
| `make check-floorplan`, `make check-withdrawn` | a placed database against the floorplan and scan targets; no netlist names the withdrawn SRAM |
| `make x-check` | four-state run in Icarus: no control output unknown after reset |
| `make scan-shift` | shifts a pattern through all eight chains (`SCAN_ODB=` picks the database; about 17 minutes) |
| `make slvt-share`, `make clock-skew`, `make idle-power` | SLVT share, clock skew and port registers at SS, TT and FF, and idle against full-load power, on the final database |
| `make picture` | the layout picture (`PICTURE_ODB=` picks the database) |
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
