Full run 06: clock buffers for registers across a macro, scan order by macro side, ECO slew at its cause
========================================================================================================

``make signoff RECORD=1`` with 8 threads, in a fresh clone with an empty build
folder, in three steps on the same clone and build folder:

1. at commit 155f0e1 (the tree and scan-order changes of
   runs/clock-split-trials.rst, C5, and the first ECO slew step): synthesis,
   floorplan, grid, placement, the clock trees, global and detailed routing
   and the ECO's first round. The run was stopped in the ECO's second round
   (below, "The first ECO");
2. at commit f3e69ab, whose only change is the ECO's slew step: ``make signoff
   RECORD=1`` again. The content stamps reran the ECO stage alone, from the
   routed database of step 1, then the final database, sign-off and the
   project's own scripts. Every input of the stages before the ECO is the same
   at f3e69ab, so a clean checkout there builds them the same. Sign-off read
   ``SIGNOFF FAIL`` on ``slack``, ``clocks`` and ``electrical``, each only
   because nothing failed under its pending row any more;
3. at commit 5261862, which empties ``signoff/pending``: ``make signoff
   RECORD=1`` again. No stage was rebuilt; sign-off and the own scripts ran
   again on the same final database.

Step 1 began at 21:07. Step 3 printed its verdict and was still running the
project's own scripts and simulations when the machine was replaced; the end
of its log was not read and is lost. The layout picture is
runs/images/full-06.png.

Verdict
-------

Step 3::

   SIGNOFF PASS ncm_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures
