Full run 01: first pass from synthesis to GDS and sign-off
==========================================================

The RTL of commit b62c56e (before RTL freeze) taken through every stage of the
flow once, and sign-off run on the result, however dirty, so that every miss
is known. The stages were run one by one, not by ``make signoff``, because the
RTL changed while the run was under way (commit 1af2d07) and ``make`` would
then have started again from synthesis. Each stage ran the script named below,
with the thread count given; the databases are in one build folder.

.. list-table:: Stages and their scripts
   :header-rows: 1

   * - Stage
     - Script (commit)
     - Threads
   * - synthesis, floorplan, power grid
     - ``flow/synth.tcl``, ``flow/floorplan.tcl``, ``flow/pdn.tcl`` (b62c56e)
     - 8
   * - placement with scan stitching
     - ``flow/place.tcl``, ``flow/place.sdc`` (b62c56e)
     - 8
   * - clock trees, then repair at SS and FF
     - ``flow/cts.tcl``, ``flow/cts_repair.tcl`` (b62c56e)
     - 8
   * - global route and setup repair
     - ``flow/grt.tcl`` (0adda7a)
     - 6
   * - detailed route
     - ``flow/drt.tcl`` (f65ef65)
     - 14
   * - fill, final database, GDS
     - ``flow/finish.tcl``, ``flow/stream_gds.py`` (f65ef65)
     - 8
   * - sign-off and own scripts
     - ``signoff run`` in five groups, ``make own-checks``, ``tests/scan_shift/run.sh`` (f65ef65)
     - 3 each

Synthesis and floorplan
-----------------------

From the cell report and the floorplan log::

    cells (instances)       76291      SLVT 4674 (6.1%)
    floorplan: core area    (9880.4 + 13108.5) / 0.56 = 41051.5 um2
    floorplan: die          260.496 x 164.16 um (core margin 2.16 um)
    floorplan: utilization  56.14% at the floorplan

Placement
---------

scan_en now gets a buffer tree of its own (four levels of ``BUFx6f``): the
placer's repair had strung 50 buffers in a chain on it, 3 ns from the port to
the last scan flop. From the log::

    place: scan chains (index:clock:length) 0..13 on core_clk: 995 or 996; 14, 15 on mac_clk: 601, 602
    place: scan_en tree has 3 levels, 4 loads on the port's net
    place: 16 slew, 0 capacitance and 0 fanout violations
    wns max -155.85
    tns max -41749.35
    place: utilization 60.6% (cells, taps and macros over the core)

The worst paths ran from ``u_out_walker.cursor`` into the OUT reader's slot
tags (350 of the 390 failing ``core_clk`` endpoints). Placement 02 of the same
RTL had given -39.6 ps: the timing-driven placer is that sensitive to the
constraints it reads (here the scan_en tree and the test-control timing).

Clock trees
-----------

``clock_tree_synthesis`` with SLVT buffers (``BUFx4`` to ``BUFx12``), sink
clustering, a ``BUFx12`` root, the root nets on the non-default rule, and
clock wires estimated on M5. It must run with the slow corner alone loaded:
with the fast corner's Liberty read too, it stopped with CTS-0118 (a balancing
load with no physical master). The builder put the 105 clock gates on a tree
of their own (93 sinks on ``core_clk``, 2 to 3 levels) apart from the 3,692
ungated flops (5 to 6 levels), and inserted 93 delay buffers to balance them.

Flop clock arrivals at SS on the placement estimate (own measurement on the
tree database, ps)::

    core_clk  13,952 flops  min 404  p10 430  median 475  p90 506  max 534
    mac_clk    1,204 flops  min 386  p10 402  median 421  p90 435  max 491

From the logs, before and after repair (functional mode, setup at SS, hold at
FF)::

    tree:          worst setup -193.10   worst hold -121.72   TNS -64,974
    after repair:  worst setup  +15.17   worst hold  -43.85   TNS 0
    RSZ-0032 Inserted 13830 hold buffers.   RSZ-0064 Unable to repair all hold checks within margin.
    Design area 26572 um^2 65% utilization.

The hold misses left are scan paths (``out_data`` into the SI pins of the slot
registers) between gated branches whose clocks arrive about 105 ps apart. The
14 clock gates of the memories drove the macro clock pins at a slew of up to
381 ps against the limit of 320 (the tree builder leaves clock gates alone);
the global-route stage upsizes them to ``ICGx4``.

