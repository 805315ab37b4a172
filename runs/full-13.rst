Full run 13: the clock tree's drivers beside the rails' stacks
==============================================================

Full run 12 kept the kit's rules (no M6 piece under 44 nm, long M3 pads on
the rail stacks) and missed the static IR limit on VDD: sign-off read
3.10% (21.7 mV) at ``clkhang_u_parse_bank1_u_gate_u_icg13918`` (166.671,
86.13 um), and 2.67% on VSS. This run mends the cause in the clock-tree
stage.

Cause
-----

Read from full run 12's sign-off IR solve (its ``VDD.voltage.csv`` and the
instance powers of its script) and its final database:

- The worst node lies on the VDD rail at y 86.13 um, the top rail of the
  channel between the parse-bank pairs (x 151.99 to 168.05 um). The channel's
  rows run from x 153.09 to 166.968 um; the halos of parse banks 1 and 2 cut
  the rails off there. The rail's stacks to M7 stand at x 157.696 and
  163.136 um, under the VDD straps; the next VDD strap (168.304 um) lies over
  parse bank 2. So the rail runs 3.83 um past its last stack as a dead end.
- On that dead end stood three trunk buffers of the ``core_clk`` tree and a
  memory clock buffer: ``clkbuf_1_1_0_core_clk`` (28.2 uW in sign-off's
  power), ``clkbuf_3_5_0_core_clk_regs`` (15.5 uW),
  ``clkbuf_2_2_0_core_clk_regs`` (15.1 uW) and
  ``clkhang_u_parse_bank1_u_gate_u_icg13918`` (5.5 uW), at x 165.6 to
  166.7 um. Their 90 uA or so ran along the rail alone. In sign-off's
  resistances M1 and M2 of 18 nm give about 28 ohm per um together, and a
  single-cut stack from M2 to M7 about 66 ohm.
- The rail read 0.6868 V beside the stack at 157.70 um, 0.6837 V at
  163.14 um and 0.6783 V at its end, while the rails above and below it read
  0.688 V. Over the rest of the die the drop was at most 2.1% on VDD and
  2.2% on VSS.
- Release 1.5 (full run 11) had the same placement and tree and read 2.64%
  at the same node. The global route and the repairs after it differ
  between the two runs, and with them the loads of these buffers.

Trials on full run 12's final database, each solved with sign-off's own IR
script (its ``VDD.tcl`` and ``VSS.tcl`` pointed at a copy of the database):

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - VDD
     - VSS
   * - none (full run 12)
     - 3.10%
     - 2.67%
   * - the four buffers moved 2.5 to 3.5 um west, to the stack at 163.14 um
     - 2.28%, at the same rail beside that stack
     - 2.20%
   * - the moves that ``flow/feed_cells.tcl`` makes on full run 12's tree
       database, applied to the final database
     - 2.09%, at the RX register file
     - 2.20%

Mend
----

``flow/feed_cells.tcl``, run at the end of the clock-tree stage
(``flow/cts.tcl``), moves each clock driver whose feed length on either of
its rails exceeds a quarter of the strap pitch (1.36 um): the rail length
from its centre to the stacks on either side taken in parallel, or to the
last stack on a dead end. Drivers of at least 10 uW (slow corner, placement
estimate) must also draw from stacks that no other such driver uses. A
driver moves to the nearest free place within 4 um and 8 rows that keeps
both rules, and the other cells are legalized round the drivers, which are
held FIRM for that step.

Run
---

