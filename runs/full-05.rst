Full run 05: stream 1's realigning logic held east of the parse banks
=====================================================================

``make signoff RECORD=1`` with 8 threads, in a fresh clone of commit
d0b91de with an empty build folder: synthesis, floorplan, grid, placement
with the two regions of runs/realign-region-trials.rst (T2) and the reset
synchronizer stages moved beside their output registers, the clock trees,
global and detailed routing, the ECO (``ECO_CELLS=hold``, with the new slew
and capacitance margins), the final database, sign-off and the project's own
scripts. It began at 15:59 and ran beside the release run
(runs/release-1.0.rst) on the same machine. The layout picture is
runs/images/full-05.png.

Verdict
-------

::

   SIGNOFF OPEN ncm_engine (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

``record`` is not applicable because the run wrote its figures
(``--record``); they are in ``runs/signoff.csv``. No check failed. The
three open checks are open on these items alone:

- ``slack``: hold at FF in both modes, -0.098 ps on 1 of 31,985 endpoints,
  the scan input of ``u_out_reader.g_stream[0].g_slot[5].data[92]`` from
  ``data[80]`` of the same slot. Setup is met at every corner.
- ``clocks``: clock slew at TT, 99.0 ps on 16 of 15,291 clock pins (limit
  60).
- ``electrical``: 4 pins over the 320 ps slew limit at SS, worst 340.7 ps
  at the scan input of ``u_out_reader.g_stream[0].g_slot[7].data[120]``;
  none at TT or FF.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - the two regions held all 6,168 and 4,685 cells during global
       placement; the MAC reset synchronizer's stages moved 78.8 and 77.0 um
       to its output register; WNS -137.8 ps on the estimate (ideal clocks;
       the worst path is the core reset's fan-out to the ports)
   * - Clock tree
     - ``core_clk`` 434.2 to 491.3 ps over 14,081 flops (57.2 ps),
       ``mac_clk`` 311.3 to 343.0 ps (31.7 ps), on the estimate; memory clock
       pins 46.1 to 72.6 ps early on ``core_clk``
   * - Repair after the tree
     - setup -6.1 ps on one endpoint, hold +11.6 ps on the estimate; 1,296
       hold cells (full run 04: 24)
   * - Global route
     - no overflow after 11 extra iterations; setup -98.8 ps before repair
       and +9.4 ps after (full run 04: -288.4 and -144.4 ps), hold -9.5 ps;
       937,925 um
   * - Detailed route
     - 0 violations, 1,014,186 vias; 52.4 minutes, 14.9 GB at the peak
   * - Extracted, before the ECO
     - setup -12.9 ps, hold -5.7 ps, 19 slew misses (full run 04: -169.5 ps,
       -61.5 ps, 88)
   * - ECO
     - 66 nets with a slew miss, 46 buffers; setup +7.9 ps after the swaps;
       706 hold cells; 2,213 cells new, resized, moved or beside one, wires
       of 4,899 nets removed; detailed route 0 markers, 23.3 minutes, 18.1 GB
       at the peak
   * - Extracted, after the ECO
     - setup +9.4 ps, hold -0.1 ps, 4 slew misses

Results against full runs 04 and 02
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - full-05
     - full-04-eco (release 1.0)
     - full-02
   * - Setup at SS
     - **+9.4 ps, met** (TT +151.5, FF +190.5)
     - -143.4 ps, 131 endpoints
     - -99.9 ps
   * - Hold at FF / TT / SS, both modes
     - -0.098 ps on 1 endpoint / +12.3 / +23.2 ps
     - +10.2 / +17.7 / +30.6 ps
     - -116.2 ps at FF on 885 endpoints
   * - Clock slew at TT (60 ps)
     - 99.0 ps, 16 of 15,291 pins
     - 157.7 ps, 36 pins
     - 293 ps
   * - Port-register skew at SS (45.5 ps)
     - 35.9 ps
     - 34.1 ps
     - 75.2 ps
   * - Pins over the slew limit at SS / TT / FF
     - 4 / 0 / 0, worst 340.7 ps
     - 91 / 36 / 21, worst 457 ps
     - 181
   * - Static IR drop, VDD / VSS
     - 2.59% / 2.66% at 84.1 mW
     - 2.77% / 2.53% at 84.7 mW
     - 8.83% / 8.72%
   * - DRC (92 of 459 windows), LVS, routing, RTL, equivalence, gate-level
       simulation, mutants, coverage
     - pass
     - pass
     - pass
   * - Cell area, placed cells
     - 12,509.7 um2, 90,395
     - 12,716.5 um2, 92,135
     -

IR screen of the final database (``make ir-screen`` with this run's
sign-off IR scripts and power)::

   screen: measured 84.10 mW, 0.00 mW of it on instances that the candidate lacks, spread over 15291 flops
   screen:   combinational     4.29 mW matched by name
   screen:   registers         7.50 mW matched by name
   screen:   clock             5.88 mW matched by name
   screen:   macros           66.38 mW matched by name
   screen:   hold              0.04 mW matched by name
   ir: VDD 120.1 mA, worst drop 18.91 mV, 2.70% of 0.7 V at (154.2, 65.1) um, mean 8.50 mV over 498944 nodes
   ir: VDD 120.1 mA, worst drop 29.86 mV, 4.27% of 0.7 V at (166.3, 86.1) um, mean 13.53 mV over 511903 nodes
   ir: VSS 120.1 mA, worst rise 19.58 mV, 2.80% of 0.7 V at (166.3, 86.4) um, mean 8.54 mV over 497581 nodes
   ir: VSS 120.1 mA, worst rise 30.21 mV, 4.32% of 0.7 V at (166.3, 86.4) um, mean 13.99 mV over 511117 nodes

The first ``ir`` line of each net ties each macro to one node as sign-off
does (ngspice), the second spreads each macro's current over its M4 supply
stripes. The spread figures, 4.27% on VDD and 4.32% on VSS (full run 04:
4.66% / 4.52%), are over 3% and stated as a weakness.

Power by group in sign-off: clock 7.45 mW, registers 7.50 mW, combinational
2.77 mW, macros 66.38 mW, leakage 1.71 mW within these (full-04-eco: 7.81,
7.50, 3.05, 66.36 and 1.75 mW). The worst IR drop lies in the channel
between the parse-bank pairs: VDD at ``clkbuf_2_2_0_u_out_reader.forward_next_clk``
(154.2, 65.1) um, VSS at ``clkbuf_1_1_0_core_clk`` (166.3, 86.4) um.

The worst setup path at SS (excerpt of sign-off's ``timing/func/SS``
report, clock tree lines left out)::

   Startpoint: u_stats.low_full[2]$_SDFFE_PP0P_
   Endpoint: u_stats.count_high[47]$_SDFF_PP0_
                                        1.2881   data arrival time
                    0.0182    0.0003    1.2958 ^ u_stats.count_high[47]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0270    1.2688   clock uncertainty
                              0.0473    1.3161   clock reconvergence pessimism
                             -0.0186    1.2975   library setup time
                                        0.0094   slack (MET)

The OUT reader's stream 1, which held all 128 of full run 04's worst
endpoints, is no longer among the worst paths.

The project's own scripts
-------------------------

::

   own: utilization PASS starting 56.32%, final 62.90%
   own: slvt_share PASS SLVT 6.2% of 90395 cells (limit 28%)
   own: strap_share PASS M6 8.85%, M7 24.63% (limit 25% each)
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33024360 on the stack
   own: clock_tree FAIL core_clk flop spread 71.9 ps is over the 50 ps target
        (core_clk insertion 321.7-486.8 ps skew 165.0 ps, flops 71.9 ps, port
        registers 104.5 ps; mac_clk insertion 226.3-304.3 ps skew 78.0 ps, flops
        27.1 ps, port registers 54.9 ps (SS, extracted))

The ``mac_clk`` flop spread is now within the target (27.1 ps against
70.0 ps in full run 04), since the MAC reset synchronizer's stages stand
with the rest of its registers. The ``core_clk`` spread fell from 106.1 to
71.9 ps and still misses 50 ps.

Every spoiled input failed its own check as intended (11 cases, as in the
release run), and the simulations read::

   SCAN PASS: 16 chains, 15291 of 15291 scan flops shifted, 105 clock gates enabled by scan_en
   SCAN_BROKEN PASS: every broken copy was caught on its broken chain
   RESET_X PASS
   reset_x_broken: PASS, the broken copy was caught

``make signoff`` ended with ``make signoff: a part failed`` (exit status 2):
the own clock check, on the ``core_clk`` flop spread.

Hold at the SRAM inputs (review case G), from ``flow/report_macro_hold.tcl``
on the final database with the ECO's extracted parasitics at FF, functional
mode::

   macro_hold: 204 of 1536 macro inputs have no hold path
   macro_hold: 1332 macro inputs timed at FF, worst hold slack 11.9 ps, 0 below 0, 196 hold cells on the paths into 196 of them

Hand-off views (release 1.1)
----------------------------

``make handoff`` (6 threads) on this run's final database, in the same
clone, wrote::

   Hand-off views of build/flow/final.odb:
      159806328  ncm_engine.gds
          91878  ncm_engine.lef
         410133  ncm_engine.SS.lib
         409594  ncm_engine.TT.lib
         409089  ncm_engine.FF.lib
       11906162  ncm_engine.v
         714412  ncm_engine.chains.txt
      174620372  ncm_engine.SS.spef
      174620372  ncm_engine.TT.spef
      174620372  ncm_engine.FF.spef
           6522  ncm_engine.func.sdc
           6691  ncm_engine.shift.sdc
          11331  make_platform.py
   Checks:
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33024360 on the stack
   own: scan_chains PASS 15291 scan flops on 16 chains, each on its planned clock
   own: lef_readback PASS 488 pins of build/handoff/ncm_engine.lef where the layout and the integration notes put them, M1 to M7 obstructed
   own: sdc_readback PASS func: 989 constraints, the same as the project's apart from drivers and loads
   own: sdc_readback PASS shift: 989 constraints, the same as the project's apart from drivers and loads
   own: port_budgets PASS every USB and MAC port leaves its budget outside at SS, TT, FF

``handoff-checks-bad: every hand-off check failed on each of its bad inputs,
as intended``, and ``make handoff`` exited 0. The port figures (mean clock
arrival, room outside and hold margin per corner) are in doc/integration.rst,
Port timing; the least hold margin in the flat timer is 7.2 ps at FF on
``usb_out_tlast`` (release 1.0: 14.3 ps).

A second ECO round (trial)
--------------------------

``flow/eco.tcl`` run once more by hand, in a copy of this run's build folder
at the same commit, on the ECO's own output (``ncm_engine.eco.odb``) with its
own ``eco_after`` parasitics and summary, 6 threads; then ``make signoff``
(without ``--record``) on the result. This is a trial of a second round, not
a stage of the flow:

- the repair found 23 nets with a slew miss on its margins and added no
  buffer; the hold repair took 68 endpoints to +12.0 ps with 67 new cells;
  197 cells new, moved or beside one, wires of 404 nets removed, detailed
  route 0 markers after 21.8 minutes (18.2 GB at the peak);
- the flow's own timing after it: setup +10.7 ps, hold +10.9 ps, 4 slew
  misses;
- sign-off: ``SIGNOFF FAIL ncm_engine (not signed off): 25 passed; failed:
  slack, record; open: clocks, electrical``. Setup +10.7 ps and hold
  +10.6 / +18.9 / +22.8 ps at FF / TT / SS in both modes, so ``slack``
  failed only on its pending row, which nothing failed under any more;
  ``record`` failed because the copy's ``runs/signoff.csv`` held release
  1.0's figures. Clock slew (99.0 ps on 16 pins) and pin slew (4 pins,
  worst 340.7 ps) were as in full run 05, IR drop 2.66%, 90,462 cells.

A second round therefore closes hold but not the two slew misses: the
clock-slew pins need a tree change, and the repair on estimated wires does
not see the four data-pin misses. Both are next steps, with a second ECO
round as a stage of the flow.

Open items, their causes and the next steps
-------------------------------------------

- **Clock slew (16 pins) and the hold miss.** Every pin over the limit is a
  leaf of a branch whose buffer stands just west of the first parse bank
  (x 116.2 um) and whose registers lie partly in the channel between the
  bank pairs (x 153 to 158 um), 40 um away across the first bank pair: the
  ``g_stream[0]`` slot 5 and 7 branches (72 to 82 ps) and the
  ``forward_next`` gate's branches (``next_sums``, 64 to 99 ps). The buffers
  were drawn to their loads but cannot stand on the banks. The hold miss is
  a scan hop between two registers of the slot 5 branch. Next step: split a
  leaf whose loads lie on both sides of a macro into one buffer a side, in
  ``flow/cts.tcl``, and a second ECO round, which met hold in a trial
  (above). The hold miss at FF, from sign-off's ``timing/func/FF`` report
  (excerpt, instance names shortened): the capture register's clock pin
  sees 80 ps of slew and 26.5 ps of leaf wire, and comes 65 ps after the
  launch register's on the same slot branch::

     Startpoint: u_out_reader.g_stream[0].g_slot[5].data[80]$_DFF_P_
     Endpoint: u_out_reader.g_stream[0].g_slot[5].data[92]$_DFF_P_
                         0.0153    0.0010    0.2407 ^ ...g_slot[5].data[80]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         0.0358    0.0052    0.2963 v ...g_slot[5].data[92]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                         0.0802    0.0265    0.3052 ^ ...g_slot[5].data[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3132   clock uncertainty
                                  -0.0275    0.2857   clock reconvergence pessimism
                                   0.0107    0.2964   library hold time
                                            -0.0001   slack (VIOLATED)
- **Pin slew (4 pins at SS, worst 340.7 ps).** Two scan inputs of stream
  0's slot registers (``g_slot[7].data[120]``, ``g_slot[6].data[126]``), the
  output of ``g_slot[7].data[95]`` and one logic input (``_075963_/A``), 3 to
  21 ps over; the ECO's repair works on estimated wires. Next step: a second
  ECO round on the extracted result.
- **Flop spread on** ``core_clk`` **(71.9 ps against 50 ps).** The tree
  estimate read 57.2 ps; the slot registers of stream 1 now stand in one
  strip, but each slot's 128 registers span its whole height (2 to 99 um),
  so each slot gate's branch is deep.
- **Spread IR estimate.** 4.27% / 4.32% (below), over 3%: a weakness,
  stated in the README and the integration notes.
