Full run 04 with the hold ECO (release 1.0)
===========================================

``make signoff ECO_CELLS=hold RECORD=1`` with 8 threads, in the same clone
and build folder as full run 04 (runs/full-04.rst), with the checkout moved
to commit 5932c56 after that run. Of the stages only the ECO ran again,
since its stamp holds ``flow/eco.tcl`` and the ``ECO_CELLS`` setting; the
placement, trees and routes are full run 04's. Then the final database,
sign-off and the project's own scripts ran as in every ``make signoff``.
This database is the one handed off as release 1.0. The layout picture is
runs/images/full-04-eco.png.

Verdict
-------

::

   SIGNOFF OPEN ncm_engine (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

``record`` is not applicable because the run wrote its figures
(``--record``); they are in ``runs/signoff.csv``. No check failed.

The ECO
-------

``flow/eco.tcl`` with ``ECO_CELLS=hold`` on full run 04's routed database,
timed on its own extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extracted before
     - setup -169.5 ps, hold -61.5 ps, 88 slew misses
   * - ``repair_design`` on wire-load estimates
     - 55 slew misses found, 34 buffers in 55 nets
   * - Threshold-voltage swaps
     - 362 cells; setup -145.3 ps
   * - Hold repair with the kit's hold cells
     - 826 endpoints, 848 hold buffers
   * - Legalization and rerouting
     - 2,511 cells new, resized, moved or beside one; wires of 5,309 nets
       removed, and of 127 nets that met a pin on a gcell edge; detailed
       route 0 markers after 9 passes, 28.3 minutes, 17.9 GB at the peak
   * - Extracted after
     - setup -143.4 ps, hold +10.2 ps, 91 slew misses

Results against full run 04
---------------------------

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - full-04-eco
     - full-04
   * - Setup at SS
     - -143.4 ps, 131 endpoints (7.76 ns in all)
     - -145.3 ps, 128 endpoints (8.14 ns)
   * - Hold at FF / TT / SS, both modes
     - +10.2 / +17.7 / +30.6 ps, met
     - -61.5 / -56.5 / -45.3 ps
   * - Clock slew at TT
     - 157.7 ps, 36 of 15,291 pins over 60
     - 156.3 ps, 36 pins
   * - Port-register skew at SS
     - 34.1 ps (``core_clk``), 12.2 ps (``mac_clk``); none over
     - 34.1 ps, 11.8 ps
   * - Pins over the slew limit at SS / TT / FF
     - 91 / 36 / 21, worst 457 ps
     - 88 / 28 / 26, worst 458 ps
   * - Static IR drop, VDD / VSS
     - 2.77% / 2.53% at 84.7 mW, at ``delaybuf_6_core_clk`` (203.4, 77.0) um
     - 2.94% / 2.69% at 84.7 mW
   * - DRC (92 of 459 windows), LVS, routing, RTL, equivalence, gate-level
       simulation, mutants
     - pass
     - pass

Setup at TT and FF is met (+55.6 and +167.4 ps), and the shift mode meets
setup at every corner. The worst slew misses are on nets that cross the
parse-bank row over the macros: ``net12168`` is driven by a BUFx2 in the
channel between the bank pairs into 8 loads over 184 um of routed wire. The
ECO's ``repair_design`` works on wire-load estimates for the nets it
changes and did not see them.

Hold at the SRAM inputs (review case G), from ``flow/report_macro_hold.tcl``
on the final database with the ECO's extracted parasitics at FF, functional
mode::

   macro_hold: 204 of 1536 macro inputs have no hold path
   macro_hold: 1332 macro inputs timed at FF, worst hold slack 10.5 ps, 0 below 0, 216 hold cells on the paths into 210 of them

The project's own scripts (as in commit 5932c56)::

   own: utilization PASS starting 56.32%, final 63.40%
   own: slvt_share PASS SLVT 9.9% of 92135 cells (limit 28%)
   own: strap_share PASS M6 8.85%, M7 24.63% (limit 25% each)
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33090670 on the stack
   own: clock_tree PASS core_clk insertion 342.5-551.9 ps skew 209.4 ps, flops 106.1 ps, port registers 104.6 ps; mac_clk insertion 243.9-378.8 ps skew 134.9 ps, flops 70.0 ps, port registers 109.0 ps (SS, extracted)

The clock check of commit 5932c56 had no bar on the 50 ps flop spread; the
check of commit 1d73aee fails on it (106.1 ps on ``core_clk``, 70.0 ps on
``mac_clk``), as it does on full run 04's database. Every spoiled input
failed its own check as intended, and the simulations read::

   SCAN PASS: 16 chains, 15291 of 15291 scan flops shifted, 105 clock gates enabled by scan_en
   SCAN_BROKEN PASS: every broken copy was caught on its broken chain
   RESET_X PASS
   reset_x_broken: PASS, the broken copy was caught

``make signoff`` exited 0: the verdict is open, not failed, and every part
passed with the scripts of commit 5932c56. With the clock check of commit
1d73aee it would fail on the flop spread.

Hand-off views
--------------

``make handoff`` on this run's final database (a copy of ``final.odb``,
``final.gds`` and ``final.v`` with the run's platform, in a clone of commit
1d73aee; 4 threads) wrote::

   Hand-off views of build/flow/final.odb:
      161899692  ncm_engine.gds
          91878  ncm_engine.lef
         410034  ncm_engine.SS.lib
         409557  ncm_engine.TT.lib
         409093  ncm_engine.FF.lib
       12138219  ncm_engine.v
         714412  ncm_engine.chains.txt
      178877738  ncm_engine.SS.spef
      178877738  ncm_engine.TT.spef
      178877738  ncm_engine.FF.spef
           6382  ncm_engine.func.sdc
           6557  ncm_engine.shift.sdc
          11331  make_platform.py
   Checks:
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33090670 on the stack
   own: scan_chains PASS 15291 scan flops on 16 chains, each on its planned clock
   own: lef_readback PASS 488 pins of build/handoff/ncm_engine.lef where the layout and the integration notes put them, M1 to M7 obstructed
   own: sdc_readback PASS func: 989 constraints, the same as the project's apart from drivers and loads
   own: sdc_readback PASS shift: 989 constraints, the same as the project's apart from drivers and loads
   own: port_budgets PASS every USB and MAC port leaves its budget outside at SS, TT, FF

and every hand-off check failed on its spoiled inputs as intended. The port
figures are in doc/integration.rst, Port timing.

What was not run or not checked
-------------------------------

- The spread IR estimate was solved on full run 04's final database (4.66% /
  4.52%), not again after the ECO's 882 added cells.
- The DRC deck ran on 92 of 459 windows, as in every run.
- No ``make signoff`` was run at the release commit itself; the release's
  figures are this run's.
