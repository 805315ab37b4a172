Release 1.0 from a clean checkout
=================================

``make signoff RECORD=1`` with 8 threads in a fresh clone of the release
commit (tag ``v1.0``, commit 79ed744), with an empty build folder, then
``make handoff`` with 4 threads on its final database in the same clone.
The run began at 14:31 and its last simulation ended at 17:20 (2 h 50 min,
beside other runs on the same machine).

It reproduces release 1.0: full run 04 (runs/full-04.rst) and its hold ECO
(runs/full-04-eco.rst) had been made in two steps, at commits 45edbc7 and
5932c56, and this run makes the same database in one ``make signoff`` at the
release commit.

Verdict
-------

::

   SIGNOFF OPEN ncm_engine (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

``record`` is not applicable because the run wrote its figures
(``--record``) into this clone's ``runs/signoff.csv``; they are the same as
the committed row of full-04-eco. No check failed.

The same database
-----------------

Compared with the files of full run 04 and its ECO:

- the placed DEF (``ncm_engine.place.def``) and the routed DEF
  (``ncm_engine.route.def``) have the same MD5 sums;
- the ECO's own timing read the same before (setup -169.5 ps, hold -61.5 ps,
  88 slew misses) and after (setup -143.4 ps, hold +10.2 ps, 91 slew misses);
- the final database that sign-off read has the same SHA-256 as the one of
  full-04-eco, and of sign-off's 94 figures in ``report.json`` only the
  simulation time differs (7.8 s against 9.1 s). The GDS file's hash
  differs; its shape count on the seven-layer stack is the same
  (33,090,670, own ``gds_layers``).

The figures of runs/full-04-eco.rst and of the README's release section
therefore stand for this run: setup -143.4 ps at SS on 131 endpoints, hold
+10.2 / +17.7 / +30.6 ps at FF / TT / SS, clock slew 157.7 ps on 36 pins at
TT, 91 pins over the slew limit at SS (worst 457 ps), port-register skew
34.1 ps, static IR drop 2.77% / 2.53% at 84.7 mW, DRC 0.

The project's own scripts
-------------------------

::

   own: utilization PASS starting 56.32%, final 63.40%
   own: slvt_share PASS SLVT 9.9% of 92135 cells (limit 28%)
   own: strap_share PASS M6 8.85%, M7 24.63% (limit 25% each)
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33090670 on the stack
   own: clock_tree FAIL core_clk flop spread 106.1 ps is over the 50 ps target;
        mac_clk flop spread 70.0 ps is over the 50 ps target (core_clk insertion
        342.5-551.9 ps skew 209.4 ps, flops 106.1 ps, port registers 104.6 ps;
        mac_clk insertion 243.9-378.8 ps skew 134.9 ps, flops 70.0 ps, port
        registers 109.0 ps (SS, extracted))

Every spoiled input failed its own check as intended (utilization,
slvt_share, strap_share on M6 and on M7, gds_layers on M8, pad and unmapped
shapes, clock_tree without a tree, with an open clock pin, with ideal clocks
and with a clock that has no latency section). The simulations read::

   SCAN PASS: 16 chains, 15291 of 15291 scan flops shifted, 105 clock gates enabled by scan_en
   SCAN_BROKEN PASS: every broken copy was caught on its broken chain
   RESET_X PASS
   reset_x_broken: PASS, the broken copy was caught

``make signoff`` ended with ``make signoff: a part failed`` (exit status 2):
the part that failed is the own clock check, on the flop spread. Release 1.0
is not signed off.

Hand-off views
--------------

``make handoff`` (4 threads) on this run's final database wrote::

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

and ``handoff-checks-bad: every hand-off check failed on each of its bad
inputs, as intended``; ``make handoff`` exited 0. The SS and FF timing
models, the LEF, the functional SDC, the chain list and the netlist have the
same MD5 sums as the views that the earlier ``make handoff`` wrote from
full-04-eco's database (runs/full-04-eco.rst), so the figures in
doc/integration.rst stand for this run too.