Global route
------------

No overflow with the stock 25% reduction on M2 to M7 (GRT-0096)::

    Layer   Resource   Demand   Usage
    M2       737896    348530   47.23%
    M3      1047898    455738   43.49%
    M4       788798    253357   32.12%
    M5       905418    139283   15.38%
    M6       735570    183613   24.96%
    M7       620494     37781    6.09%
    Total wirelength: 1008581 um

Timing on the global routes moved far from the placement estimate::

    before repair:  worst setup -584.81   worst hold -274.41   TNS -70,895
    after repair:   worst setup -169.81   worst hold -277.59   TNS  -9,192

repair_design mended 351 slew and 7 capacitance violations (672 buffers);
repair_timing reached -13.2 ps on its own estimate, but the nets that the last
incremental route rerouted came back slower (the worst path is the reader's
realignment, ``read_slot`` into ``out_data``, with a buffer of 215 ps on a long
net). Two causes, for the next run:

- Clock leaves: a leaf net of ``g_slot[2].slot_clk`` with five flops 10 um from
  its buffer was routed over about 20 um with a detour and reached its flops at
  a slew of 317 ps; flop arrivals at SS spread from 434 to 742 ps on the global
  routes (median 515), against 404 to 534 on the placement estimate.
- Hold repair on the global routes (3,997 endpoints, up to -274 ps) had not
  ended after 50 minutes of incremental routing and was stopped; the stage now
  leaves hold to the clock-tree stage and the ECO stage (commit 0adda7a), and
  this run's global-route database is that script's.

Detailed route
--------------

``detailed_route`` on 14 threads took 40 minutes (peak 15.8 GB) and ended
clean::

    [INFO DRT-0199]   Number of violations = 43544.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 8668.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.
    route: detailed route left 0 markers
    Total wire length = 814871 um   (M2 162057, M3 266254, M4 178667, M5 78661, M6 106043, M7 23186)
    Total number of vias = 1085070

The ECO stage (``flow/eco.tcl``) was not run in this pass: fill and the GDS
were made from the routed database directly, so that sign-off could run the
same day.

Fill and GDS
------------

The first fill stopped with DPL-0050 (no SLVT filler); with the fillers of
all three flavors (commit e835979) it placed 454,946 fillers. The GDS stream
first lost V2, V3 and M3 (the reader had found no technology via), which
``flow/stream_gds.py`` now catches; this run's GDS has every layer of M1 to
M7 and V1 to V6, and nothing above M7.

Sign-off
--------

``signoff run`` on ``build/flow/final.odb`` and ``final.gds``, in five groups
of checks with their own ``--out`` folders, in a checkout of commit f65ef65
(the RTL and constraints of the run). The logic group ran on the global-route
database, whose netlist detailed routing and fill leave unchanged.

