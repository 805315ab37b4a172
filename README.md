# ncm_engine

`ncm_engine` is the USB CDC-NCM datagram aggregation and parsing engine of a
USB4 25GbE adapter controller. In the IN direction it packs Ethernet frames
from the MAC into NTB16 or NTB32 transfer blocks for the host, with IPv4, TCP
and UDP checksum verification on the fly. In the OUT direction it walks the
host's blocks and sends each datagram to the MAC, with optional checksum
fill. It is one flat block on a seven-metal ASAP7 stack (M1 to M7), clocked
at 1.1 GHz (`core_clk`) and 390.625 MHz (`mac_clk`), with 12 SRAM macros.

<img src="runs/images/full-13.png" alt="Routed layout of full run 13" width="480">

## Status

The design is **signed off**: release 1.6 below. Full run 13
(runs/full-13.rst), the flow of commit f8b802e through `make final`, then
`signoff run signoff/ncm_engine.toml --record` and the project's own
scripts of `make signoff`, read `SIGNOFF PASS` with `signoff/pending`
empty: every check passed in the `func` and `shift` modes at SS, TT and FF,
`drc` passed on its default draw of windows and on the draw of
`--seed 31`, and every script of the project's own passed. Its GDS has no
gap at a short edge under the kit's M1 to M3 spacing rules (own check
`short_edge_gaps`, whole die), and its power-grid stage, unchanged since
full run 12, leaves no M6 piece under the kit's 44 nm minimum width
(M6.W.5; measured over that run's whole power-grid database,
runs/full-12.rst). The RTL is frozen (doc/integration.rst, RTL freeze) and the
outline is fixed with it.

