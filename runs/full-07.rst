Full run 07: full run 06's flow in one clean run
=================================================

``make signoff RECORD=1`` with 8 threads, in a fresh clone of commit 5261862
with an empty build folder, in one step on a newly installed machine (the
machine of full run 06 was replaced before this run). Full run 06 had
reached its result in three steps on one build folder (runs/full-06.rst);
5261862 is the commit of its third step, and its flow files are those of
f3e69ab. This run builds everything from synthesis to sign-off at that
commit in one make call. Commit fd15b6e, which follows it, changed only
records and docs.

The run began at 01:30 and shared the machine with a continuous
integration run (4 threads), with full run 08 (6 threads, 01:54 to 02:45)
and, from 02:45, with full run 09 (8 threads), so its
stage times are longer than full run 06's: placement written at 01:49, the
clock trees at 02:21, global routing at 02:29, detailed routing at 03:30
(59.7 minutes, 14.7 GB at the peak), the ECO at 04:17, the final database
at 04:23 and sign-off's verdict at 04:55.

Verdict
-------

::

   SIGNOFF PASS ncm_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Same result as full run 06
--------------------------

Every figure read here equals full run 06's: the stage logs give the same
slack at placement (-137.75 ps), at global routing (-107.02 ps before repair,
+18.23 ps after, hold -24.90 ps) and before the ECO (setup +6.7 ps, hold
-12.0 ps, 29 slew misses), the same ECO (2,389 cells new, resized, moved or
beside one, wires of 5,187 nets removed) and the same extracted figures
after it (``setup 5.2 hold 11.0 free_setup 5.2 free_hold 11.0 slew 0
capacitance 0``). Sign-off's recorded figures (``runs/signoff.csv``) are
those of full run 06 line for line: setup slack 0.005193 ns, hold slack
0.00723 ns, power 84.0941 mW, cell area 12,505.3 um2, wire length
762,420 um, 77,395 cells at synthesis. The layout picture written by the
run (``build/flow/final.png``) has the same MD5 sum as
runs/images/full-06.png, so no picture of its own is committed.

The project's own scripts::

   own: utilization PASS starting 56.32%, final 62.89%
   own: slvt_share PASS SLVT 6.2% of 90381 cells (limit 28%)
   own: strap_share PASS M6 8.85%, M7 24.63% (limit 25% each)
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 32987058 on the stack
   own: clock_tree FAIL core_clk flop spread 59.5 ps is over the 50 ps target
        (core_clk insertion 325.8-471.6 ps skew 145.9 ps, flops 59.5 ps, port
        registers 83.5 ps; mac_clk insertion 230.7-304.6 ps skew 73.9 ps, flops
        19.9 ps, port registers 55.8 ps (SS, extracted))

Every spoiled input failed its own check as intended
(``own-checks-bad: every check failed on each of its bad inputs, as
intended``), and the simulations read::

   SCAN PASS: 16 chains, 15291 of 15291 scan flops shifted, 105 clock gates enabled by scan_en
   SCAN_BROKEN PASS: every broken copy was caught on its broken chain
   RESET_X PASS
   reset_x_broken: PASS, the broken copy was caught

``make signoff`` ended with ``make signoff: a part failed (see above)``
(exit status 2): the own clock check, on the ``core_clk`` flop spread.
``make handoff`` was not run on this database.

What this run shows
-------------------

- Full run 06's flow reaches ``SIGNOFF PASS`` from a clean checkout in one
  make call; the three steps of full run 06 did not change its result.
- The flow repeats exactly on a different machine at a fixed thread count.
- The own clock check still fails on the ``core_clk`` flop spread (59.5 ps
  against 50 ps), so ``make signoff`` ends with ``a part failed``. Full run
  09 tries the ECO-stage remedy.
