Full run 02: the frozen RTL from a clean checkout through make signoff
=====================================================================

``make signoff`` in a clean checkout (build folder empty at the start) of
the frozen RTL of commit 1af2d07, with the flow changes that run 01 called
for; the first start used ``NUM_THREADS=8`` (synthesis, floorplan and power
grid ran then), every later one ``NUM_THREADS=10``. It stopped four times on faults of the flow, each fixed,
committed and followed by ``make signoff`` again in the same checkout, which
reran only the stages whose inputs had changed:

- commit af62a50: placement stopped on 486 supply pins of the new port
  buffers, which ``global_connect`` passes over once they are marked
  do-not-touch (16470f5);
- 16470f5: the repair after the tree stopped on RSZ-3009, hold repair unable
  to buffer a port whose only load was a do-not-touch buffer (dc80447);
- dc80447 and be895cd: the ECO lost the detailed wires of 659 nets on the
  cells that its threshold-voltage swaps touched, first through
  ``global_route -end_incremental`` and then, without it, through the
  router's own updates in that session; the second time
  ``flow/eco_time.tcl`` stopped on them (c75c6bc makes the swaps in a session
  without the router).

Since the stages are stamped by the content of their scripts, the result is
that of commit c75c6bc's scripts from synthesis on.

What changed since run 01
-------------------------

