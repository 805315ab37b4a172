Full run 09: reset synchronizer cells placed with their stages, delay cells at the early clock leaves after routing
=====================================================================================================================

``make signoff RECORD=1`` with 8 threads, in one step from a fresh clone of
commit d94c7af with an empty build folder. Against full run 07 (commit
5261862) the flow has two changes:

- **Placement** (4c157a3): the cells between a reset synchronizer's stages
  move with the stages to its output register. In full runs 06 and 07 the
  MAC reset synchronizer's inverter between its stages (``_134513_``) stayed
  76 um away, where the stages had been, and its net read 335 ps of slew
  before the ECO;
- **ECO** (d94c7af): on the extracted parasitics, a clock whose registers
  spread over 45 ps gets a ``BUFx2`` delay cell ahead of each leaf whose
  earliest register starts more than 45 ps before the clock's latest, one a
  round and at most two (``raise_early_leaves`` in
  ``flow/balance_gates.tcl``). The tree is balanced on the placement
  estimate; in full runs 06 and 07 the routed clock wires brought the early
  end 22 ps earlier than the estimate while the late end agreed, for
  59.5 ps of ``core_clk`` flop spread against the 50 ps target (33.7 ps on
  the estimate).

Commit 28ea676 added the README's text for these, and the merge commit
f43020a brought them onto main; the flow, constraint and RTL files of both
equal those of d94c7af. The run began at 02:45 and shared the machine with
full run 07 until 05:30 and with two continuous-integration runs: placement
written at 03:09, the clock trees at 03:40, global routing at 03:48,
detailed routing at 04:53 (64.1 minutes, 14.9 GB at the peak), the ECO's
two rounds at 05:41 and 06:25, the final database at 06:28 and
sign-off's verdict at 07:04. The layout picture is runs/images/full-09.png.

Verdict
-------

::

   SIGNOFF PASS ncm_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - every synchronizer's stages moved to its output register, and with
       them the cells between the stages: ``_072750_`` (16.7 um),
       ``_134512_`` (15.1 um), ``_134511_`` (0.9 um), and for the MAC reset
       ``_134513_`` (77.2 um) and the repair buffer ``place12085`` (75.2 um);
       WNS -137.75 ps on the estimate, as in full run 07
   * - Clock tree and its repair
     - as full run 07: ``core_clk`` 1,103 and 32 leaf delay cells, setup
       -2.26 ps and hold +11.60 ps on the estimate after repair, 1,856 hold
       cells (full run 07: 1,855)
   * - Global route
     - no overflow after extra iterations (as in full run 07); setup
       -94.7 ps before repair and +12.6 ps after (full run 07: -107.0 and
       +18.2 ps), hold -7.4 ps; 934,386 um
   * - Detailed route
     - 0 violations, 1,012,477 vias; 64.1 minutes, 14.9 GB at the peak
   * - Extracted, before the ECO
     - setup -15.5 ps, hold -9.7 ps, 7 pins over the slew limit (full run
       07: +6.7 ps, -12.0 ps, 29); ``core_clk`` registers 412.9 to
       475.5 ps (62.7 ps of spread), ``mac_clk`` 285.7 to 307.1 ps (21.3 ps)
   * - ECO round 1
     - slew: 4 nets, 2 buffers for loads across a macro and 2 beside a
       driver; 639 of 1,697 ``core_clk`` leaves started more than 45 ps
       before the latest register and took one delay cell each, predicted
       earliest register 430.5 ps (spread 45.0 ps); repair_design 46
       buffers on 52 nets; setup +3.9 ps after the swaps; 984 hold cells
       for 962 endpoints (12 ps margin); 4,872 cells new, resized, moved or
       beside one, wires of 9,831 nets removed; detailed route 0 markers,
       36.9 minutes, 18.3 GB at the peak
   * - Extracted after round 1
     - setup +7.8 ps, hold +5.7 ps, 1 pin over the slew limit;
       ``core_clk`` registers 427.2 to 475.8 ps (**48.6 ps**; the
       prediction was 430.5 ps for the earliest, 3.3 ps later than
       extracted), ``mac_clk`` 20.5 ps
   * - ECO round 2 (one pin over the slew limit)
     - 1 buffer for loads across a macro; 13 leaves took a second cell
       (predicted spread 45.0 ps); setup +13.4 ps after the swaps; 381 hold
       cells for 373 endpoints within the margin; 1,154 cells touched,
       wires of 2,512 nets removed; 0 markers, 29.9 minutes
   * - Extracted, after the ECO
     - setup +13.8 ps, hold +6.5 ps, no slew or capacitance miss

