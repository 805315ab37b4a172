# ncm_engine

`ncm_engine` is the USB CDC-NCM datagram aggregation and parsing engine of a
USB4 25GbE adapter controller. In the IN direction it packs Ethernet frames
from the MAC into NTB16 or NTB32 transfer blocks for the host, with IPv4, TCP
and UDP checksum verification on the fly. In the OUT direction it walks the
host's blocks and sends each datagram to the MAC, with optional checksum
fill. It is one flat block on a seven-metal ASAP7 stack (M1 to M7), clocked
at 1.1 GHz (`core_clk`) and 390.625 MHz (`mac_clk`), with 12 SRAM macros.

<img src="runs/images/full-09.png" alt="Routed layout of release 1.3 (full run 09)" width="480">

## Status

Sign-off reads **`SIGNOFF PASS`** on full run 09 (runs/full-09.rst), made
with one `make signoff RECORD=1` from a fresh clone of commit d94c7af: every
check of `signoff run signoff/ncm_engine.toml` passed, in the `func` and
`shift` modes at SS, TT and FF, `signoff/pending` is empty, and every
script of the project's own passed, the clock check's flop spread
included. Release 1.3 (below) is the hand-off of this database; the flow,
constraint and RTL files of the release commit are those of d94c7af. The
IR drop with the macros' current spread, an estimate of the project's own,
reads over 3% (a stated weakness). The RTL is frozen (doc/integration.rst,
RTL freeze) and the outline is fixed with it.

Closed since release 1.2 (full runs 06 and 07): the `core_clk` flop spread
(59.5 to 45.4 ps against the 50 ps target). The tree is balanced on the
placement estimate, and the routed clock wires bring its early end about
20 ps earlier; the ECO stage now measures each clock's register spread on
its extracted parasitics and puts a delay cell ahead of each leaf whose
earliest register starts more than 45 ps before the latest. The cells
between a reset synchronizer's stages now move with the stages, so the MAC
reset's inverter no longer stands 76 um away. Setup rose to +13.8 ps and
hold at FF to +10.5 ps.

Full run 07 (runs/full-07.rst) built release 1.2's flow in one clean run
and repeated full run 06, which had taken three steps on one build folder,
figure for figure.

