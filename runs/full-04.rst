Full run 04: drawn and sized clock leaves, the grid's stray cuts removed
========================================================================

``make signoff RECORD=1`` with 8 threads, in a clone of the repository whose
build folder was empty at the start. The stages were started in four make
calls, each from the same checkout:

1. ``make place`` on commit 94ae93d (synthesis, floorplan, grid, placement);
2. the checkout was moved to commit 45edbc7 (the bucketed via cleanup of
   ``flow/pdn.tcl`` and the clock tree changes of
   runs/clock-tree-trials.rst), and ``make build/flow/ncm_engine.cts_tree.odb``
   ran the grid and placement again, since their scripts' content had
   changed, then the tree;
3. ``make build/flow/ncm_engine.cts.odb``, the repair after the tree;
4. ``make signoff RECORD=1``: global and detailed routing, the ECO
   (threshold-voltage swaps), the final database, sign-off and the project's
   own scripts.

Synthesis and the floorplan were not run again in step 2; their scripts are
the same in both commits. The result is therefore that of commit 45edbc7's
scripts. The layout picture is runs/images/full-04.png.

Verdict
-------

::

   SIGNOFF FAIL ncm_engine (not signed off): 23 passed; failed: ir, drc,
   record; open: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

``ir``, ``drc`` and ``record`` failed only on their pending rows, which
nothing failed under any more: each of their other items passed. Commit
5932c56 removed those rows and committed this run's ``runs/signoff.csv``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis, floorplan
     - 77,407 instances; 56.32% at the floorplan
   * - Placement
     - WNS -222.8 ps on the calibrated estimate (as full run 03)
   * - Clock tree
     - 174 buffers drawn to their loads (8,667 um), 1,791 of 1,811 leaf
       buffers sized down, 45 gate size steps, no dummy loads; ``core_clk``
       457.5 to 504.0 ps over 14,081 flops (46.5 ps), ``mac_clk`` 311.1 to
       347.5 ps (36.4 ps); memory clock pins 36.5 to 69.8 ps early on
       ``core_clk``, 10.3 and 38.9 ps on ``mac_clk``
   * - Repair after the tree
     - setup +15.2 ps, hold +11.7 ps on the estimate; 24 hold cells (full
       run 03: 460)
   * - Global route
     - no overflow after 10 extra iterations (full run 03: 24); setup
       -288.4 ps and hold -66.6 ps before repair, -144.4 ps and -66.6 ps
       after, on the global-route estimate
   * - Detailed route
     - 0 violations after 8 passes, 1,035,630 vias; 39.7 minutes, 14.7 GB
       at the peak
   * - Extracted, before and after the ECO
     - setup -169.5 ps, hold -61.5 ps, 88 slew misses; 362 threshold-voltage
       swaps took setup to -145.3 ps

Results against full run 03
---------------------------

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - full-04
     - full-03
   * - Setup at SS
     - -145.3 ps, 128 endpoints (8.14 ns in all)
     - -205.6 ps, 128 endpoints
   * - Hold at FF / TT / SS
     - -61.5 (60) / -56.5 (25) / -45.3 ps (3)
     - -115.1 (106) / -109.7 (67) / -101.8 ps (47)
   * - Pulse width
     - met
     - -78.8 ps on 13 pins
   * - Clock slew at TT
     - 156.3 ps, 36 of 15,291 pins over 60
     - 499 ps, 353 pins
   * - Port-register skew at SS / TT / FF
     - 34.1 / 34.7 / 34.7 ps (``core_clk``, limit 45.5), 11.8 ps
       (``mac_clk``); none over
     - 58.5 ps, 2 of 479 over
   * - Pins over the slew limit at SS / TT / FF
     - 88 / 28 / 26, worst 458 ps at SS
     - 175, worst 502 ps
   * - Static IR drop, VDD / VSS
     - 2.94% / 2.69% at 84.7 mW, at ``delaybuf_6_core_clk`` (203.4, 77.0) um
     - 3.46% / 3.27% at 90.4 mW
   * - DRC (92 of 459 windows)
     - 0 markers in the judged rules
     - 2 M6.W.5, 28 V6.S.1-2-3
   * - LVS, routing, RTL, equivalence, gate-level simulation, mutants
     - pass
     - pass