The run was made in a clone of commit 86be6e6 with the build of earlier
runs: ``make place`` (12 threads) rebuilt the power grid and placement,
whose content was unchanged, and gave a placed database identical to full
run 12's (the same md5 sum). The clone then took commit f8b802e, and ``make
final`` (12 threads) ran from the clock tree on. ``signoff/pending`` was
emptied before sign-off, which ran with ``--record`` (8 threads), beside
``signoff run --only drc --seed 31`` (2 threads), the project's own scripts
of ``make signoff`` (3 threads) and ``make handoff`` (3 threads). The layout
picture is runs/images/full-13.png.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - identical to full run 12 (placement WNS -154.63 ps)
   * - Clock tree
     - ``feed: 3663 clock drivers, 277 of them of at least 10.0 uW; 357
       moved (454.5 um in all, at most 5.29 um), 3 left without a fed
       place``; the three are ``clkbuf_0_u_out_reader.g_entry[14].entry_clk``
       (12.2 uW), ``clkbuf_0_u_out_reader.g_entry[2].entry_clk`` (11.3 uW)
       and ``clkbuf_5_14_0_core_clk_regs`` (11.0 uW), which found no place
       with stacks of their own and stay; ``core_clk`` spread 32.3 ps and
       ``mac_clk`` 25.7 ps on the placement estimate (full run 12: 32.8 ps
       on ``core_clk``); after the tree's repair setup -5.21 ps, hold
       +11.64 ps
   * - Global route
     - no overflow; setup +16.55 ps and hold -15.98 ps after repair
   * - Detailed route
     - 0 violations; 34 minutes at 12 threads
   * - ECO
     - setup +10.0 ps, hold -25.0 ps, 32 slew misses on the extracted
       parasitics before; 6 nets buffered; setup +12.0 ps, hold +8.7 ps, no
       slew or capacitance miss after one round; the swap pass made no swap

Verdict
-------

::

   PASS  ir           2 of 2 items passed, 1155 s
           pass drop/VDD: 2.0954 % (at most 3), 14.7 mV at u_rx_ram.u_ram (253.012, 147.84)
           pass drop/VSS: 2.197 % (at most 3), 15.4 mV at u_rx_ram.u_ram (253.012, 147.84)
   PASS  drc          3 of 3 items passed, 1482 s
   SIGNOFF PASS ncm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--seed 31`` the ``drc`` check passed as well (``PASS drc 3 of 3
items passed``; 92 windows of that draw, 46,435 markers in the 15 rules
that stock blocks break too, none outside them).

The sign-off ``ir`` check is the test that failed before the mend: 3.10% on
VDD in full run 12 (runs/full-12.rst), 2.10% in this run. At the channel's
north end, where full run 12 read its worst node, the drop is now at most
2.04% on VDD and 2.06% on VSS (read from this run's ``VDD.voltage.csv`` and
``VSS.voltage.csv`` over x 152 to 168 um, y 80 to 90 um).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Full run 13
     - Full run 12
   * - Setup, SS / TT / FF
     - **+12.0** / +148.8 / +184.7 ps
     - +16.2 / +154.4 / +189.4 ps
   * - Hold, SS / TT / FF (both modes)
     - +30.4 / +17.4 / **+8.7** ps
     - +30.3 / +18.8 / +9.0 ps
   * - Static IR drop, VDD / VSS
     - **2.10%** / **2.20%**
     - 3.10% (missed) / 2.67%
   * - Clock slew at TT
     - 38.9 ps, 0 of 15,288 pins over
     - 37.4 ps
   * - Port-register skew at SS, ``core_clk`` / ``mac_clk``
     - 13.6 / 10.5 ps
     - 13.8 / 10.7 ps
   * - Power on the workload (TT)
     - 83.83 mW
     - 83.81 mW
   * - DRC deck, router, LVS
     - 0 (default draw and seed 31), 0, clean
     - 0 (default draw and seed 31), 0, clean
   * - Cells, area
     - 90,148 routed cells, 12,502 um2
     - 90,152, 12,498

Own scripts
-----------