.. list-table:: Verdicts (every mode and corner)
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, bench, coverage, mutants, goals
     - pass (bench 15 of 15, mutants 30/30 and 20/20, goals 0, 0, 0)
   * - size, structure, equiv, crossings, gatesim
     - pass
   * - rtl
     - **fail**: 4,565 of 15,367 registers' next states and 9 outputs differ from the RTL over random starts
   * - placement, macros, grid, routing, antenna, power
     - pass (routing: 0 router violations; the kit has no antenna rules)
   * - ir
     - **fail**: 8.84% on VDD (61.9 mV), 8.69% on VSS, at ``u_rx_ram``
   * - corners, parasitics, constrained, sdc
     - pass
   * - exceptions
     - **fail**: the two false paths of scan_en (removed since, commit c9581e6)
   * - slack
     - **fail**: see below
   * - clocks
     - **fail**: clock slew 583 ps (at most 60), port-register skew 69.8 ps at SS (at most 45.5)
   * - electrical
     - **fail**: 278 pins over the slew limit at SS; 11 inputs with no buffer
   * - drc
     - pass: 0 violations in 92 of the die's 459 windows; 39,093 markers in 13 rules that stock blocks break too are not judged
   * - lvs
     - pass (no device extraction on this kit: metal and vias traced to the cells' pins)
   * - frozen, rebuilt, levels, faults
     - not applicable
   * - record
     - open: no ``runs/signoff.csv``

The pending list held rows for checks that had not been built before this
run; those that now pass (placement, macros, grid, routing, antenna, power,
corners, parasitics, drc, lvs and the logic checks but rtl) are removed, and
the runs reported most of them as stale rows.

Worst slack, from ``report.json`` (ns)::

    setup  func   SS -0.2285   TT -0.0108   FF +0.1100
    setup  shift  SS +0.3831   TT +0.5536   FF +0.6456
    hold   func   SS -0.2428   TT -0.2288   FF -0.2267
    hold   shift  SS -0.2428   TT -0.2301   FF -0.2269

- Setup: ``u_out_reader.g_stream[1].read_slot[0]`` to ``out_data[133]``, 217
  of 31,724 endpoints at SS, 13.78 ns in all. This is the reader's slot
  realignment, which is also the worst path of the frozen RTL's placement.
- Hold: ``u_out_reader.out_data[92]`` into the SI pin of
  ``g_stream[1].g_slot[2].data[84]``, 1,262 endpoints at FF. These are scan
  paths between gated branches; the worst sit behind the leaf of
  ``g_slot[2].slot_clk`` whose flops see a clock slew of 588 ps.
- Pulse width: -159 ps on 5 clock pins behind the same leaf.

Power and IR, on the bench's workload at the functional period (TT)::

    power_mw 88.91   macro 66.37   clock 11.75   sequential 7.34   combinational 3.45   leakage 1.84
    ir_drop_pct 8.84 (VDD), 8.69 (VSS); fed over the 94 M7 strap ends on the north and south edges

Against the plan's estimate (review finding 1): the plan gave 2.8% for rows of
banks against the edges with 10 mW of logic, and 5.4% for upright banks with
20 mW; the fallback floorplan's own estimate was 4.70%. Sign-off reads 8.84%
with 22.5 mW of logic (11.7 mW of it in the clock trees) and the macros at
their 59 mW plus their Liberty clock energy. The worst point is the RX FIFO's
register file in the middle of the east column.

Own scripts, on the final database and GDS::

    own: utilization PASS starting 56.14%, final 65.31%
    own: slvt_share PASS SLVT 10.1% of 100236 cells (limit 28%)
    own: strap_share PASS M6 7.03%, M7 24.66% (limit 25% each)
    own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 32916208 on the stack
    own: clock_tree PASS core_clk insertion 272.2-709.2 ps skew 437.0 ps, port registers 165.5 ps;
                         mac_clk insertion 308.2-515.4 ps skew 207.2 ps, port registers 112.6 ps (SS, extracted)
    SCAN PASS: 16 chains, 15144 of 15144 scan flops shifted, 105 clock gates enabled by scan_en

The four-state reset simulation passed in the CI run of commit c207eed.

What failed or went unchecked
-----------------------------

- Timing: setup, hold, pulse width, clock slew and port skew (above); the
  ECO stage was not run.
- IR: 8.84% against 3%.
- rtl: failing, cause not known. It compares the final netlist with the RTL;
  equiv (final against synthesized netlist) and gatesim (the bench on the
  final netlist) pass.
- 11 inputs without a buffer: the placement stage buffers no port.
- ``make signoff`` was not run from a clean checkout; the stages were run one
  by one as listed above.

Next
----

- Clock trees: rebuild the leaves where the placer left flops away from their
  buffer, route the clock nets on M4 to M7, and balance the gated branches, so
  that hold repair needs far fewer buffers.
- Run the frozen RTL through the whole flow with the ECO stage, by
  ``make signoff`` from a clean checkout.
- Buffer the reset and scan inputs.
- Find the cause of the rtl failure.
- IR: the fallback floorplan with 22 mW of logic cannot meet 3%; the FIFOs
  at the north and south edges and the logic power are the next things to
  try.

Placement of the frozen RTL
---------------------------

The CI run of commit c207eed (``make ci`` on a clean clone, 4 threads) placed
the frozen RTL on the frozen outline. From its logs::

    floorplan: core width   sqrt(41131.6 x 1.6) = 256.54 um, snapped to 256.608 um
    floorplan: die          260.928 x 164.16 um (core margin 2.16 um)
    floorplan: utilization  56.16% at the floorplan
    wns max -50.88
    tns max -586.03
    ci: 13 passed, 0 failed

No failing path starts in the OUT walker any more; the worst is the reader's
realignment (``read_slot`` into ``out_data``), as in this run's sign-off.