The project's own scripts: utilization 56.32% at the floorplan and 63.18%
final; SLVT 10.0% of 91,253 cells; straps M6 8.85% and M7 24.63%; no shape
above M7 in the GDS; every spoiled input failed its check as intended; the
scan shift simulation passed on all 16 chains (15,291 flops, 14 chains of
1,005 or 1,006 on ``core_clk`` and 2 of 605 on ``mac_clk``) and caught its
three broken copies; the four-state reset simulation passed and caught its
broken copy.

The lines of the project's own scripts::

   own: utilization PASS starting 56.32%, final 63.18%
   own: slvt_share PASS SLVT 10.0% of 91253 cells (limit 28%)
   own: strap_share PASS M6 8.85%, M7 24.63% (limit 25% each)
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33106446 on the stack
   SCAN PASS: 16 chains, 15291 of 15291 scan flops shifted, 105 clock gates enabled by scan_en
   SCAN_BROKEN PASS: every broken copy was caught on its broken chain
   RESET_X PASS
   reset_x_broken: PASS, the broken copy was caught

The own clock check reads, extracted at SS::

   own: clock_tree PASS core_clk insertion 342.4-551.6 ps skew 209.2 ps,
   flops 106.2 ps, port registers 104.9 ps; mac_clk insertion 243.4-379.1 ps
   skew 135.7 ps, flops 70.7 ps, port registers 109.3 ps (SS, extracted)

The check, as it was in this run, reported the spread and failed only where
it could not measure it; the 50 ps target on each clock is missed. The check
now fails on a spread over 50 ps; run on this run's final database it
reads::

   own: clock_tree FAIL core_clk flop spread 106.2 ps is over the 50 ps
   target; mac_clk flop spread 70.7 ps is over the 50 ps target (...)

Power by group
--------------

