Full run 12: no M6 piece under the minimum width, long M3 pads on the rail stacks
===================================================================================

The grid of release 1.5 breaks two rules of the kit that its sign-off did
not report. Sign-off's ``drc`` check runs the flow's KLayout deck on a draw
of the die's 10 um windows (92 of 459); its draw missed the first fault, and
the deck does not see the second.

- **M6.W.5** (minimum horizontal M6 width, 44 nm). Where an M6 mesh row
  crosses the 0.18 um channel between two abutting parse banks under an M7
  strap, pdngen left a 38 nm mesh piece, 72 nm from the macro grid's straps
  on each side. The kit's width rule, measured over the whole power-grid
  database, marked 78 edges: 39 pieces at x 135.16 um (VSS) and 184.84 um
  (VDD), from y 2.7 to 84.2 um. Each piece joined its M7 strap to nothing
  else.
- **M3.S.2** (25 nm from an edge of up to 36 nm to an edge over 36 nm). The
  deck codes the M1 to M3 spacing rules S.1 to S.5 so that a marker between
  two wire tips, which also touches the wires' long sides, is dropped. On a
  small test layout it reported none of a 25 nm tip-to-tip gap (31 nm
  asked), a 20 nm tip-to-side gap (25 nm asked) and a 15 nm side-to-side gap
  (18 nm asked), while its corner-to-corner rule (S.6) caught both corner
  gaps of another. The new own check ``short_edge_gaps`` measures every pair
  of facing edges on M1 to M3 within 31 nm over the whole die. On the routed
  database of commit e9b5aa9 it found 1,604 gaps of 19 nm, every one between
  the 18 x 34 nm M3 pad of a rail stack (VIA23 under VIA34, under an M7
  strap) and a signal wire on the next track, where the router keeps the
  technology LEF's 18 nm. The pad is also under the LEF's minimum M3 area
  (612 against 666 nm2).

The fixes are in the power-grid stage (``flow/pdn.tcl``): the M6 pieces
narrower than 44 nm are removed with their V6 cuts (the stage stops if such
a piece touches other M6 metal), and each of the 17,989 rail-stack M3 pads
gets an 18 x 40 nm DRC fill patch, so that its sides are long edges, whose
rule is 18 nm. The run was made in a fresh clone of commit 55c8c68 with 12
threads and ``make final``; synthesis and the floorplan were taken from an
earlier build of the same content. Sign-off then ran with ``--record``
(8 threads), ``signoff run --only drc --seed 31`` beside it (2 threads), and
the project's own scripts with 3 threads. The layout picture is
runs/images/full-12.png.

Verdict
-------

