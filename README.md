# foix-hce

foix-hce is the coherent host emulation engine of a CXL Type-2 device
exerciser. It plays the host on one x16 test port: four emulated caching
agents generate traffic, the engine answers the device's CXL.cache requests
and CXL.mem back-invalidate snoops, and every device response and 64-byte
payload is checked against a 2,048-line shadow directory. The directory sits
in eight 256x64 SRAMs (one per way and bank) and the event log in one 128x64
SRAM. The block is closed flat on ASAP7 at 800 MHz.

LAYOUT

## Targets and results

RESULTS

## Status

STATUS

## Building

| command | what it does |
|---|---|
| `make test` | the testbench on the RTL (Verilator), every run |
| `make model` | the two Murphi models of the protocol (needs Debian's `rumur`) |
| `make synth`, `make floorplan`, `make place` | the flow, stage by stage, into `build/flow/` |
| `make ci-flow` | the flow through global placement with its constraint and floorplan checks |
| `make check-floorplan`, `make check-withdrawn` | the placed design against the floorplan and scan targets; no netlist names the withdrawn SRAM |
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
