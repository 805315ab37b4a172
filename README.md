# ncm_engine

`ncm_engine` is the USB CDC-NCM datagram aggregation and parsing engine of a
USB4 25GbE adapter controller. In the IN direction it packs Ethernet frames
from the MAC into NTB16 or NTB32 transfer blocks for the host, with IPv4, TCP
and UDP checksum verification on the fly. In the OUT direction it walks the
host's blocks and sends each datagram to the MAC, with optional checksum
fill. It is one flat block on a seven-metal ASAP7 stack (M1 to M7), clocked
at 1.1 GHz (`core_clk`) and 390.625 MHz (`mac_clk`), with 12 SRAM macros.

<img src="runs/images/full-01.png" alt="Routed layout of the first full run" width="480">

## Status

The block is **not signed off**. The RTL is frozen (doc/integration.rst,
RTL freeze) and the outline is fixed with it. The flow now runs from
synthesis to GDS: scan stitching, clock trees for both clocks, timing repair
at the slow and fast corners, global and detailed routing on M2 to M7, an
ECO stage on the routed database (written, not yet run), fill and the GDS
stream. The first full
run (runs/full-01.rst) took the RTL of the run before the freeze through
detailed routing and into sign-off; its misses are listed in
`signoff/pending` with their figures. The frozen RTL has been placed but has
not yet been through the whole flow.

The banks stand upright in columns, which is the plan's fallback. The
planned rows of rotated banks could not be routed: the router finds no
access point on a rotated `fakeram` pin (runs/floorplan-macro-pins.rst).
The IR target is missed in this floorplan.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed and extracted | 0 ps | -228.5 ps (217 endpoints; TT -10.8 ps, FF met) | runs/full-01.rst |
| Hold at FF (and SS, TT) | 0 ps | -226.7 ps at FF, -242.8 ps at SS | runs/full-01.rst |
| Setup at SS, placed (before routing) | within 45 ps of 909 ps | -50.9 ps on the frozen RTL (-155.9 ps in full-01) | runs/full-01.rst |
| Static IR drop per rail (sign-off) | at most 3% | 8.84% VDD, 8.69% VSS at 88.9 mW | runs/full-01.rst |
| Clock slew, port-register skew | 60 ps, 45.5 ps | 583 ps at one leaf, 69.8 ps | runs/full-01.rst |
| Router violations, DRC, LVS | 0 | 0, 0 (92 of 459 windows), clean | runs/full-01.rst |
| GDS above M7 | none | none (own check) | runs/full-01.rst |
| SLVT share | at most 28% of cells | 10.1% of 100,236 routed cells | runs/full-01.rst |
| Strap track share | at most 25% on M6 and on M7 | M6 7.03%, M7 24.66% | runs/full-01.rst |
| Starting utilization | 56% | 56.16% on the frozen outline (56.14% in full-01) | runs/full-01.rst |
| Outline (frozen) | 1.6:1 at 56% | core 256.608 x 159.84 um, die 260.928 x 164.16 um (42,833.9 um2) | doc/integration.rst |
| Instances at synthesis | about 51,000 | 76,291 at DESC_DEPTH 16 (100,236 routed, fill left out) | runs/synth-01.rst, runs/full-01.rst |
| Scan shift through every chain | all 16 | 16 of 16, 15,144 flops | runs/full-01.rst |
| Bench figures `rx_stall_cycles`, `tx_idle_cycles`, `usb_in_gap_cycles` | 0 | 0, 0, 0 | `make ci` of commit c207eed |
| IN rate inside the core | 1 beat a cycle, at most 1 bubble a datagram | 0.99 bubbles a datagram in the builder | `tests/unit/run_in_path.sh` |
| OUT rate inside the core | 2 cycles a beat with fill, 1 without | 1.46 and 1.00 | `tests/unit/run_out_reader.sh` |
| Line and branch coverage | 90% each | 99.81%, 99.16% | `make ci`, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `make ci`, signoff mutants |

The full-run figures are those of runs/full-01.rst, made on the RTL before
the freeze; the bench, coverage and mutant figures are those of the frozen RTL.

Known weaknesses:

- The count at synthesis is far above the planned 51,000 at every
  `DESC_DEPTH` of the accepted range, and the function was left whole.
- The clock trees are badly balanced: the tree builder puts the 105 clock
  gates on a shallow tree of their own and adds delay buffers at the root of
  the register tree; after routing the own clock check reads 437 ps of skew
  on `core_clk`, and one leaf routed with a detour reaches its flops at a
  slew of 583 ps. Hold repair needed 13,830 buffers after the tree, and
  1,262 endpoints still fail hold at FF after routing.
