Full run 10: checksum verdict whatever the verify setting, the grid without the M6 mesh pass, late clock leaves moved after routing
=================================================================================================================================

Two faults of release 1.3 change its layout, and this run lays the design
out once with both mended:

- **RTL** (6ffb841): ``in_check`` ANDed the live ``verify_en`` into its
  verdict while ``in_block`` applies the verify bit of its block's copy, so
  a frame failed only when both had verify on. The verdict is now computed
  whatever the verify setting; the ``verify_en`` port and three pipeline
  registers went (15,288 flops at synthesis against 15,291, 77,366
  instances against 77,395). The top-level bench's new ``verify_copy`` run
  fails on the RTL of 9d82f5e (``BENCH FAIL usb_in: block 0 datagram 1 (300
  bytes) differs from the next frame (150 bytes)``) and passes on this one.
- **Power grid** (4270ce1): the second pdngen pass that was to draw an M6
  mesh over the logic drew nothing over the rows, because the first pass's
  single-cut M2-M7 stacks already stood on the rails that the mesh straps
  were to lie on; only pieces beside the macros were left (334.6 um of VDD
  and 463.5 um of VSS on this floorplan). The mesh pass and its clean-up
  are taken out, and the stage now fails where the grid differs from its
  plan (``flow/grid_plan.tcl``). Release 1.3's ``flow/pdn.tcl`` on this
  floorplan fails that check; the ``m6_straps`` and ``m7_straps`` bad
  inputs fail the own ``grid_plan`` check as intended.

The run was made in a fresh clone of 4270ce1 with 8 threads, build folder
under /var/cache. Placement, the clock trees, global and detailed routing
ran from that commit. Its first ECO (same commit) was stopped, and the ECO
stage was changed twice before the ECO that made the ECO database (see ECO
below). The clone was then brought forward with main, whose only change to
an earlier stage's inputs is design.json's new bench run. Synthesis ran
again for that change and wrote the same netlist (md5
8578305a3e39442fec3624d9bd0dc4fc), and with commit 64ba937 the floorplan
follows the netlist by content only, so nothing before the ECO ran again.

A first sign-off of that final database failed one item, setup at SS by
-5.6 ps on one endpoint, while the ECO's own timing read +2.5 ps (see Swap
pass below). It was stopped once the cause was found. The swap pass added
between the ECO and the final database (c7603b0 and its two predecessors)
made one swap, and the final database was written again at that commit.

Sign-off and the project's own scripts were run on it side by side by
hand, with the commands of ``make signoff``, to save time: ``signoff run
signoff/ncm_engine.toml --out build/signoff/full -j 8 --record``, and
``make own-checks``, ``make own-checks-bad``, the scan shift and the reset
simulations with their broken copies. The layout picture is
runs/images/full-10.png.

Verdict
-------