(``--record``); they are in ``runs/signoff.csv``. Step 2, with the old
pending rows, read ``SIGNOFF FAIL ncm_engine (not signed off): 25 passed;
failed: slack, clocks, electrical``, each check with a single failed item::

   FAIL  electrical   13 of 14 items passed, 727 s
           fail pending/*: nothing fails under the pending row ncm_engine:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 730 s
           fail pending/*: nothing fails under the pending row ncm_engine:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 1193 s
           fail pending/*: nothing fails under the pending row ncm_engine:clocks: remove the row

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - as full run 05 (the regions held all 6,168 and 4,685 cells; WNS
       -137.8 ps on the estimate); the scan chains have 35 hops across a
       macro at stitching, and the placed database 24 (full run 05: 52)
   * - Clock tree
     - 7 buffers copied for 18 registers across a macro; the forwarding
       stream's slot-6 gate hung higher (+52.8 to +8.9 ps); 7 late
       free-running leaves moved up; ``core_clk`` 434.2 to 467.9 ps over
       14,081 flops (33.7 ps; full run 05: 57.2 ps), ``mac_clk`` 318.6 to
       341.9 ps (23.3 ps; 31.7 ps) on the estimate; memory clock pins 45.0
       to 71.6 ps early on ``core_clk``
   * - Repair after the tree
     - setup -2.3 ps, hold +11.6 ps on the estimate; 1,855 hold cells (full
       run 05: 1,296)
   * - Global route
     - no overflow; setup -107.0 ps before repair and +18.2 ps after (full
       run 05: -98.8 and +9.4 ps), hold -24.9 ps; 930,762 um
   * - Detailed route
     - 0 violations, 1,003,499 vias; 38.7 minutes, 14.5 GB at the peak
   * - Extracted, before the ECO
     - setup +6.7 ps, hold -12.0 ps, 29 pins over the slew limit on 10 nets
       (full run 05: -12.9 ps, -5.7 ps, 19)
   * - ECO (step 2)
     - of the 10 nets, 7 had loads across a macro from their driver, which got
       a buffer of their own, and 3 a buffer beside the driver; repair_design
       45 buffers on 51 nets; setup +6.7 ps after the swaps; 756 hold cells
       for 736 endpoints; 2,389 cells new, resized, moved or beside one,
       wires of 5,187 nets removed; detailed route 0 markers, 25.2 minutes,
       18.1 GB at the peak
   * - Extracted, after the ECO
     - setup +5.2 ps, hold +11.0 ps, no slew or capacitance miss: the stage
       made no second round (``eco: every figure met after round 1``)

The first ECO
-------------

At commit 155f0e1 the ECO's slew step put a ``BUFx4`` beside the driver of
each of the 10 nets. After the first round: setup +6.3 ps, hold +11.2 ps, 8
pins over the slew limit, all on one net, a ``BUFx5``'s net (``net11078``)
with 24 loads on both sides of the first parse-bank pair, whose far loads
read 353 to 356 ps at SS (348 ps before the ECO). The buffer beside a driver
that is itself a buffer did not help. The second round had started to add
one more when the run was stopped, and the slew step was changed to give the
loads across a macro a buffer of their own (f3e69ab); the ECO then ran again
from the routed database. The first attempt's logs are not kept in the
repository; these figures are from its ``eco_round1.txt`` and slew reports.

Results against full runs 05 and 02
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - full-06
     - full-05 (release 1.1)
     - full-02
   * - Setup at SS
     - **+5.2 ps, met** (TT +135.0, FF +175.5)
     - +9.4 ps
     - -99.9 ps
   * - Hold at FF / TT / SS, both modes
     - **+7.2 / +17.8 / +23.4 ps, met**
     - -0.098 ps on 1 endpoint / +12.3 / +23.2 ps
     - -116.2 ps at FF on 885 endpoints
   * - Clock slew at TT (60 ps)
     - **38.8 ps, 0 of 15,291 pins over**
     - 99.0 ps, 16 pins
     - 293 ps
   * - Port-register skew at SS (45.5 ps)
     - 18.6 ps (``mac_clk`` 8.8 ps)
     - 35.9 ps (9.2 ps)
     - 75.2 ps
   * - Pins over the slew limit at SS / TT / FF
     - **0 / 0 / 0**, worst 297.9 ps
     - 4 / 0 / 0, worst 340.7 ps
     - 181
   * - Static IR drop, VDD / VSS
     - 2.60% / 2.63% at 84.1 mW
     - 2.59% / 2.66% at 84.1 mW
     - 8.83% / 8.72%
   * - DRC (92 of 459 windows), LVS, routing, RTL, equivalence, gate-level
       simulation, mutants, coverage, crossings
     - pass
     - pass
     - pass
   * - Cell area, placed cells
     - 12,505.3 um2, 90,381
     - 12,509.7 um2, 90,395
     -

IR screen of the final database (``make ir-screen`` with the sign-off IR
scripts and power of step 2, 3 threads)::

   screen: measured 84.09 mW, 0.00 mW of it on instances that the candidate lacks, spread over 15291 flops
   screen:   combinational     4.29 mW matched by name
   screen:   registers         7.50 mW matched by name
   screen:   clock             5.88 mW matched by name
   screen:   macros           66.38 mW matched by name
   screen:   hold              0.04 mW matched by name
   ir: VDD 120.1 mA, worst drop 18.94 mV, 2.71% of 0.7 V at (153.5, 65.1) um, mean 8.51 mV over 499002 nodes
   ir: VDD 120.1 mA, worst drop 29.64 mV, 4.23% of 0.7 V at (166.3, 86.1) um, mean 13.54 mV over 511961 nodes
   ir: VSS 120.1 mA, worst rise 19.36 mV, 2.77% of 0.7 V at (166.3, 86.4) um, mean 8.54 mV over 498030 nodes
   ir: VSS 120.1 mA, worst rise 29.96 mV, 4.28% of 0.7 V at (166.3, 86.4) um, mean 14.00 mV over 511566 nodes

The first ``ir`` line of each net ties each macro to one node as sign-off
does (ngspice), the second spreads each macro's current over its M4 supply
stripes. The spread figures, 4.23% on VDD and 4.28% on VSS (full run 05:
4.27% / 4.32%), are over 3% and stated as a weakness.

Power by group in sign-off: clock 7.45 mW, registers 7.50 mW, combinational
2.76 mW, macros 66.38 mW, leakage 1.71 mW within these (full run 05: 7.45,
7.50, 2.77, 66.38 and 1.71 mW). The worst IR drop lies in the channel
between the parse-bank pairs: VDD at (153.4, 65.1) um, VSS at
``clkbuf_1_1_0_core_clk`` (166.3, 86.4) um.

The worst setup path at SS, from sign-off's ``timing/func/SS`` report
(excerpt, clock tree lines left out): stream 0's slot select into the OUT
reader's beat register::

   Startpoint: u_out_reader.g_stream[0].read_slot[1]$_SDFF_PP0_
   Endpoint: u_out_reader.out_data[54]$_DFF_P_
                       0.0194    0.0003    0.4284 ^ u_out_reader.g_stream[0].read_slot[1]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
                                           1.2394   data arrival time
                       0.0189    0.0005    1.2833 ^ u_out_reader.out_data[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.2563   clock uncertainty
                                 0.0076    1.2639   clock reconvergence pessimism
                                -0.0193    1.2446   library setup time
                                           0.0052   slack (MET)

The worst hold path at FF is the input port ``usb_in_tready`` into
``u_in_drain.out_valid`` (+7.2 ps), a port path whose budget comes from the
constraints; the worst register-to-register hold paths follow at +8.3 ps.

The project's own scripts
-------------------------

From step 2 (the end of step 3's log, with its own scripts, was lost with the
machine, so step 3's own results are not recorded)::

   own: utilization PASS starting 56.32%, final 62.89%
   own: slvt_share PASS SLVT 6.2% of 90381 cells (limit 28%)
   own: strap_share PASS M6 8.85%, M7 24.63% (limit 25% each)
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 32987058 on the stack
   own: clock_tree FAIL core_clk flop spread 59.5 ps is over the 50 ps target
        (core_clk insertion 325.8-471.6 ps skew 145.9 ps, flops 59.5 ps, port
        registers 83.5 ps; mac_clk insertion 230.7-304.6 ps skew 73.9 ps, flops
        19.9 ps, port registers 55.8 ps (SS, extracted))

The ``core_clk`` flop spread fell from 71.9 to 59.5 ps and still misses
50 ps; ``mac_clk`` reads 19.9 ps. The tree estimate read 33.7 ps: the late
end agrees (471.6 ps extracted, 467.9 ps on the estimate), but the early
end came 22 ps earlier after routing (412.2 against 434.2 ps), on
free-running leaves in the north and east whose routed trunk is faster
than the estimate of the clock wires. Every spoiled input failed its own
check as intended (11 cases), and the simulations read::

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
   macro_hold: 1332 macro inputs timed at FF, worst hold slack 12.4 ps, 0 below 0, 202 hold cells on the paths into 202 of them

Hand-off views (release 1.2)
----------------------------

``make handoff`` (3 threads) on this run's final database, in the same
clone, beside step 3, wrote::

   Hand-off views of build/flow/final.odb:
      158780172  ncm_engine.gds
          91878  ncm_engine.lef
         410132  ncm_engine.SS.lib
         409615  ncm_engine.TT.lib
         409105  ncm_engine.FF.lib
       11908674  ncm_engine.v
         714412  ncm_engine.chains.txt
      172123044  ncm_engine.SS.spef
      172123044  ncm_engine.TT.spef
      172123044  ncm_engine.FF.spef
           6594  ncm_engine.func.sdc
           6583  ncm_engine.shift.sdc
          11331  make_platform.py
   Checks:
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 32987058 on the stack
   own: scan_chains PASS 15291 scan flops on 16 chains, each on its planned clock
   own: lef_readback PASS 488 pins of build/handoff/ncm_engine.lef where the layout and the integration notes put them, M1 to M7 obstructed
   own: sdc_readback PASS func: 989 constraints, the same as the project's apart from drivers and loads
   own: sdc_readback PASS shift: 989 constraints, the same as the project's apart from drivers and loads
   own: port_budgets PASS every USB and MAC port leaves its budget outside at SS, TT, FF

``handoff-checks-bad: every hand-off check failed on each of its bad inputs,
as intended``, and ``make handoff`` ended with no make error (its exit status was not captured). Each timing model was written
in a session of its own, from constraints without a driving cell. The port
figures (mean clock arrival, room outside and hold margin per corner) are in
doc/integration.rst, Port timing; the least hold margin in the flat timer is
4.6 ps at FF on the USB inputs (release 1.1: 7.2 ps).

Open items and weaknesses
-------------------------

- **Flop spread on** ``core_clk`` **(59.5 ps against 50 ps, own check).** The
  tree is balanced on the placement estimate, where it reads 33.7 ps; the
  routed clock wires make the early end 22 ps earlier. Next step: balance the
  leaves again on the global routes or after extraction, where the estimate
  misses.
- **The MAC reset synchronizer's inverter.** The synchronizer's two stages
  are moved beside its output register after global placement, but the
  inverter between them (``_134513_``, the first stage's QN to the second
  stage's D) stayed 76 um away, where the stages had been: the net reads 335 ps
  of slew before the ECO, which then buffers it. Sign-off's ``crossings``
  passes. Next step: move the cells between the stages with them.
- **Spread IR estimate.** 4.23% / 4.28%, over 3%: a weakness, stated in the
  README and the integration notes.
- The tree's repair took 1,855 hold cells against 1,296 in full run 05, for
  about the same count of endpoints; the cause was not read.
