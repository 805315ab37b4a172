Realigning-logic region trials after full run 04
================================================

Full run 04 with its hold ECO (runs/full-04-eco.rst, release 1.0) missed setup
at SS by 143.4 ps on 131 endpoints. 128 of them are the beat register of the
OUT reader's stream 1 (forwarding), from its ``read_slot`` select; the other
three are two slot inputs of the same stream and one walker path. Read on that
run's final database:

- the stream's eight slot registers (1,024 flops) stood from x 74 to 219 um:
  west of the parse banks, in the channel between the two bank pairs and east
  of them, while its beat register stood east (x 203 to 218 um), where the
  forwarded beats go on to the TX FIFO;
- the worst path ran from the select register in the channel (x 166 um) to
  the west side (x 116 um), east (x 203 um), back to the channel (x 158 um),
  west again (x 84 to 102 um), to the channel (x 161 um) and east (x 203 um):
  five crossings of a bank pair, each over the macros where no buffer stands;
- the late end of the ``core_clk`` flop spread (106.1 ps) was the same
  stream's slot branches (their leaves 490 to 552 ps, against 441 to 497 ps
  for every other register), and the two first stages of the MAC reset
  synchronizer made the ``mac_clk`` spread (378.8 ps against 308.8 to
  340 ps for the rest): they stood 140 um west of their output register,
  near the reset port.

The trials below changed only ``flow/place.tcl`` (T1, T2) or ``flow/eco.tcl``
(T3), each on full run 04's own inputs: its power-grid database for T1 and
T2, with the stages after placement run as the flow runs them, and its routed
database for T3. Figures are at SS on each stage's own estimate, as the stage
logs print them; "global route" is ``flow/grt.tcl``'s timing on the global
routes before and after its repair.

.. list-table::
   :header-rows: 1

   * - Item
     - full-04 (as run)
     - T1: one region
     - T2: two regions
   * - Region
     - none
     - (202.0, 2.2) to (221.8, 110.0) um: 10,853 cells, 1,305 um2
     - slots (202.0, 2.2) to (221.8, 100.0) um: 6,168 cells, 854 um2;
       beat (222.6, 44.8) to (247.6, 110.0) um: 4,685 cells, 452 um2
   * - Placement: WNS / TNS (ps)
     - -222.8 / -22,640
     - -35.0 / -593
     - -142.1 / -14,281 (the worst on the core reset's fan-out to ports)
   * - Tree estimate: ``core_clk`` / ``mac_clk`` flop spread (ps)
     - 46.5 / 36.4
     - 40.0 / 21.6
     - 57.2 / 38.0
   * - After the tree, before / after its repair: WNS (ps)
     - -274.5 / +15.2
     - -107.4 / +15.1
     - -320.8 / +5.4
   * - Hold cells of the tree stage's repair
     - 24
     - 1,729
     - 1,929
   * - Global route, before / after repair: WNS (ps)
     - -288.4 / -144.4
     - -185.9 / -30.0
     - -68.2 / **+10.9**
   * - Global route after repair: TNS (ps)
     - -5,551
     - -519
     - 0
   * - Global route: overflow, extra iterations, wire length
     - 0, 10, 956,296 um
     - 0, 13, 934,373 um
     - 0, 11, 936,169 um

T1 with the region over the channel and the second bank pair, (152.2, 2.2) to
(221.8, 92.0) um, did not place: the placer treats a macro's area inside a
region like free space, put 6,058 of the region's 10,853 cells on the banks,
and legalization then failed (DPL-0036). Both trials above use regions that
hold no macro.

In T1 the placer raised the region's target density to 0.93 (GPL-0302), and
the worst paths at global routing were the stream's bank requests
(``g_stream[1].more`` into ``parse_ce[3]``, -30.0 ps) and stream 0's select.
T2 splits the cells in the order of the data: the slot registers with their
clock gates and bank selects beside the banks' read pins, and the head, select
and beat registers with the realigning logic east of them, between the pointer
tables. Its worst path at global routing after repair is stream 0's
``read_slot`` into its beat register (+10.9 ps). T2 is what
``flow/place.tcl`` now does, together with one change that was not tried on
its own here: each reset synchronizer's two stages are moved beside its
output register after global placement.

T2's tree estimate of the ``core_clk`` flop spread (57.2 ps) is wider than
T1's and full run 04's; the extracted spread is read in the next full run.

The ECO's slew margin (T3)
--------------------------

``flow/eco.tcl`` with ``repair_design -slew_margin 20 -cap_margin 10`` in
place of ``repair_design``, on full run 04's routed database, 4 threads,
``ECO_CELLS=hold``, timed by ``flow/eco_time.tcl`` on its own extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - full-04-eco (no margin)
     - T3 (margins)
   * - Nets with a slew miss found, buffers inserted
     - 55, 34
     - 142, 87
   * - Setup / hold after the ECO (ps)
     - -143.4 / +10.2
     - -142.2 / +10.9
   * - Pins over the slew limit after the ECO
     - 91
     - 55
   * - Detailed route after the ECO
     - 0 markers
     - 0 markers

The margins are kept. They do not clear the misses: the repair still places
its buffers by estimated wires, and the nets that cross the bank row are
routed around it.