::

   SIGNOFF FAIL ncm_engine (not signed off): 26 passed; failed: ir, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Power grid
     - ``pdn: grid VDD 47 M7 straps and 2 narrow bars, VSS 47 M7 straps
       and 2 narrow bars, plan 47 pairs, M3 to M6 supply metal over the
       logic 0 um``; M6 share 8.2%, M7 24.7% (the stage's measure)
   * - Placement
     - WNS -154.6 ps on the estimate (full run 09: -137.8 ps)
   * - Clock tree and its repair
     - ``core_clk`` 428.2 to 471.9 ps, 43.7 ps of spread on the estimate;
       setup -5.7 ps and hold +11.6 ps after repair
   * - Global route
     - no overflow; setup -118.1 ps before repair and +16.2 ps after, hold
       -29.5 ps; 921,624 um
   * - Detailed route
     - 0 violations; 76.5 minutes, 14.5 GB at the peak
   * - Extracted, before the ECO
     - setup +3.3 ps, hold -40.6 ps, 15 pins over the slew limit;
       ``core_clk`` registers 410.1 to 510.1 ps (99.9 ps of spread),
       ``mac_clk`` 18.9 ps
   * - ECO round 1
     - slew: 3 nets, 2 buffers for loads across a macro and 1 beside a
       driver; 2 late leaves moved, 4 kept (see ECO); 338 leaves more than
       45 ps early took one delay cell each, predicted spread 44.9 ps;
       setup +2.7 ps after the swaps; 3,888 cells new, resized, moved or
       beside one, wires of 8,026 nets removed; detailed route 0 markers
   * - Extracted after round 1
     - setup -15.2 ps, hold +3.5 ps, no slew miss; ``core_clk`` registers
       420.4 to 454.9 ps (**34.6 ps**)
   * - ECO round 2 (setup missed)
     - no leaf moved and no delay cell; setup +1.2 ps after the swaps; 198
       hold cells; 595 cells touched, wires of 1,350 nets removed; 0 markers
   * - Extracted, after the ECO
     - setup +2.5 ps, hold +11.1 ps, no slew or capacitance miss
   * - Swap pass in the sign-off constraints
     - setup -5.7 ps, hold +11.1 ps before; one swap (``_116051_``
       INVx1 R to SL); setup +6.2 ps, hold +11.1 ps after

ECO
---

The routed tree's extracted spread, 99.9 ps, came from two leaves in the
channel between the parse-bank pairs (``clkbuf_leaf_429`` and ``430`` at
(163, 46) and (163, 52) um, 510 ps) and four at the east edge (leaves 410 to
413, 463 to 466 ps), against 410 to 449 ps for the other 1,688. Leaves 429
and 430 hang on ``clkbuf_6_39__f_core_clk_regs``, whose routed wire runs
towards the east edge. The first ECO, with the early-leaf step alone, put
3,379 delay cells ahead of 1,691 leaves and still predicted 67.3 ps of
spread; it was stopped before its detailed route.

The ECO stage now moves a leaf whose latest register ends more than 45 ps
after the clock's earliest onto the net of the nearest timely leaf within
20 um (``flow/eco_leaves.tcl``, cd76982). The second ECO planned all six
moves, but two of them onto the branch of the TX FIFO's gated write clock,
which would have gated free-running registers; it was stopped before its
detailed route, and a move now needs the same clock gate, or the same
port, above the new net (6f39cec). The third ECO moved leaves 429 and 430
(510.0 to 445.7 and 510.1 to 445.8 ps predicted, 4.4 and 5.7 um away) and
kept the four east leaves, for which no free-running leaf within 20 um is
timely. The early-leaf step then gave 338 leaves a delay cell each, against
the east leaves' 466.4 ps. The extraction after round 1 read 34.6 ps, since
the east leaves came earlier on their new routes as well.

Swap pass
---------

The first sign-off read::

   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.005579 ns (at least 0), usb_in_tready to u_in_drain.read_pointer[0]$_SDFFE_PP0P_/D; 1 of 32011 endpoints miss

The path runs from the input port through two hold cells (HB4xp67, 123 and
104 ps at SS) that the ECO put on it for the port's hold at FF. Its input
delay is taken from the mean register clock arrival when the constraints
are read. Sign-off reads the SPEF first and the constraints after it, while
the ECO's ``flow/eco_time.tcl`` reads its constraints before extracting, so
the mean came from the placement estimate there. Timed with the SPEF read
first, the ECO's database reads -5.7 ps in ``constraints/func.sdc``, in
step with sign-off; read the other way round, +2.5 ps. The new stage
``flow/eco_signoff.tcl`` times it that way and swaps threshold voltages
towards 5 ps, keeping the swaps only while hold stays met, and
``flow/eco_swap.tcl`` makes them on the routed database::

   eco_signoff: build/flow/ncm_engine.eco.odb in constraints/func.sdc: setup -5.7 ps, hold 11.1 ps
   eco_signoff: after the swaps: setup 6.2 ps, hold 11.1 ps
   eco_signoff: 1 threshold-voltage swaps written to build/flow/eco_signoff_swaps.txt
   eco_swap: 1 threshold-voltage swaps made

Its first version (b050eeb) read the constraints before the parasitics and
saw +2.5 ps, and its second crashed in the global router's callback on the
first swap (signal 11 in ``addDirtyNet``); both were stopped at once.
``flow/eco_time.tcl`` itself was left as it is, since a change to it
would have started the ECO again from the routed database.

Results against full run 09
---------------------------

.. list-table::
   :header-rows: 1

   * - Item (sign-off, functional mode)
     - full-10
     - full-09 (release 1.3)
   * - Setup at SS
     - **+6.2 ps, met** (TT +147.5, FF +182.9)
     - +13.8 ps (TT +151.7, FF +192.7)
   * - Hold at FF / TT / SS, both modes
     - **+11.1 / +18.9 / +29.6 ps, met**
     - +10.5 / +18.5 / +25.6 ps
   * - Clock slew at TT (60 ps)
     - **60.6 ps, missed** on 1 of 15,288 pins (``u_tx_fifo.u_write.side_hold[1]``)
     - 31.6 ps
   * - Port-register skew at SS (45.5 ps)
     - 16.9 ps
     - 10.4 ps (``mac_clk`` 8.7 ps)
   * - Pins over the slew limit at SS / TT / FF
     - 0 / 0 / 0
     - 0 / 0 / 0, worst 312.5 ps
   * - Static IR drop, VDD / VSS
     - **3.17% / 3.30%, missed**, at 83.96 mW
     - 2.64% / 2.68% at 84.51 mW
   * - Power by group (mW): clock, registers, combinational, macros,
       leakage within these
     - 7.36, 7.50, 2.73, 66.37, 1.71
     - 7.85, 7.50, 2.78, 66.38, 1.72
   * - DRC, LVS, routing, RTL, equivalence, gate-level simulation,
       mutants, coverage, crossings
     - pass (DRC 0, router 0)
     - pass
   * - Cell area, placed cells
     - 12,554.8 um2, 90,799
     - 12,618.8 um2, 91,664

The project's own scripts::

   own: utilization PASS starting 56.35%, final 63.01%
   own: slvt_share PASS SLVT 5.9% of 90799 cells (limit 28%)
   own: strap_share PASS M6 7.65%, M7 24.63% (limit 25% each)
   own: grid_plan PASS VDD 47 M7 straps and 2 narrow bars, VSS 47 M7 straps and 2 narrow bars, plan 47 pairs, M3 to M6 supply metal over the logic 0 um
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 32964594 on the stack
   own: clock_tree PASS core_clk insertion 312.2-456.0 ps skew 143.8 ps, flops
        35.7 ps, port registers 74.6 ps; mac_clk insertion 228.2-304.0 ps skew
        75.8 ps, flops 18.9 ps, port registers 56.6 ps (SS, extracted)

Every spoiled input failed its own check as intended
(``own-checks-bad: every check failed on each of its bad inputs, as
intended``), the two new ``grid_plan`` cases among them, and the scan shift
and reset simulations and their broken copies passed.

The M6 share fell from 8.85% to 7.65% with the mesh pieces gone; over the
logic the grid has no M3 to M6 supply metal. Sign-off's IR check failed::

   fail drop/VDD: 3.1716 % (at most 3), 22.2 mV at clkhang_u_parse_bank1_u_gate_u_icg13923 (166.293, 86.13)
   fail drop/VSS: 3.3016 % (at most 3), 23.1 mV at clkhang_u_parse_bank1_u_gate_u_icg13923 (166.293, 86.4)

The worst node is where release 1.3's spread estimate had its worst node,
in the channel between the parse-bank pairs at the banks' north end. The
mesh pieces that release 1.3's grid left beside the macros are gone, and
the logic of that channel draws through its own M7 straps only; this cause
is reasoned from the node's place, and the drop map was not read. The
grid that the plan asks for, an M6 mesh over the logic where current must
spread, drawn by pdngen in one pass and within 25% of the M6 tracks, is
the next step.

Hold at the SRAM inputs (review case G), from ``flow/report_macro_hold.tcl``
on the ECO's database with its last extraction, at FF, before the swap pass
(whose one swap is on a USB input path)::

   macro_hold: 1332 macro inputs timed at FF, worst hold slack 12.2 ps, 0 below 0, 223 hold cells on the paths into 223 of them

Hand-off views (release 1.4): ``make handoff`` (3 threads) on the final
database wrote every view and passed every check::

   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 32964599 on the stack
   own: scan_chains PASS 15288 scan flops on 16 chains, each on its planned clock
   own: lef_readback PASS 488 pins of build/handoff/ncm_engine.lef where the layout and the integration notes put them, M1 to M7 obstructed
   own: port_budgets PASS every USB and MAC port leaves its budget outside at SS, TT, FF

``handoff-checks-bad: every hand-off check failed on each of its bad inputs,
as intended``. The least flat-timer port hold margin is 16.7 ps at FF on the
USB inputs (release 1.3: 10.2 ps).

Notes
-----

- The four east leaves stayed on their branch: no free-running leaf within
  20 um met the move's conditions. Three of them carry a delay cell that the
  clock-tree stage put ahead of them on the placement estimate.
- The clock slew miss (60.6 ps on ``u_tx_fifo.u_write.side_hold[1]``) was
  not examined in this run.
- A second sign-off of the unswapped final database, started as a fallback
  while the swap pass was written, was stopped before its verdict when the
  swap pass rewrote the final database.
- The first ECO's 99.9 ps spread against 43.7 ps on the estimate shows that
  the tree stage's estimate misses long branch wires; the tree was not
  changed in this run.
- The IR figure with the macros' current spread (``make ir-screen``) was
  not run on this layout for lack of time.