From ``make ir-screen`` on the final database with this run's sign-off IR
scripts (``SCREEN_SIGNOFF`` = this run's sign-off folder), which reads
sign-off's power of each instance and sorts it into groups (mW). The screen
reproduced sign-off's 2.94% / 2.69%. Full run 03's row is from the same
screen of its final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Macros
     - Registers
     - Clock (buffers and gates)
     - Combinational (with the leaf delay cells)
     - Hold cells
     - Total
   * - full-04
     - 66.36
     - 7.50
     - 5.68
     - 5.13
     - 0.04
     - 84.71
   * - full-03
     - 66.37
     - 7.51
     - 9.88
     - 6.64
     - 0.05
     - 90.44

The clock group fell by 4.2 mW and the combinational group, which holds the
leaf delay cells (1,822 against 4,090), by 1.5 mW, and with them the drop in
the east strip: the worst point moved from the
MAC-side clock cells at (244, 82) um to a delay cell of the ``core_clk`` root
at (203, 77) um.

IR drop with the macros' current spread (review case H)
-------------------------------------------------------

``make ir-screen`` on the final database (the same run as the power table
above) solved the grid with ngspice twice, with each macro tied to one node
as sign-off does and with each macro's current spread over its M4 supply
stripes::

   screen: VDD sign-off script, worst drop 20.56 mV, 2.94% of 0.7 V at FILLER_276_3729 (203.5800, 76.9500)
   screen: VSS sign-off script, worst rise 18.86 mV, 2.69% of 0.7 V at FILLER_278_3729 (203.5530, 77.2200)
   ir: VDD 121.0 mA, worst drop 21.51 mV, 3.07% of 0.7 V at (203.4, 77.0) um
   ir: VDD 121.0 mA, worst drop 32.61 mV, 4.66% of 0.7 V at (134.2, 67.9) um   (spread)
   ir: VSS 121.0 mA, worst rise 19.87 mV, 2.84% of 0.7 V at (203.4, 77.2) um
   ir: VSS 121.0 mA, worst rise 31.64 mV, 4.52% of 0.7 V at (93.6, 75.6) um    (spread)

Sign-off's figure (2.94% / 2.69%) decides and meets 3%. With the banks'
current spread over their height, the worst points move to the inner ends of
the first parse bank (134, 68) um and of the assembly banks (94, 76) um,
about 80 um from the edge, and read 4.66% / 4.52%. This is a weakness of the
layout for the chip top, stated in the README and the integration notes.

Worst paths
-----------

Setup at SS (``timing/func/SS/setup.rpt``): the first 128 endpoints are
``u_out_reader.out_data``, all from ``g_stream[1].read_slot[0]``, worst
-145.3 ps into ``out_data[143]``. The select is decoded east of the parse
banks and drives the data muxes west of them, and the muxed data crosses the
bank row again into ``out_data``: about 90 um of each crossing lies over the
macros, where no buffer can stand.

Hold at FF (``timing/func/FF/hold.rpt``)::

   g_stream[1].g_slot[4].data[22] -> g_stream[1].g_slot[4].data[41]/SI   -61.5 ps
   u_out_walker.ptr_addr[5]       -> u_out_ptr.u_ram                     -26.0 ps
   scan_in[1]                     -> u_in_drain.stage1[4]                -22.0 ps

The first is a scan hop between the two halves of the ``g_stream[1]``
slot-4 registers. The branch buffer that feeds the east half's leaves is fed
by a net that was routed 215 um (132 um of it on M5, 57 um on M4) around the
second parse-bank pair, for 45 um of distance: 100.8 ps of wire at FF, which
makes that half late. The same branch's leaves read 156 ps of clock slew at
TT. Drawing the buffers to their loads moved the long wire from the leaves
to the branch above, as intended, but the branch still has to cross the bank
pair, and over the macros the clock's layers were crowded.

Hold at the SRAM inputs (review case G), from ``flow/report_macro_hold.tcl``
on the final database with this run's extracted parasitics at FF, functional
mode: 1,332 of 1,536 inputs timed, worst -26.0 ps (into ``u_out_ptr``), 36
below 0, 82 hold cells on the paths into 82 of them (full run 03: -1.6 ps,
13 below 0, 204 cells). The pointer table's clock hangs on the tree 74 um
from its pin.

Hand-off views
--------------

Release 1.0 was handed off from this run's routed database after the hold
ECO (runs/full-04-eco.rst). Before that, ``make handoff`` on this run's final
database (a copy of ``final.odb``,
``final.gds`` and ``final.v`` with the run's platform, in a clone of commit
5932c56; 4 threads) wrote::

   Hand-off views of build/flow/final.odb:
      161773518  ncm_engine.gds
          91878  ncm_engine.lef
         410043  ncm_engine.SS.lib
         409561  ncm_engine.TT.lib
         409096  ncm_engine.FF.lib
       12066788  ncm_engine.v
         714412  ncm_engine.chains.txt
      178578851  ncm_engine.SS.spef
      178578851  ncm_engine.TT.spef
      178578851  ncm_engine.FF.spef
           6382  ncm_engine.func.sdc
           6683  ncm_engine.shift.sdc
          11331  make_platform.py
   Checks:
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33106446 on the stack
   own: scan_chains PASS 15291 scan flops on 16 chains, each on its planned clock
   own: lef_readback PASS 488 pins of build/handoff/ncm_engine.lef where the layout and the integration notes put them, M1 to M7 obstructed
   own: sdc_readback PASS func: 989 constraints, the same as the project's apart from drivers and loads
   own: sdc_readback PASS shift: 989 constraints, the same as the project's apart from drivers and loads
   own: port_budgets PASS every USB and MAC port leaves its budget outside at SS, TT, FF

and every check failed on its spoiled inputs as intended
(``handoff-checks-bad``). The port figures are in doc/integration.rst, Port
timing. The least hold margin at the ports in the flat timer is 7.8 ps at FF,
on the USB inputs.

What was not run or not checked
-------------------------------

- The DRC deck ran on 92 of 459 windows, as in every run.