Results against full runs 07 and 02
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item (sign-off, functional mode)
     - full-09
     - full-07 (release 1.2)
     - full-02
   * - Setup at SS
     - **+13.8 ps, met** (TT +151.7, FF +192.7)
     - +5.2 ps (TT +135.0, FF +175.5)
     - -99.9 ps
   * - Hold at FF / TT / SS, both modes
     - **+10.5 / +18.5 / +25.6 ps, met**
     - +7.2 / +17.8 / +23.4 ps
     - -116.2 ps at FF on 885 endpoints
   * - Clock slew at TT (60 ps)
     - **31.6 ps**, 0 of 15,291 pins over
     - 38.8 ps
     - 293 ps
   * - Port-register skew at SS (45.5 ps)
     - 10.4 ps (``mac_clk`` 8.7 ps)
     - 18.6 ps (8.8 ps)
     - 75.2 ps
   * - Pins over the slew limit at SS / TT / FF
     - **0 / 0 / 0**, worst 312.5 ps
     - 0 / 0 / 0, worst 297.9 ps
     - 181
   * - Static IR drop, VDD / VSS
     - 2.64% / 2.68% at 84.51 mW
     - 2.60% / 2.63% at 84.09 mW
     - 8.83% / 8.72%
   * - Power by group (mW): clock, registers, combinational, macros,
       leakage within these
     - 7.85, 7.50, 2.78, 66.38, 1.72
     - 7.45, 7.50, 2.76, 66.38, 1.71
     -
   * - DRC (92 of 459 windows), LVS, routing, RTL, equivalence, gate-level
       simulation, mutants, coverage, crossings
     - pass
     - pass
     - pass
   * - Cell area, placed cells
     - 12,618.8 um2, 91,664
     - 12,505.3 um2, 90,381
     -

The ECO's delay cells and the hold cells that followed them cost 0.4 mW of
clock power and 113 um2 of cell area; the IR drop rose by 0.05 points and
stays within 3%.

The project's own scripts::

   own: utilization PASS starting 56.32%, final 63.16%
   own: slvt_share PASS SLVT 6.9% of 91664 cells (limit 28%)
   own: strap_share PASS M6 8.85%, M7 24.63% (limit 25% each)
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33025169 on the stack
   own: clock_tree PASS core_clk insertion 319.1-475.6 ps skew 156.5 ps, flops
        45.4 ps, port registers 76.5 ps; mac_clk insertion 231.2-306.0 ps skew
        74.9 ps, flops 21.1 ps, port registers 55.5 ps (SS, extracted)

The ``core_clk`` flop spread fell from 59.5 ps (full runs 06 and 07) to
**45.4 ps** on the own check's extraction of the final database, within the
50 ps target; the ECO's last extraction read 48.6 ps after its first round,
before the second round's 13 cells. ``mac_clk`` reads 21.1 ps. The
insertion range and the skew that the check also prints include the
memories' clock pins, which are clocked early on purpose.

Every spoiled input failed its own check as intended
(``own-checks-bad: every check failed on each of its bad inputs, as
intended``), and the simulations read::

   SCAN PASS: 16 chains, 15291 of 15291 scan flops shifted, 105 clock gates enabled by scan_en
   SCAN_BROKEN PASS: every broken copy was caught on its broken chain
   RESET_X PASS
   reset_x_broken: PASS, the broken copy was caught

``make signoff`` ended with exit status 0: sign-off and every script of the
project's own passed.