Every macro stands against the north or south edge: the assembly banks in
the north-west, the parse banks in the south, and the pointer tables and
FIFOs in the two east corners, with the MAC-side logic between them. The
grid has wide M5 stripes over the macros and an M6 mesh over the logic
(runs/edge-floorplan-ir.rst). Each clock gate stands at its registers, tree
buffers stand at the pins they drive, leaf buffers are sized to their loads,
the memories are clocked early by about their hold time, and the scan chains
keep each gate's registers together (runs/clock-tree-trials.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed and extracted | 0 ps | **+13.8 ps, met** (+151.7 ps at TT, +192.7 ps at FF) | runs/full-09.rst |
| Hold at SS, TT and FF | 0 ps | **+25.6, +18.5, +10.5 ps, met**, both modes | runs/full-09.rst |
| Setup at SS, before routing | within 45 ps of 909 ps | -2.3 ps after the tree's repair (estimate), +12.6 ps at global routing after repair | runs/full-09.rst |
| Static IR drop per rail (sign-off) | at most 3% | 2.64% VDD, 2.68% VSS at 84.5 mW | runs/full-09.rst |
| IR drop with the macros' current spread (own estimate) | reported; over 3% is a weakness | 4.31% VDD, 4.34% VSS (2.74% / 2.82% with the macros tied, ngspice) | runs/full-09.rst (`make ir-screen`) |
| Clock slew at TT | 60 ps | **31.6 ps**, 0 of 15,291 pins over | runs/full-09.rst |
| Port-register skew at SS | 45.5 ps | 10.4 ps on `core_clk`, 8.7 ps on `mac_clk` | runs/full-09.rst |
| Clock spread over the flops at SS, extracted | 50 ps on each clock | **45.4 ps** on `core_clk`, **21.1 ps** on `mac_clk` (33.7 and 23.3 ps on the placement estimate, 62.7 and 21.3 ps extracted before the ECO) | runs/full-09.rst (own clock check) |
| Hold at the SRAM inputs at FF | 0 ps | +13.5 ps (estimate, typical SRAM views), 0 of 1,332 timed inputs below; 189 hold cells on those paths | runs/full-09.rst |
| Pin slew at SS | 320 ps | **0 pins over**, worst 312.5 ps | runs/full-09.rst |
| Router violations, DRC, LVS | 0 | 0, 0 (92 of 459 windows), clean | runs/full-09.rst |
| RTL against the layout (sign-off `rtl`, `equiv`) | every register and output | pass | runs/full-09.rst |
| GDS above M7 | none | none (own check) | runs/full-09.rst |
| SLVT share | at most 28% of cells | 6.9% of 91,664 routed cells | runs/full-09.rst |
| Strap track share | at most 25% on M6 and on M7 | M6 8.85%, M7 24.63% | runs/full-09.rst |
| Starting utilization | 56% | 56.32% at the floorplan, 63.16% final | runs/full-09.rst |
| Outline (frozen) | 1.6:1 at 56%, die at most 42,834 um2 | core 256.608 x 159.84 um, die 260.928 x 164.16 um (42,833.9 um2) | doc/integration.rst |
| Instances at synthesis | about 51,000 | 77,395 at DESC_DEPTH 16 (sign-off's count) | runs/full-09.rst (`runs/signoff.csv`) |
| Bench figures `rx_stall_cycles`, `tx_idle_cycles`, `usb_in_gap_cycles` | 0 | 0, 0, 0 | runs/full-09.rst (sign-off bench) |
| IN rate inside the core | 1 beat a cycle, at most 1 bubble a datagram | 0.99 bubbles a datagram in the builder | `tests/unit/run_in_path.sh` |
| OUT rate inside the core | 2 cycles a beat with fill, 1 without | 1.46 and 1.00 | `tests/unit/run_out_reader.sh` |
| Line and branch coverage | 90% each | 99.81%, 99.16% | runs/full-02.rst, `make ci` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | runs/mutants-out-csum.rst, `make ci` |

The coverage figures are those of full run 02 and of `make ci`;
sign-off's `coverage` and `mutants` checks passed again in full run 09
(99.81% lines, 99.165% branches, every mutant caught). Since 6ffb841 the
mutants check draws another sample, and its one survivor, in `out_csum`, is
equivalent (runs/mutants-out-csum.rst).

Known weaknesses:

- The count at synthesis is far above the planned 51,000 at every
  `DESC_DEPTH` of the accepted range, and the function was left whole.
- Static IR drop: sign-off reads 2.68% on VSS, within 3%. With each upright
  bank's current spread over its M4 stripes instead of tied to one node, the
  drop reads 4.31% on VDD and 4.34% on VSS, in the channel between the
  parse-bank pairs at the banks' north end (166.3, 86.1 um), 84 um from the
  south edge (full run 09, runs/full-09.rst); the chip top inherits more
  than sign-off's figure.
- The timing models that `make handoff` writes carry no derates. The least
  port hold margin in the flat timer is 10.2 ps at FF, on the USB inputs
  (release 1.2: 4.6 ps, release 1.1: 7.2 ps); doc/integration.rst gives the
  figures per corner.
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
global routing, detailed routing, the ECO stage and fill to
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
on the extracted parasitics gets delay cells ahead of the leaves at its
early end, at most two a leaf, since the tree is balanced on the placement
estimate and the routed wires move its early end. Before each incremental route
the stage removes the wires of nets that meet a pin on a gcell edge, which
stopped earlier cell ECOs (DRT-1231). The stage makes up to `ECO_ROUNDS`
rounds (2 by default): a further round starts from the last round's
extraction only while one of its figures (setup, hold, slew, capacitance)
is missed, and each earlier round keeps its figures in
`build/flow/eco_roundN.txt`.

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
| `make own-checks`: grid plan | the M7 strap pairs at their planned edges over the full height, no M3 to M6 supply metal over the logic (also checked by the power-grid stage) |
| `make own-checks`: GDS layers | no shape above M7 or on a layer outside the seven-metal map |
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

## Release 1.3

| Item | Value |
|---|---|
| Version | 1.3, **signed off** (`SIGNOFF PASS`), every own script passing |
| Database | full run 09: `make signoff RECORD=1` in one step from a fresh clone of d94c7af (runs/full-09.rst) |
| Release commit | tag `v1.3`, the commit that carries this section; between d94c7af and it only records, docs and `runs/signoff.csv` changed (through the merge commit f43020a), and no flow, constraint or RTL file |
| Sign-off | `SIGNOFF PASS ncm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`; `make signoff` ended with exit status 0, every own script and simulation passing |
| Hand-off views | `make handoff` (4 threads) on that database: every view written, every check passed and every bad input failed as intended (runs/full-09.rst) |
| Figures | `runs/signoff.csv`, written by full run 09's `--record` |

Release 1.3 is handed over with `signoff/pending` empty. The known
weaknesses above apply to the release.

## Release 1.2 (superseded by 1.3)

| Item | Value |
|---|---|
| Version | 1.2, **signed off** (`SIGNOFF PASS`) |
| Database | full run 07: `make signoff RECORD=1` in one step from a fresh clone of 5261862 (runs/full-07.rst), equal in every figure to full run 06, which took three steps on one build folder (runs/full-06.rst) |
| Release commit | tag `v1.2` (b979008); between 5261862 and it only records, docs and `runs/signoff.csv` changed, and no flow, constraint or RTL file |
| Sign-off | `SIGNOFF PASS ncm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`; `make signoff` ends with `a part failed`: the own clock check, on the `core_clk` flop spread |
| Hand-off views | `make handoff` on full run 06's database: every view written and every check passed (runs/full-06.rst); not rerun on full run 07's |
| Figures | `runs/signoff.csv` held full run 06's figures, written by its `--record`, the same line for line in full run 07; since release 1.3 it holds full run 09's |

Release 1.2 is handed over with `signoff/pending` empty. From the project's
own checks, the `core_clk` flop spread reads 59.5 ps against 50 ps. The
known weaknesses above apply to the release.

## Release 1.1 (superseded by 1.2 and 1.3)

| Item | Value |
|---|---|
| Version | 1.1, **not signed off** |
| Database | full run 05: `make signoff RECORD=1` from a clean checkout of commit d0b91de (runs/full-05.rst) |
| Release commit | tag `v1.1` (3aec942); between d0b91de and it only records, docs, `signoff/pending` and `runs/signoff.csv` changed, and no flow, constraint or RTL file |
| Sign-off | `SIGNOFF OPEN ncm_engine (not signed off): 25 passed; open: slack, clocks, electrical`; `make signoff` ends with `a part failed`: the own clock check, on the `core_clk` flop spread |
| Hand-off views | `make handoff` on that database: every view written and every check passed (runs/full-05.rst) |
| Figures | `runs/signoff.csv` held full run 05's figures, written by its `--record`; release 1.2 replaced them with full run 06's |

Release 1.1 is handed over with these misses, from `signoff/pending`:

- hold -0.098 ps at FF on one scan hop of `g_stream[0]` slot 5;
- clock slew 99.0 ps at TT on 16 of 15,291 clock pins (branches whose
  buffer stands west of the first parse-bank pair and whose registers lie in
  the channel between the pairs);
- 4 pins over the 320 ps slew limit at SS, worst 340.7 ps;

and, from the project's own checks, the `core_clk` flop spread of 71.9 ps
against 50 ps. The known weaknesses above apply to the release.

## Release 1.0 (superseded by 1.1, 1.2 and 1.3)

| Item | Value |
|---|---|
| Version | 1.0, **not signed off** |
| Commit | 79ed744, tag `v1.0` |
| Database | `make signoff RECORD=1` from a clean checkout at the release commit (runs/release-1.0.rst); the same final database as full run 04 with the hold ECO (runs/full-04-eco.rst), which had been made in two steps |
| Sign-off | `SIGNOFF OPEN ncm_engine (not signed off): 25 passed; open: slack, clocks, electrical`; `make signoff` ends with `a part failed`: the own clock check, on the flop spread |
| Hand-off views | `make handoff` on that database: every view written and every check passed (runs/release-1.0.rst) |
| Figures | the release run's `--record` wrote `runs/signoff.csv` again, unchanged; since release 1.1 the file holds full run 05's figures |

Release 1.0 was handed over with these misses, from its `signoff/pending`:

- setup -143.4 ps at SS on 131 endpoints (the OUT reader's `read_slot`
  select into `out_data`, across the parse-bank row);
- clock slew 157.7 ps at TT on 36 of 15,291 clock pins (the `g_stream[1]`
  slot-4 branch routed around the second bank pair);
- 91 pins over the 320 ps slew limit at SS, worst 457 ps (nets across the
  parse-bank row);

and, from the project's own checks, the flop spread of 106.1 ps on
`core_clk` and 70.0 ps on `mac_clk` against 50 ps; its IR drop with the
macros' current spread read 4.66% (runs/full-04.rst).

The release run at commit 79ed744 made the same placed and routed DEF files
and the same final database as full run 04 and its ECO, and sign-off read
the same figures; its hand-off views are the same files as those of the
earlier hand-off (runs/release-1.0.rst).