Every macro stands against the north or south edge: the assembly banks in
the north-west, the parse banks in the south, and the pointer tables and
FIFOs in the two east corners, with the MAC-side logic between them. The
grid has M1 and M2 rails, paired M7 straps, an M6 mesh over the logic that
ties the M7 straps together (runs/mesh-grid-trials.rst), and, over the
macros only, wide M5 stripes and M6 straps (runs/edge-floorplan-ir.rst). Each clock gate stands at its registers, tree
buffers stand at the pins they drive, leaf buffers are sized to their loads,
the memories are clocked early by about their hold time, and the scan chains
keep each gate's registers together (runs/clock-tree-trials.rst). Once the
tree is built, its drivers stand within a quarter of the strap pitch of the
rails' stacks and off the rails' dead ends at the macros' halos, and the
heavy ones draw from stacks of their own (`flow/feed_cells.tcl`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed and extracted | 0 ps | **+12.0 ps, met** (+148.8 ps at TT, +184.7 ps at FF) | runs/full-13.rst |
| Hold at SS, TT and FF | 0 ps | **+30.4, +17.4, +8.7 ps, met**, both modes | runs/full-13.rst |
| Setup at SS, before routing | within 45 ps of 909 ps | -5.2 ps after the tree's repair (estimate), +16.6 ps at global routing after repair | runs/full-13.rst |
| Static IR drop per rail (sign-off) | at most 3% | **2.10% VDD, 2.20% VSS, met**, both at the RX register file, at 83.8 mW | runs/full-13.rst |
| IR drop with the macros' current spread (own estimate) | reported; over 3% is a weakness | 4.02% VDD, 4.11% VSS, over 3% (weakness) | runs/full-13.rst |
| Clock slew at TT | 60 ps | **38.9 ps, met**, 0 of 15,288 pins over | runs/full-13.rst |
| Port-register skew at SS | 45.5 ps | 13.6 ps | runs/full-13.rst |
| Clock spread over the flops at SS, extracted | 50 ps on each clock | **45.9 ps** on `core_clk`, **19.5 ps** on `mac_clk` (32.3 ps on the estimate) | runs/full-13.rst (own clock check) |
| Hold at the SRAM inputs at FF | 0 ps | +12.9 ps (estimate, typical SRAM views), 0 of 1,332 timed inputs below; 270 hold cells on those paths | runs/full-13.rst |
| Pin slew at SS | 320 ps | **0 pins over** (worst 314.6 ps) | runs/full-13.rst |
| Router violations, DRC, LVS | 0 | 0, 0 (default draw and `--seed 31`), clean | runs/full-13.rst |
| Gaps at short edges on M1 to M3, whole die | none under the kit's rules S.1 to S.5 | 0 (own check); 31,134 on M1 within or between the kit's cells alone, not judged | runs/full-13.rst |
| RTL against the layout (sign-off `rtl`, `equiv`) | every register and output | pass | runs/full-13.rst |
| GDS above M7 | none | none (own check) | runs/full-13.rst |
| SLVT share | at most 28% of cells | 5.6% of 90,148 routed cells | runs/full-13.rst |
| Strap track share | at most 25% on M6 and on M7 | M6 20.18%, M7 24.63% | runs/full-13.rst |
| Grid against its plan | strap pairs as planned, the M6 mesh on its rows, no other M3 to M6 supply metal over the logic | 47 pairs; mesh 37 VDD rows (5,559.1 um) and 38 VSS rows (5,794.4 um) over the logic; 0 um other (own check and power-grid stage) | runs/full-13.rst |
| Starting utilization | 56% | 56.35% at the floorplan, 62.88% final | runs/full-13.rst |
| Outline (frozen) | 1.6:1 at 56%, die at most 42,834 um2 | core 256.608 x 159.84 um, die 260.928 x 164.16 um (42,833.9 um2) | doc/integration.rst |
| Instances at synthesis | about 51,000 | 77,354 at DESC_DEPTH 16 (sign-off's count) | runs/full-13.rst (`runs/signoff.csv`) |
| Bench figures `rx_stall_cycles`, `tx_idle_cycles`, `usb_in_gap_cycles` | 0 | 0, 0, 0 | runs/full-13.rst (sign-off bench) |
| IN rate inside the core | 1 beat a cycle, at most 1 bubble a datagram | 0.99 bubbles a datagram in the builder | `tests/unit/run_in_path.sh` |
| OUT rate inside the core | 2 cycles a beat with fill, 1 without | 1.46 and 1.00 | `tests/unit/run_out_reader.sh` |
| Line and branch coverage | 90% each | 99.81%, 99.16% | runs/full-02.rst, `make ci` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | runs/mutants-out-csum.rst, `make ci` |

The coverage figures are those of full run 02 and of `make ci`;
sign-off's `coverage` and `mutants` checks passed again in full run 13. The
mutants check's one control survivor, in `out_csum`, is equivalent
(runs/mutants-out-csum.rst).

Known weaknesses:

- Sign-off's `drc` check runs the deck on a draw of 92 of the die's 459
  windows, so a rule broken in a few places can pass it. The kit's deck
  also misses gaps at the short edges of M1 to M3, which the own check
  `short_edge_gaps` measures instead; it measures facing edges only and
  leaves the corner-to-corner rule to the deck.
- The count at synthesis is far above the planned 51,000 at every
  `DESC_DEPTH` of the accepted range, and the function was left whole.
- Static IR drop with the macros' current spread over their supply
  stripes (`make ir-screen`, own estimate) reads 4.02% on VDD and 4.11% on
  VSS in full run 13, over 3%, in the channel between the parse-bank pairs
  at the banks' north end (163.8, 86.1 um and 164.6, 86.4 um), where the
  parse banks' current then enters the grid; so the chip top inherits more
  than sign-off's 2.10% / 2.20%.
- The `core_clk` flop spread, 45.9 ps in full run 13, is close to the own
  check's 50 ps limit.
- Clock drivers that the stages after the tree add or move are not held to
  the feed rule of `flow/feed_cells.tcl`: in full run 13's final database,
  8 of 3,676 drivers (seven BUFx2 and one BUFx4) have a feed length of
  1.44 to 1.78 um against the tree stage's 1.36 um, and three heavy drivers
  found no place with stacks of their own.
- The timing models that `make handoff` writes carry no derates. The least
  port hold margin in the flat timer is 16.3 ps at FF, on the USB and the
  MAC inputs (full run 13); doc/integration.rst gives the figures per
  corner.
- The top-level bench's model of a block's state is approximate around
  timeouts, resets and frames in flight, so its random run changes settings
  under an open block only with timeout 0 and no reset in the round. A
  configuration packet that waits behind a pending response is applied at
  its last beat in the model, and no run meets that case. The bench holds
  the twelve runs that sign-off allows.
- The port measurements of `tests/ports/` run outside CI. At `core_clk`
  2.5 and 5 ns against `mac_clk` 1 ns the bench's `reset_core` run fails on
  its own 64-cycle window for the abort beat (runs/bench-port-figures.rst).
- No bench reached the OUT walker's last row (0x1FF) until
  `tests/unit/run_out_walker.sh`. It checks every row that the walker reads
  against the rows of its reference walk, and it catches each of eight mutant
  copies of the walker (`tests/unit/walker_mutants.sh`), an extra read of row
  0 of the same half among them. The check allows the row after every
  position, so that mutant is caught in three cases but not where the walk
  itself ends at the half's end.
  An early last-row flag is caught only by the walker's assertion.
- The walker reads rows 0 and 1 of its half, and uses neither, when an NDP
  ends exactly at the half's end, and a looped NDP in the last row reads rows
  1 and 0x1FF again on every visit (1,024 row reads for 513 visits in the
  walker bench). These reads cost bank cycles and change no descriptor, and
  the bench accepts them.
- The scan shift simulation is zero-delay with one pattern a chain, so shift
  timing rests on sign-off's shift mode.
- The IN input waits for the draining half when frames arrive at the full
  core rate (2.9 bubbles a datagram in the unit bench). At the real port rate
  the workload shows no stall, but with a datagram limit of 1, back-to-back
  14-byte frames stall `mac_rx` 981 `mac_clk` cycles in 600 frames
  (runs/bench-port-figures.rst).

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
| `tests/ports/` | port measurements behind the interface's figures (outside CI, runs/bench-port-figures.rst) |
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
global routing, detailed routing, the ECO stage, a swap pass in the sign-off
constraints and fill to
`build/flow/final.odb` and `build/flow/final.gds`. Each stage writes a
checkpoint under `build/` and runs again only when the content of its inputs
changes. Set `NUM_THREADS` to pin the thread count (8 by default).

The ECO stage times the routed database with parasitics extracted in a
session of its own (`flow/eco_time.tcl`, before and after). By default
(`ECO_CELLS=hold`) it mends setup with threshold-voltage swaps, which keep
every route, and adds and resizes cells for hold, slew and capacitance and
routes their nets again. `ECO_CELLS=0` makes the swaps alone, and
`ECO_CELLS=1` also repairs setup by every cell move. A net with a pin over
the slew limit on the extracted parasitics gets, before `repair_design`
(which sizes by its own estimate of the wire and so misses routes that run
round a macro), a buffer of its own for its loads across a macro, or else a
strong buffer beside its driver. A clock whose registers spread over 45 ps
on the extracted parasitics has each leaf whose registers end more than
45 ps after the clock's earliest moved onto the net of a timely leaf within
20 um below the same clock gate, and then gets delay cells ahead of the
leaves at its early end, at most two a leaf, since the tree is balanced on
the placement estimate and the routed wires move both ends. Before each incremental route
the stage removes the wires of nets that meet a pin on a gcell edge, which
stopped earlier cell ECOs (DRT-1231). The stage makes up to `ECO_ROUNDS`
rounds (2 by default): a further round starts from the last round's
extraction only while one of its figures (setup, hold, slew, capacitance)
is missed, and each earlier round keeps its figures in
`build/flow/eco_roundN.txt`. The ECO's timing reads the parasitics before
the flow's constraints, as sign-off does, since the port delays take the
mean register clock arrival when the constraints are read. The swap pass
(`flow/eco_signoff.tcl`) times the last extraction in
`constraints/func.sdc`, as sign-off does, and swaps threshold voltages
towards 5 ps of setup (`SWAP_MARGIN`) only while hold stays met.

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
| `make own-checks`: grid plan | the M7 strap pairs at their planned edges over the full height, every M6 mesh row with metal over the logic, M6 supply metal over the logic only on the mesh rows, no M3 to M5 supply metal over the logic (also checked by the power-grid stage) |
| `make own-checks`: GDS layers | no shape above M7 or on a layer outside the seven-metal map |
| `make own-checks`: short edge gaps | no gap between facing edges on M1 to M3 under the kit's length-dependent spacing rules (S.1 to S.5), over the whole die; gaps that the kit's cells show on their own are counted and not judged |
| `make own-checks`: clock tree | flop spread at most 50 ps on each clock; insertion delay and skew overall and at the port registers reported |
| `tests/scan_shift/run.sh` | a pattern shifted through each of the 16 chains comes out unchanged |
| `tests/reset_x/run.sh` | no control output is unknown after reset (four-state, Icarus) |

Each is seen to fail on a spoiled input (`make own-checks-bad`,
`tests/scan_shift/run_broken.sh`, `tests/reset_x/run_broken.sh`), and
`make signoff` runs those too. It takes about three hours at 8 threads and
runs outside CI. `make signoff RECORD=1` also writes the figures to
`runs/signoff.csv`, which the `record` check compares later runs with; the
file in the repository holds the figures of the run named in the release
section below.

## Hand-off

`make handoff` builds the views from `build/flow/final.odb` and its GDS and
netlist into `build/handoff/` (never committed), lists them with their
sizes, and fails when a view is missing or empty or a check fails: the GDS
(no shape above M7), the LEF abstract (read back in a small test top, pins
and strap ends where doc/integration.rst puts them), Liberty models at SS,
TT and FF (each corner in a session of its own, from constraints without
driving cells), SPEF for each corner, standalone SDC for each mode, the scan
netlist and chain list, and the stack script. Each check is seen to fail on
a spoiled copy. doc/integration.rst gives the pins, clocks, resets, port
budgets, scan and supply, and which run made each figure.

## Release 1.6

| Item | Value |
|---|---|
| Version | 1.6, **signed off** (`SIGNOFF PASS`, `signoff/pending` empty) |
| Database | full run 13 (runs/full-13.rst): the flow of f8b802e, with synthesis and the floorplan from an earlier build of the same content and the power grid and placement rebuilt at 86be6e6, whose stages up to placement are the same |
| Release commit | the commit that carries this section; after f8b802e only records, docs, `signoff/pending` and `runs/signoff.csv` changed |
| Sign-off | `SIGNOFF PASS ncm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`; `drc` also passed with `--seed 31`; every own script and simulation passed |
| Hand-off views | `make handoff` (3 threads) on that database: every view written, every check passed and every bad input failed as intended (runs/full-13.rst) |
| Figures | `runs/signoff.csv`, written by full run 13's `--record` |

Release 1.6 has the grid of release 1.5 without its two faults (the 38 nm
M6 pieces between abutting parse banks are removed, and the rail stacks'
M3 pads are 40 nm long), and places the clock tree's drivers beside the
rails' stacks. The known weaknesses above apply to it.

## Earlier releases

| Release | Database | Verdict | Release commit |
|---|---|---|---|
| 1.5 | full run 11 (runs/full-11.rst), flow of a5c34a8 | `SIGNOFF PASS`; its GDS breaks the kit's M6.W.5 (38 nm M6 pieces between abutting parse banks, 39 on its grid rebuilt from its scripts) and M3.S.2 (rail-stack M3 pads 19 nm from signal wires, measured on the route of e9b5aa9), which its sign-off did not report (runs/full-12.rst), so it is **not signed off** | 40b99bd |
| 1.4 | full run 10 (runs/full-10.rst), flow of 4270ce1, ECO of 6f39cec, swap pass of c7603b0 | `SIGNOFF FAIL` (`ir` 3.17% / 3.30%, `clocks` 60.6 ps on one pin) | 69e85c0 |
| 1.3 | full run 09 (runs/full-09.rst), flow of d94c7af | `SIGNOFF PASS`, every own script passing | 9d82f5e |
| 1.2 | full run 07 (runs/full-07.rst), flow of 5261862 | `SIGNOFF PASS`; own clock check failed (`core_clk` flop spread 59.5 ps) | b979008 |
| 1.1 | full run 05 (runs/full-05.rst), flow of d0b91de | `SIGNOFF OPEN` (slack, clocks, electrical) | 3aec942 |
| 1.0 | full run 04 with the hold ECO (runs/release-1.0.rst) | `SIGNOFF OPEN` (slack, clocks, electrical) | 79ed744 |

Releases 1.0 to 1.3 have the M6 mesh pass in `flow/pdn.tcl` (the pieces it
left beside the macros), and their `in_check` judges a frame by the live
verify setting as well as by its block's copy. Release 1.4 has no M6 supply
metal over the logic. Each grid is built by `flow/pdn.tcl` at its release
commit. The grid-trial patches `flow/trial_grid/mesh.diff` and
`column_mesh.diff` apply to `flow/pdn.tcl` of be60243, where
runs/ir-grid-study.rst used them; they are outside the build and CI.