::

   own: utilization PASS starting 56.35%, final 62.88%
   own: slvt_share PASS SLVT 5.6% of 90148 cells (limit 28%)
   own: strap_share PASS M6 20.18%, M7 24.63% (limit 25% each)
   own: grid_plan PASS VDD 47 M7 straps and 2 narrow bars, VDD M6 mesh 37 rows,
        5559.1 um over the logic, VSS 47 M7 straps and 2 narrow bars, VSS M6 mesh
        38 rows, 5794.4 um over the logic, plan 47 pairs, other M3 to M6 supply
        metal over the logic 0 um
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33037802 on the stack
   own: short_edge_gaps PASS 0 gaps under the kit's M1 to M3 spacing rules outside the cells' own layout
   own: clock_tree PASS core_clk insertion 320.1-461.4 ps skew 141.3 ps, flops 45.9 ps,
        port registers 77.5 ps; mac_clk insertion 231.9-311.9 ps skew 80.0 ps,
        flops 19.5 ps, port registers 57.2 ps (SS, extracted)

``short_edge_gaps`` measured 1,341,964 facing edge pairs on M1, 409,862 on
M2 and 260,055 on M3. On M1, 31,134 gaps are under their rule, and every
one of them is also found in the cells' own metal alone, so it is not
judged; M2 and M3 have none. Every bad input of ``make own-checks-bad``
failed as intended. The scan shift simulation through all 16 chains
(15,288 of 15,288 scan flops shifted), its broken copies, the four-state
reset simulation and its broken copy passed.

The ``core_clk`` flop spread rose from 41.3 ps to 45.9 ps; the limit is
50 ps.

A read of the final database with the procedures of ``flow/feed_cells.tcl``
(feed lengths only, nothing moved) found 8 of 3,676 clock drivers with a
feed length over 1.36 um, from 1.44 to 1.78 um: seven BUFx2 and one BUFx4,
which later stages added or whose later legalizations moved them; which of
the two holds for each was not traced. The rule is not held after the tree stage.

IR spread estimate
------------------

``make ir-screen`` on the final database with this run's sign-off IR
scripts gave sign-off's figures (2.10% / 2.20%) and, with ngspice:

.. list-table::
   :header-rows: 1

   * - Solve
     - VDD
     - VSS
   * - sign-off script (screen)
     - 2.10%, at the RX register file
     - 2.20%, at the RX register file
   * - ngspice, each macro tied to one node
     - 2.25%, at the RX register file
     - 2.36%, at the RX register file
   * - ngspice, each macro's current spread over its M4 stripes
     - 4.02% at (163.8, 86.1 um)
     - 4.11% at (164.6, 86.4 um)

The spread figures fell from 4.61% / 4.78% (full run 11, at 166.3 um on the
same rails); they stay over 3% and are stated as a weakness in the README
and the integration notes. With the banks' current spread, the channel's
north end carries the current of the parse banks' upper halves as well as
the clock drivers', which the tree stage's rule does not take into account.

Hold at the SRAM inputs
-----------------------

From ``flow/report_macro_hold.tcl`` on the swap pass's database with the
ECO's last extraction (``eco_after.spef``) at FF, functional mode (full run
11: 7.3 ps, 284 hold cells)::

   macro_hold: 204 of 1536 macro inputs have no hold path
   macro_hold: 1332 macro inputs timed at FF, worst hold slack 12.9 ps, 0 below 0, 270 hold cells on the paths into 270 of them

Hand-off
--------

``make handoff`` (3 threads) wrote every view, every check passed and every
bad input failed as intended::

   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33037802 on the stack
   own: scan_chains PASS 15288 scan flops on 16 chains, each on its planned clock
   own: lef_readback PASS 488 pins of build/handoff/ncm_engine.lef where the layout and the integration notes put them, M1 to M7 obstructed
   own: sdc_readback PASS func: 989 constraints, the same as the project's apart from drivers and loads
   own: sdc_readback PASS shift: 989 constraints, the same as the project's apart from drivers and loads
   own: port_budgets PASS every USB and MAC port leaves its budget outside at SS, TT, FF

The port figures per corner are in the integration notes, Port timing. The chain
lengths are those of full run 12 (chains stitched at placement, which is the
same).
