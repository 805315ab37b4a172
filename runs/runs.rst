Runs
====

One row for each run that decided something. Times are at the SS corner with
5% OCV and the SDC's uncertainty; hold is not judged before the clock tree.
Areas are standard cells without macros, at the stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-01
     - synthesis
     -
     -
     -
     -
     -
     - 9,705
     - `synth-01 <synth-01.rst>`_
   * - trial-macro-pins
     - detailed route of macro pins (planned rows)
     -
     -
     -
     -
     - stopped (DRT-0073)
     -
     - `floorplan-macro-pins <floorplan-macro-pins.rst>`_
   * - trial-global-route
     - global route (planned rows, stand-in netlist)
     -
     -
     -
     - 0
     -
     -
     - `floorplan-global-route <floorplan-global-route.rst>`_
   * - trial-ir
     - IR estimate (planned rows)
     -
     -
     -
     -
     -
     -
     - `floorplan-ir <floorplan-ir.rst>`_
   * - place-01
     - placement (planned rows)
     - -116.35
     - -23,720
     - not judged
     -
     -
     - 14,731
     - `place-01 <place-01.rst>`_
   * - fallback-floorplan
     - placement (upright columns)
     - -44.54
     - -7,484
     - not judged
     -
     -
     - 11,747
     - `fallback-floorplan <fallback-floorplan.rst>`_
   * - trial-macro-pins
     - detailed route of macro pins (upright columns)
     -
     -
     -
     -
     - 0
     -
     - `fallback-macro-pins <fallback-macro-pins.rst>`_
   * - trial-global-route
     - global route (upright columns, full netlist)
     -
     -
     -
     - 0
     -
     -
     - `fallback-global-route <fallback-global-route.rst>`_
   * - trial-ir
     - IR estimate (upright columns)
     -
     -
     -
     -
     -
     -
     - `fallback-ir <fallback-ir.rst>`_
   * - place-02
     - placement (upright columns, pipelined OUT reader)
     - -39.64
     - -4,205
     - not judged
     -
     -
     - 9,880 at synthesis
     - `place-02 <place-02.rst>`_
   * - full-01
     - sign-off (clock trees, global and detailed route, fill, GDS; no ECO)
     - -228.46 (SS, extracted)
     - -13,780
     - -242.75 (SS), -226.66 (FF)
     - 0
     - 0 (router), 0 (deck, 92 of 459 windows)
     - 13,461
     - `full-01 <full-01.rst>`_
   * - full-02
     - ``make signoff`` from a clean checkout, frozen RTL (commit c75c6bc's
       scripts; ECO with threshold-voltage swaps)
     - -99.9 (SS, extracted)
     - -123
     - -96.1 (SS), -116.2 (FF)
     - 0
     - 0 (router), 0 (deck, 92 of 459 windows)
     - 13,507
     - `full-02 <full-02.rst>`_
   * - place-03
     - placement of the frozen RTL (CI run of commit c207eed, 4 threads)
     - -50.88
     - -586
     - not judged
     -
     -
     - 9,925 at synthesis
     - `full-01 <full-01.rst>`_ (last section)
   * - edge-ir
     - IR screens of the edge floorplan's placement, eight grids (commit
       514b668's placement script, platform wire RC)
     - -142.87 (placement)
     - 
     - not judged
     -
     -
     -
     - `edge-floorplan-ir <edge-floorplan-ir.rst>`_
   * - edge-01
     - placement, tree and repair of the edge floorplan with grid F (commit
       89a6133's scripts, calibrated wire RC); ``make signoff`` from a clean
       checkout of commit 5521e10 gave the same databases and was stopped at
       global routing
     - -27.02 (after the tree's repair, estimate)
     - -264
     - -5.63 (FF, estimate)
     - not converged after 50 extra iterations
     -
     - 12,886
     - `edge-floorplan-ir <edge-floorplan-ir.rst>`_ (Result)
   * - edge-02
     - global routing of edge-01's database with grid H, at the stock 25%
       derating and at 15% on M5 and M6
     -
     -
     -
     - 25%: not converged after 40 extra iterations (stopped); 15%: 0 after
       16
     -
     -
     - `edge-floorplan-ir <edge-floorplan-ir.rst>`_ (Result)
   * - full-03
     - ``make signoff`` from a clean checkout, edge floorplan, new tree and
       stitching (commit 914e18d's scripts; ECO with threshold-voltage swaps)
     - -205.6 (SS, extracted)
     - -16,050
     - -101.8 (SS), -115.1 (FF)
     - 0
     - 0 (router), 30 markers in 2 rules (deck, 92 of 459 windows)
     - 13,306
     - `full-03 <full-03.rst>`_
   * - tree trials T1 to T4
     - clock tree on full-03's placement: buffers drawn to their loads,
       without dummy loads, buffers sized down (runs/clock-tree-trials.rst)
     - +15.16 (T4, after the tree's repair, estimate)
     -
     - +11.72 (T4, FF, estimate)
     -
     -
     -
     - `clock-tree-trials <clock-tree-trials.rst>`_
   * - tree trial T5
     - T1's tree with ``repair_design -max_wire_length 60`` after the tree
       and at global routing; stopped during the repair at global routing
     - -538.10 (global route, before repair)
     - -52,960
     - -197.92 (FF, global route)
     -
     -
     -
     - `clock-tree-trials <clock-tree-trials.rst>`_ (Long-wire repair)
   * - full-04
     - ``make signoff RECORD=1`` from an empty build folder, grid's stray
       cuts removed, clock leaves drawn and sized, no dummy loads (commit
       45edbc7's scripts; ECO with threshold-voltage swaps)
     - -145.3 (SS, extracted)
     - -8,141
     - -45.3 (SS), -61.5 (FF)
     - 0
     - 0 (router and deck, 92 of 459 windows)
     - 12,627
     - `full-04 <full-04.rst>`_
   * - full-04-eco
     - ``make signoff ECO_CELLS=hold RECORD=1`` on full-04's routed
       database (commit 5932c56): threshold-voltage swaps and 848 hold cells,
       rerouted clean; release 1.0
     - -143.4 (SS, extracted)
     - -7,760
     - +30.6 (SS), +10.2 (FF)
     - 0
     - 0 (router and deck, 92 of 459 windows)
     - 12,716
     - `full-04-eco <full-04-eco.rst>`_
   * - region trials T1, T2
     - placement to global route on full-04's netlist, stream 1's slots and
       realigning logic held east of the parse banks in one region (T1) or
       two (T2) during global placement (runs/realign-region-trials.rst)
     - -30.0 (T1), +10.9 (T2) (global route, after repair)
     - -519 (T1), 0 (T2)
     - -47.7 (T1), -29.6 (T2) (FF, global route)
     - 0
     -
     -
     - `realign-region-trials <realign-region-trials.rst>`_
   * - ECO trial T3
     - full-04's ECO with slew and capacitance margins in its repair
     - -142.2 (SS, own extraction)
     -
     - +10.9 (FF, own extraction)
     -
     - 0 (router)
     -
     - `realign-region-trials <realign-region-trials.rst>`_ (The ECO's slew margin)
   * - release-1.0
     - ``make signoff RECORD=1`` and ``make handoff`` from a clean checkout
       at the release commit (79ed744): the same final database as
       full-04-eco
     - -143.4 (SS, extracted)
     - -7,760
     - +30.6 (SS), +10.2 (FF)
     - 0
     - 0 (router and deck, 92 of 459 windows)
     - 12,716
     - `release-1.0 <release-1.0.rst>`_
   * - full-05
     - ``make signoff RECORD=1`` from a clean checkout of d0b91de: stream
       1's realigning logic held east of the parse banks during placement,
       reset synchronizer stages at their output register, slew margins in
       the ECO; release 1.1
     - +9.4 (SS, extracted)
     - 0
     - +23.2 (SS), -0.098 (FF, 1 endpoint)
     - 0
     - 0 (router and deck, 92 of 459 windows)
     - 12,510
     - `full-05 <full-05.rst>`_
   * - full-05 ECO round 2 (trial)
     - ``flow/eco.tcl`` again on full-05's ECO result, then sign-off
     - +10.7 (SS, extracted)
     - 0
     - +22.8 (SS), +10.6 (FF)
     - 0
     - 0 (router and deck, 92 of 459 windows)
     - 12,517
     - `full-05 <full-05.rst>`_ (A second ECO round)
   * - tree and scan trials C1 to C5
     - clock tree on full-05's placement (C1, C2) and on a new placement with
       the scan chains stitched one side of the macros at a time (C3 to C5);
       C3 and C5 to global route (runs/clock-split-trials.rst)
     - +15.2 (C3), +18.2 (C5) (global route, after repair)
     - 0 (C3, C5)
     - -18.1 (C3), -24.9 (C5) (FF, global route)
     - 0
     -
     -
     - `clock-split-trials <clock-split-trials.rst>`_
   * - full-06
     - ``make signoff RECORD=1`` in a fresh clone, in three steps (155f0e1,
       f3e69ab for the ECO on, 5261862 for sign-off); ``SIGNOFF PASS``
     - +5.2 (SS, extracted)
     - 0
     - +23.4 (SS), +7.2 (FF)
     - 0
     - 0 (router and deck, 92 of 459 windows)
     - 12,505
     - `full-06 <full-06.rst>`_
   * - full-06 first ECO (stopped)
     - the ECO at 155f0e1 on full-06's routed database, stopped in its second
       round
     - +6.3 (SS, own extraction, after round 1)
     -
     - +11.2 (FF, own extraction, after round 1)
     -
     - 8 pins over the slew limit on one net
     -
     - `full-06 <full-06.rst>`_ (The first ECO)
   * - full-07
     - ``make signoff RECORD=1`` in one step from a fresh clone of 5261862 on
       a new machine; ``SIGNOFF PASS``, every figure equal to full-06
     - +5.2 (SS, extracted)
     - 0
     - +23.4 (SS), +7.2 (FF)
     - 0
     - 0 (router and deck, 92 of 459 windows)
     - 12,505
     - `full-07 <full-07.rst>`_
   * - full-08 (stopped)
     - ``make signoff RECORD=1`` from a fresh clone of 4c157a3 (the reset
       synchronizer's cells between its stages moved with them), stopped in
       the tree's repair when full-09 was started with the same change and
       the ECO's early-leaf step
     -
     -
     -
     -
     -
     -
     - `full-09 <full-09.rst>`_
   * - full-09
     - ``make signoff RECORD=1`` in one step from a fresh clone of d94c7af
       (the reset synchronizer's cells placed with its stages, the ECO's
       delay cells at the early clock leaves); ``SIGNOFF PASS`` and every
       own script passing, ``core_clk`` flop spread 45.4 ps
     - +13.8 (SS, extracted)
     - 0
     - +25.6 (SS), +10.5 (FF)
     - 0
     - 0 (router and deck, 92 of 459 windows)
     - 12,619
     - `full-09 <full-09.rst>`_
   * - ECO trial on full-07 (stopped)
     - the ECO of d94c7af on full-07's routed database, 3 threads, stopped in
       its detailed route when the machine's memory ran out
     - +6.7 (SS, extracted, before it)
     -
     - -12.0 (before it)
     -
     -
     -
     - `full-09 <full-09.rst>`_ (Notes)
   * - bench-port-figures
     - top-level testbench at nine clock pairs and directed port cases
       (``tests/ports/run.sh``), on the RTL of 9d82f5e, 4270ce1 and 40b99bd
     -
     -
     -
     -
     -
     -
     - `bench-port-figures <bench-port-figures.rst>`_
   * - mutants-out-csum
     - sign-off's mutants check on the RTL of 64ba937; the one control
       survivor shown equivalent
     -
     -
     -
     -
     -
     -
     - `mutants-out-csum <mutants-out-csum.rst>`_
   * - full-10
     - fresh clone of 4270ce1 (``in_check`` verdict whatever verify, grid
       without the M6 mesh pass) through detailed routing; ECO of 6f39cec
       (late leaves moved, two earlier ECOs stopped), swap pass of c7603b0;
       ``SIGNOFF FAIL`` on ``ir`` (3.17% / 3.30%) and ``clocks`` (60.6 ps
       on one pin), every own script passing
     - +6.2 (SS, extracted)
     - 0
     - +29.6 (SS), +11.1 (FF)
     - 0
     - 0 (router and deck)
     - 12,555
     - `full-10 <full-10.rst>`_
   * - mesh-grid-trials
     - M6 mesh candidates on full run 10's final and clock-tree databases:
       IR screen and global route; T3 taken into the flow (a5c34a8)
     -
     -
     -
     - 0 (global route, T3 and T4)
     -
     -
     - `mesh-grid-trials <mesh-grid-trials.rst>`_
   * - full-11
     - fresh clone of a5c34a8 (M6 mesh over the logic, far clock loads on
       their own buffer, ECO timing with parasitics first) through the
       final database; ``SIGNOFF PASS`` (28 passed) with ``signoff/pending`` empty, every own script passing; IR 2.64% / 2.73%, clock slew 36.2 ps at TT
     - +12.0 (SS, extracted)
     - 0
     - +23.4 (SS), +7.3 (FF)
     - 0
     - 0 (router and deck)
     - 12,503
     - `full-11 <full-11.rst>`_
   * - full-12
     - fresh clone of 55c8c68 (the 38 nm M6 mesh pieces removed, 40 nm M3
       pads on the rail stacks) through the final database; ``SIGNOFF
       FAIL`` on ``ir`` alone (VDD 3.10%, VSS 2.67%), ``drc`` passing with
       the default draw and with seed 31, every own script passing, among
       them the new ``short_edge_gaps``
     - +16.2 (SS, extracted)
     - 0
     - +30.3 (SS), +9.0 (FF)
     - 0
     - 0 (router and deck)
     - 12,498
     - `full-12 <full-12.rst>`_
   * - full-13
     - clone of 86be6e6 (power grid and placement rebuilt, identical to
       full run 12's), then the flow of f8b802e from the clock tree through
       the final database (the tree's drivers moved beside the rails'
       stacks); ``SIGNOFF PASS`` (28 passed) with ``signoff/pending``
       empty, IR 2.10% / 2.20%, every own script passing
     - +12.0 (SS, extracted)
     - 0
     - +30.4 (SS), +8.7 (FF)
     - 0
     - 0 (router and deck)
     - 12,502
     - `full-13 <full-13.rst>`_