- Synthesis keeps every flop: the fine stage runs step by step with
  ``opt -keepdc``, so that no flop is tied to its constant input or merged
  with an equal one (the cause of run 01's ``rtl`` failure).
- A buffer behind every data input (``buffer_ports``), the scan enable's tree
  below its port buffer.
- After the tree, each clock gate's registers are balanced to the
  free-running ones (``flow/balance_gates.tcl``).
- Clocks are routed on M4 to M7.
- Hold repair after the tree may use the kit's hold buffers (``HB*xp67``).
- The ECO stage times the routed database with parasitics extracted in a
  session of its own (``flow/eco_time.tcl``) and, by default, mends setup
  with threshold-voltage swaps alone, which keep every route.

Stages
------

Times are wall-clock on this machine; the runs of other work beside it took
two to six cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 77,407 instances (12 macros), 15,291 flops, 105 clock gates, SLVT
       2.3%, 22,835.7 um2 with macros (run 01's RTL gave 76,291)
     - 1 min
   * - floorplan, power grid
     - 56.32% at the floorplan on the frozen outline; M6 7.6%, M7 24.6% of
       the tracks under straps
     - 1 min
   * - placement
     - WNS -31.73 ps, TNS -629.2 ps at SS (run 01: -155.9 ps, on the RTL
       before freeze); 243 input port buffers; 60.8% with taps
     - 20 min
   * - clock trees and balancing
     - gated-branch means from -85.4..+40.7 ps to -10.0..+43.0 ps of the
       free-running mean on ``core_clk`` (132 delay cells, 2 buffers
       bypassed, the free tree raised 23.6 ps); ``mac_clk`` left as built
       (-8.9..+10.7 ps)
     - 1 min
   * - repair after the tree
     - setup +15.4 ps at SS, hold -8.0 ps at FF after 9,332 ``HB*xp67``
       hold cells (run 01: 13,830 plain buffers, -43.9 ps); 65% utilization
     - 25 min
   * - global route and repair
     - no overflow, 1,006,121 um; setup -544.0 ps before repair and -68.5 ps
       after (TNS -639 ps), hold -118.2 ps on the global routes
     - 11 min
   * - detailed route
     - 0 markers after 10 passes, 814,256 um, 1,066,753 vias, 14.9 GB peak
     - 41 min
   * - ECO, extracted
     - before: setup -102.6 ps at SS, hold -116.2 ps at FF, 220 slew
       violations; 242 threshold-voltage swaps; after, extracted again: setup
       -99.9 ps, hold -116.2 ps, 221 slew violations; every net routed
     - 8 min

What the routed clocks show
---------------------------

The worst hold path after routing (-116.2 ps at FF) ends at
``u_out_reader.out_data[243]/SI``, behind ``g_stream[1].u_out_gate``. That
gate stands at x = 161 um, its registers at x = 115 to 123 um, and the tree
builder put its leaf buffers beside the gate, so one leaf wire runs 40 um
(97.9 ps at FF into the flop's clock pin). Its clock comes from a macro-tree
leaf 71 um away (71.3 ps at FF through the balancing cell). The macro tree
clusters clock gates within 168 um (CTS-0029), and on the placement estimate
these long wires looked balanced. The worst setup paths at SS (-102.6 ps,
``read_slot`` into ``out_data[241]``, and -99.2 ps into that gate's enable)
sit behind the same gate.

Sign-off
--------

``signoff run signoff/ncm_engine.toml`` with every check, both modes and
three corners, from ``make signoff`` (``-j 10``, about 20 minutes). Verdict::

    SIGNOFF FAIL ncm_engine (not signed off): 23 passed; failed: rtl; open: ir,
    slack, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

The one failure is the pending list's own: the ``rtl`` check now passes all
its items (every register and output proved equal to the RTL), and its
pending row from run 01 had to go (removed after this run). The open items,
each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - full-02
     - full-01
   * - setup at SS
     - -99.9 ps, 4 endpoints, TNS -0.12 ns (``head_tag`` into the
       ``g_stream[1]`` out gate's enable); TT +117.7 ps, FF met
     - -228.5 ps, 217 endpoints, TNS -13.78 ns
   * - hold
     - -116.2 ps at FF (885 endpoints), -109.5 ps at TT (540), -96.1 ps at
       SS (278), ``held_data[94]`` into ``out_data[243]/SI``
     - -226.7 ps at FF (1,262 endpoints), -242.8 ps at SS
   * - pulse width
     - met (+129 ps at SS)
     - -159 ps
   * - clock slew at TT (limit 60 ps)
     - 293 ps at ``out_data[229]/CLK``, 223 of 15,291 pins over
     - 583 ps, 360 pins over
   * - port-register skew at SS (limit 45.5 ps)
     - 75.2 ps, 3 of 478 port registers over (``g_stream[1].slot_tag``)
     - 69.8 ps, 141 of 469 over
   * - slew at SS (limit 320 ps)
     - 181 pins over, worst 716 ps at a repair buffer's input
     - 278 pins over, worst 588 ps at a clock pin
   * - port buffers
     - ``usb_out_tready`` (an output driven by a gate whose net also feeds
       logic)
     - 11 inputs
   * - static IR drop (limit 3%)
     - 8.83% VDD, 8.72% VSS at ``u_rx_ram``; 89.1 mW (macros 66.4, clock
       12.1, registers 7.5, logic 3.1, leakage 1.8)
     - 8.84%, 8.69% at 88.9 mW
   * - record
     - no ``runs/signoff.csv`` (the run was made without ``RECORD=1``);
       written by the second run below
     - the same

The command was then run once more on the same layout with ``--record``
(``signoff run signoff/ncm_engine.toml --out build/signoff/record -j 8
--record``, at commit 370c436, whose pending list no longer has the ``rtl``
row): it wrote the 16 main figures to ``runs/signoff.csv`` and read
``SIGNOFF FAIL ... 24 passed; failed: record; open: ir, slack, clocks,
electrical``, the one failure again the pending list's own (the ``record``
row, removed with the file's commit). Every other check gave the figures of
the first run.

Passed, among others: ``rtl`` and ``equiv``, ``gatesim`` (22 runs on both
netlists), ``bench`` (15), ``coverage`` (99.81% lines, 99.16% branches),
``mutants`` (30 of 30, 20 of 20), ``routing`` (0 router violations,
814,256 um), ``drc`` (92 of the 459 windows; 38,300 markers in 13 rules
that stock blocks break too, not judged), ``lvs``, ``grid``, ``power``,
``macros``, ``crossings``, ``sdc``, ``constrained``, ``exceptions``,
``corners``, ``parasitics``, ``placement``, ``size`` (77,395 cells from
synthesis, 96,727 placed without fill).

Own scripts (``make signoff``, after the command)::

    own: utilization PASS starting 56.32%, final 65.31%
    own: slvt_share PASS SLVT 6.5% of 96727 cells (limit 28%)
    own: strap_share PASS M6 7.02%, M7 24.61% (limit 25% each)
    own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 32633951 on the stack
    own: clock_tree PASS core_clk insertion 375.1-634.8 ps skew 259.7 ps, port registers 146.5 ps;
         mac_clk insertion 279.1-397.6 ps skew 118.5 ps, port registers 109.7 ps (SS, extracted)
    SCAN PASS: 16 chains, 15291 of 15291 scan flops shifted, 105 clock gates enabled by scan_en

    SCAN_BROKEN PASS: every broken copy was caught on its broken chain
    RESET_X PASS (1247 core_clk and 443 mac_clk samples, 0 errors)
    reset_x_broken: PASS, the broken copy was caught

Each own check was seen to fail on its spoiled input in the same run
(``make own-checks-bad``). ``make signoff`` exited with status 1, because
the command's verdict was FAIL; every own script passed.

Left unchecked: the DRC deck's other 367 windows, and the 38,300 markers of
the rules it does not judge; the grid candidates of runs/ir-grid-study.rst
were not routed.

Next
----

- Clock gates: place each gate at its registers before the tree, and cluster
  the macro tree's gates within a smaller diameter
  (``-macro_clustering_max_diameter``), so that no gate or leaf sits 40 to
  70 um from its loads; then the hold and clock-slew misses should shrink
  with the placement estimate that the balancing relies on.
- Hold after routing: the cell ECO (``ECO_CELLS=1``) needs a reroute that
  does not stop on DRT-1231, or a hold margin after the tree that covers the
  routed clock wires.
- ``buffer_ports -outputs`` for ``usb_out_tready``.