The worst setup path at SS, from sign-off's ``timing/func/SS`` report
(excerpt, the capture clock's path): stream 0's slot select into the OUT
reader's beat register, whose capture leaf took two of the tree's delay
cells (``clkleaf0``, ``clkleaf1``)::

     16   17.5503    0.0264    0.0259    1.2331 ^ clkbuf_0_u_out_reader.g_stream[0].out_clk/Y (BUFx12_ASAP7_75t_SL)
      1    0.4786    0.0091    0.0238    1.2569 ^ clkleaf0_clkbuf_4_8_0_u_out_reader_g_stream_0_out_clk13972/Y (BUFx2_ASAP7_75t_SL)
      1    0.4567    0.0077    0.0140    1.2709 ^ clkleaf1_clkbuf_4_8_0_u_out_reader_g_stream_0_out_clk14257/Y (BUFx2_ASAP7_75t_SL)
      5    2.6574    0.0151    0.0216    1.2925 ^ clkbuf_4_8_0_u_out_reader.g_stream[0].out_clk/Y (BUFx4_ASAP7_75t_SL)
                     0.0151    0.0003    1.2928 ^ u_out_reader.out_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              -0.0270    1.2658   clock uncertainty
                               0.0075    1.2732   clock reconvergence pessimism
                              -0.0355    1.2378   library setup time
                                         1.2378   data required time
                                        -1.2240   data arrival time
                                         0.0138   slack (MET)

The worst hold path at FF is the input port ``usb_out_tkeep[7]`` into
``u_out_land.skid_keep[7]`` (+10.5 ps), a port path whose budget comes
from the constraints.

Hold at the SRAM inputs (review case G), from ``flow/report_macro_hold.tcl``
on the ECO's database with its last extraction (``eco_after.spef``) at FF,
functional mode (full run 07: 12.4 ps, 202 hold cells)::

   macro_hold: 204 of 1536 macro inputs have no hold path
   macro_hold: 1332 macro inputs timed at FF, worst hold slack 13.5 ps, 0 below 0, 189 hold cells on the paths into 189 of them

IR screen of the final database (``make ir-screen`` with the sign-off IR
scripts and power of this run, 2 threads, ``SCREEN_DB=build/flow/final.odb``)::

   screen: measured 84.51 mW, 0.00 mW of it on instances that the candidate lacks, spread over 15291 flops
   screen:   combinational     4.70 mW matched by name
   screen:   registers         7.50 mW matched by name
   screen:   clock             5.88 mW matched by name
   screen:   macros           66.38 mW matched by name
   screen:   hold              0.06 mW matched by name
   ir: VDD 120.7 mA, worst drop 19.19 mV, 2.74% of 0.7 V at (153.5, 65.1) um, mean 8.60 mV over 497018 nodes
   ir: VDD 120.7 mA, worst drop 30.19 mV, 4.31% of 0.7 V at (166.3, 86.1) um, mean 13.66 mV over 509977 nodes
   ir: VSS 120.7 mA, worst rise 19.72 mV, 2.82% of 0.7 V at (166.3, 86.4) um, mean 8.63 mV over 495668 nodes
   ir: VSS 120.7 mA, worst rise 30.39 mV, 4.34% of 0.7 V at (166.3, 86.4) um, mean 14.11 mV over 509204 nodes

The first ``ir`` line of each net ties each macro to one node as sign-off
does (ngspice), the second spreads each macro's current over its M4 supply
stripes. The spread figures, 4.31% on VDD and 4.34% on VSS (full runs 06
and 07: 4.23% / 4.28%), are over 3% and stated as a weakness. The power
rose by 0.42 mW, 0.40 mW of it in sign-off's clock group, and the worst
spread node lies where it did in full runs 06 and 07, in the channel between
the parse-bank pairs at (166.3, 86.1) um; where the added cells stand was
not mapped against the drop.

Hand-off views (release 1.3)
----------------------------

``make handoff`` (4 threads) on this run's final database, in the same
clone after sign-off, wrote::

   Hand-off views of build/flow/final.odb:
      160279830  ncm_engine.gds
          91878  ncm_engine.lef
         410097  ncm_engine.SS.lib
         409597  ncm_engine.TT.lib
         409086  ncm_engine.FF.lib
       12121886  ncm_engine.v
         714412  ncm_engine.chains.txt
      174939204  ncm_engine.SS.spef
      174939204  ncm_engine.TT.spef
      174939204  ncm_engine.FF.spef
           6432  ncm_engine.func.sdc
           6553  ncm_engine.shift.sdc
          11331  make_platform.py
   Checks:
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33025169 on the stack
   own: scan_chains PASS 15291 scan flops on 16 chains, each on its planned clock
   own: lef_readback PASS 488 pins of build/handoff/ncm_engine.lef where the layout and the integration notes put them, M1 to M7 obstructed
   own: sdc_readback PASS func: 989 constraints, the same as the project's apart from drivers and loads
   own: sdc_readback PASS shift: 989 constraints, the same as the project's apart from drivers and loads
   own: port_budgets PASS every USB and MAC port leaves its budget outside at SS, TT, FF

``handoff-checks-bad: every hand-off check failed on each of its bad inputs,
as intended``, and ``make handoff`` ended with exit status 0. Each timing
model was written in a session of its own, from constraints without a
driving cell. The port figures are in doc/integration.rst, Port timing; the
least hold margin in the flat timer is 10.2 ps at FF on the USB inputs
(release 1.2: 4.6 ps).

Notes
-----

- A trial of the ECO's early-leaf step on full run 07's routed database
  (3 threads, beside full runs 07 and 09) was stopped in its detailed
  route: the three sessions together held 48 GB of the machine's 47. Its
  first figures, before it was stopped, were 178 of 1,697 ``core_clk``
  leaves more than 45 ps early (59.6 ps of spread) and a predicted spread of
  45.0 ps with one cell each. Full run 08, a fresh run of the placement
  change alone (4c157a3), was stopped in the tree's repair when this run
  was started with both changes.
- The placement change moved only the cells between the synchronizer
  stages, but legalisation and everything after differ: global routing read
  -94.7 ps before repair against -107.0 ps, and the routed database -15.5 ps
  of setup before the ECO against +6.7 ps. The ECO's threshold-voltage
  swaps took it to +3.9 ps with the new delay cells in place.
- The ECO's prediction of a leaf's earliest register from the new cell's
  own delay was 3.3 ps later than the next extraction; the 45 ps window
  leaves room for that below the 50 ps target.