::

   FAIL  ir           1 of 2 items passed, 1129 s
           fail drop/VDD: 3.1041 % (at most 3), 21.7 mV at clkhang_u_parse_bank1_u_gate_u_icg13918 (166.671, 86.13)
   PASS  drc          3 of 3 items passed, 1477 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   SIGNOFF FAIL ncm_engine (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--seed 31``, whose draw covers the first place named above, the
``drc`` check passed as well (92 windows of that draw, 0 markers outside the stock
rules). ``signoff/pending`` now holds the ``ir`` row with this run's
figure. ``signoff run --only ir`` on the same database then read ``OPEN
ir`` with that row; the whole sign-off was not run again.

IR drop
-------

VDD rose from 2.64% (full run 11) to 3.10%, at the same clock buffers at
the north end of the channel between the parse-bank pairs; VSS fell from
2.73% to 2.67%. Total power is the same (83.81 mW). The cause was not found
in this run. What was measured:

- Sign-off's own IR script, run again on this final database with every
  DRC fill patch of VDD removed, reads 3.10% (``Worstcase IR drop:
  2.17e-02 V``), so the M3 patches do not cause the rise.
- The removed M6 pieces touched no metal other than their M7 strap and its
  V6 cuts, so they carried no current.
- On this run's placed database, with this run's sign-off power (``make
  trial-grid``, and the same steps by hand with ``flow/pdn.tcl`` of
  release 1.5), both grids read 2.10% on VDD and 2.20% on VSS with
  sign-off's IR script, at the RX FIFO. The placed database has no clock
  tree, so this screen does not load the channel's node as the final
  database does, but the two grids give the same figure under the same
  load.
- Placement and the clock tree are the same as in full run 11 (placement
  WNS -154.63 ps; after the tree's repair setup -5.70 ps and hold
  +11.58 ps). The global route differs (924,697 against 925,007 um; setup
  +16.7 ps after repair against +4.0 ps), since the patches change the
  router's resources, and every later repair differs with it.
- Along the VDD rail at y 86.13 um the voltage is 0.6868 V from x 153 to
  158 um, beside the stack under the strap at 157.70 um, and falls to
  0.6837 V at the next stack (163.14 um) and to 0.6783 V at the rail's end
  near 166.7 um. The cells within 4 x 2 um of the node draw 0.08 mW.

The next attempt is to read the drop along the M7 straps and the mesh rows
of the channel against full run 11's layout, rebuilt from release 1.5.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Power grid
     - ``pdn: VDD: removed 19 M6 pieces narrower than 0.044 um``, ``VSS:
       removed 20``; ``lengthened 8892 of 8892 M3 stack pads`` (VDD) and
       ``9097 of 9097`` (VSS); grid plan figures unchanged
   * - Placement, clock tree
     - the same figures as full run 11
   * - Global route
     - no overflow; setup +16.7 ps and hold -9.3 ps after repair
   * - Detailed route
     - 0 violations; 44.9 minutes at 12 threads
   * - ECO
     - setup +16.0 ps, hold -24.0 ps, 32 slew misses on the extracted
       parasitics before; 6 nets buffered; setup +16.2 ps, hold +9.0 ps, no
       slew or capacitance miss after one round; the swap pass made no swap

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Full run 12
     - Full run 11
   * - Setup, SS / TT / FF
     - **+16.2** / +154.4 / +189.4 ps
     - +12.0 / +148.1 / +186.1 ps
   * - Hold, SS / TT / FF (both modes)
     - +30.3 / +18.8 / **+9.0** ps
     - +23.4 / +14.3 / +7.3 ps
   * - Static IR drop, VDD / VSS
     - **3.10%** (missed) / 2.67%
     - 2.64% / 2.73%
   * - Clock slew at TT
     - 37.4 ps, 0 of 15,288 pins over
     - 36.2 ps
   * - Port-register skew at SS, ``core_clk`` / ``mac_clk``
     - 13.8 / 10.7 ps
     - 16.6 / 10.1 ps
   * - Power on the workload (TT)
     - 83.81 mW
     - 83.80 mW
   * - DRC deck, router, LVS
     - 0 (default draw and seed 31), 0, clean
     - 0, 0, clean
   * - Cells, area
     - 90,152 routed cells, 12,498 um2
     - 90,183, 12,503

Own scripts
-----------

::

   own: utilization PASS starting 56.35%, final 62.87%
   own: slvt_share PASS SLVT 5.6% of 90152 cells (limit 28%)
   own: strap_share PASS M6 20.18%, M7 24.63% (limit 25% each)
   own: grid_plan PASS VDD 47 M7 straps and 2 narrow bars, VDD M6 mesh 37 rows,
        5559.1 um over the logic, VSS 47 M7 straps and 2 narrow bars, VSS M6 mesh
        38 rows, 5794.4 um over the logic, plan 47 pairs, other M3 to M6 supply
        metal over the logic 0 um
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33015804 on the stack
   own: short_edge_gaps PASS 0 gaps under the kit's M1 to M3 spacing rules outside the cells' own layout
   own: clock_tree PASS core_clk insertion 317.3-453.4 ps skew 136.2 ps, flops 41.3 ps,
        port registers 79.1 ps; mac_clk insertion 225.0-302.9 ps skew 77.9 ps,
        flops 19.7 ps, port registers 56.9 ps (SS, extracted)

``short_edge_gaps`` measured 1,341,876 facing edge pairs on M1, 408,360 on
M2 and 255,736 on M3. On M1, 30,991 gaps are under their rule, and every
one of them is also found in the cells' own metal alone at the same place
under the same rule, so it is the kit's cell layout and is not judged (the
deck's M1.S.2 and M1.S.4-5 are among the rules that stock blocks break). On
e9b5aa9's routed database the same check failed with ``M3.S.2: 1604``,
least 19.00 nm. Both spoiled copies failed as intended (``(M2.S.4: 1)`` and
``(M3.S.2: 1)``), and so did every other bad input of ``make
own-checks-bad``.

The scan shift simulation through all 16 chains (15,288 of 15,288 scan
flops shifted), its broken copies, the four-state reset simulation and its
broken copy passed.

Not run on this database: ``make ir-screen`` (the IR spread estimate),
``flow/report_macro_hold.tcl`` (the SRAM input hold estimate) and ``make
handoff``. Their last figures are full run 11's.