- The OUT reader's slot realignment (`read_slot` fanning out to about 120
  loads through the 8:1 slot mux into `out_data`) is the worst setup path
  left on the frozen RTL (-50.9 ps placed).
- The sign-off `rtl` check fails on the layout of the first run while
  `equiv` and `gatesim` pass: it finds 4,550 registers whose next states
  differ from the RTL's over random starts, most in `in_block`, and 88 RTL
  registers without a partner. The cause is not known yet
  (runs/full-01.rst).
- No bench steps the OUT walker's cursor into the last row of a half
  (0x1FF); that case rests on the walker's assertions.
- The scan shift simulation is zero-delay with one pattern a chain, so shift
  timing rests on sign-off's shift mode. The own clock check's failure on a
  missing report section is coded but was not seen on a spoiled input.
- The IN input waits for the draining half when frames arrive at the full
  core rate (2.9 bubbles a datagram in the unit bench). At the real port rate
  the workload shows no stall.

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, ngspice, Python 3 with the
`klayout` module (GDS stream and own GDS check), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the **`signoff`**
command, which is the project's sign-off. Only its `SIGNOFF PASS` verdict
signs the block off.

## Test command

```
make ci
```

This is what `.ci/run` calls. It builds the seven-metal platform, runs
`signoff` on the lock, design, bench, coverage and mutants, the reference model's
self-test, the unit benches, the four-state reset simulation and its failure
on a broken copy, the flow through placement, `signoff --early` on the placed
database, and the floorplan check (utilization, the frozen outline, macro
bands, orientations and pin sides, chains, routing layers) and its failure
on a flipped bank. It ends
with a line `ci: N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ncm_engine.sv` is the top |
| `sim/` | own model of the two-clock register file macro |
| `tb/` | self-checking top-level testbench |
| `tests/unit/`, `tests/reset_x/` | unit benches and the four-state reset simulation |
| `tests/scan_shift/` | scan shift simulation through every chain of the gate-level netlist |
| `scripts/own/`, `flow/checks.mk` | the project's own layout checks |
| `tests/cases/` | generated test inputs and expected blocks (`model/make_cases.py`) |
| `model/` | Python reference model of IN packing and OUT parsing |
| `constraints/` | SDC for the `func` and `shift` modes |
| `scripts/make_platform.py` | generates the seven-metal set-up from the installed kit |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `make` |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table and records of the runs |

The stack script removes M8, M9, V7 and V8 as the hand-off sheet asks, and
also V9 and the pad layer, which would otherwise be left above M7 with no
metal under them. The detailed router crashed on a technology LEF that kept
them.

## Building

`make help` lists the stages. `make place` runs the platform script,
synthesis, floorplan, power grid and placement; `make cts`, `make grt`,
`make route`, `make eco` and `make final` continue through the clock trees,
global routing, detailed routing, the ECO stage and fill to
`build/flow/final.odb` and `build/flow/final.gds`. Each stage writes a
checkpoint under `build/` and runs again only when the content of its inputs
changes. Set `NUM_THREADS` to pin the thread count (8 by default).

## Sign-off

`make signoff` builds everything from a clean checkout to GDS, runs
`signoff run signoff/ncm_engine.toml` with every check in the `func` and
`shift` modes at SS, TT and FF, and then the project's own scripts, which
cover what the command does not measure:

| Script | Target |
|---|---|
| `make own-checks`: utilization | 56% at the floorplan, the final figure reported |
| `make own-checks`: SLVT share | at most 28% of cells |
| `make own-checks`: strap share | at most 25% of the tracks on M6 and on M7 |
| `make own-checks`: GDS layers | no shape above M7 or on a layer outside the seven-metal map |
| `make own-checks`: clock tree | insertion delay and skew overall and at the port registers, reported |
| `tests/scan_shift/run.sh` | a pattern shifted through each of the 16 chains comes out unchanged |
| `tests/reset_x/run.sh` | no control output is unknown after reset (four-state, Icarus) |

Each is seen to fail on a spoiled input (`make own-checks-bad`,
`tests/scan_shift/run_broken.sh`, `tests/reset_x/run_broken.sh`), and
`make signoff` runs those too. It takes hours and runs outside CI. It has
not yet been run from a clean checkout: the first full run was made stage by
stage (runs/full-01.rst says how).
