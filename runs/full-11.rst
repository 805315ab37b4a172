Full run 11: the M6 mesh over the logic, far clock loads on their own buffer, ECO timing in sign-off's read order
================================================================================================================

Release 1.4 (full run 10) missed two sign-off items: static IR drop, 3.17%
on VDD and 3.30% on VSS, since its grid had no M6 mesh over the logic, and
clock slew at TT, 60.6 ps on one register 88 um from its leaf buffer. This
run lays the design out again from commit a5c34a8, which changes only the
flow against release 1.4 (the RTL and netlist are the same):

- **Power grid**: the M6 mesh of the plan, two 0.288 um straps of each net
  every 8.64 um over the logic, each on a rail of its own net, drawn by
  pdngen as a grid of its own in the same call as the core grid
  (runs/mesh-grid-trials.rst). The stage's plan check counts the mesh rows
  and fails on a missing row or M6 supply metal off the rows.
- **Clock tree**: ``split_clock_nets`` also gives registers more than 40 um
  from their buffer a copy of the buffer at their centre.
- **ECO**: ``flow/eco_time.tcl`` and ``flow/eco.tcl`` read the parasitics
  before the constraints, as sign-off and the swap pass do, so the port
  delays take the routed clock arrival.

The run was made in a fresh clone of a5c34a8 with 12 threads, build folder
under /var/cache, with ``make final``. Synthesis was taken from full run
10's build folder, whose stamp holds the same content (netlist md5
8578305a3e39442fec3624d9bd0dc4fc); every stage from the floorplan on ran
here. Sign-off and the project's own scripts were then run side by side by
hand, with the commands of ``make signoff``, and ``make handoff`` beside
them. The layout picture is runs/images/full-11.png.

Verdict
-------

The first sign-off (``--out build/signoff/full``, 8 threads) passed every
item of every check but the two pending rows that release 1.4 had left::

   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row ncm_engine:clocks: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row ncm_engine:ir: remove the row
   SIGNOFF FAIL ncm_engine (not signed off): 26 passed; failed: ir, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

With both rows taken out of ``signoff/pending``, sign-off ran again on the
same database (``--out build/signoff/pass``, 12 threads, ``--record``)::

   SIGNOFF PASS ncm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Power grid
     - ``pdn: grid VDD 47 M7 straps and 2 narrow bars, VDD M6 mesh 37
       rows, 5559.1 um over the logic, VSS 47 M7 straps and 2 narrow bars,
       VSS M6 mesh 38 rows, 5794.4 um over the logic, plan 47 pairs, other
       M3 to M6 supply metal over the logic 0 um``; M6 share 20.6%, M7
       24.7% (the stage's measure)
   * - Placement
     - WNS -154.6 ps on the estimate, the same as full run 10 (the mesh
       does not enter placement)
   * - Clock tree and its repair
     - 10 buffer copies for 25 registers across a macro or over 40 um away
       (7 for 18 in full run 10), among them the TX FIFO register of full
       run 10's slew miss; ``core_clk`` 428.2 to 461.1 ps, 32.8 ps of
       spread on the estimate (43.7 ps in full run 10); setup -5.7 ps and
       hold +11.6 ps after repair
   * - Global route
     - no overflow; setup -186.1 ps before repair and +4.0 ps after, hold
       -16.7 ps; 925,007 um
   * - Detailed route
     - 0 violations; 62.5 minutes at 12 threads, 15.3 GB at the peak
   * - Extracted, before the ECO
     - setup -23.2 ps, hold -22.2 ps, 17 pins over the slew limit;
       ``core_clk`` registers 413.9 to 463.7 ps (49.9 ps of spread),
       ``mac_clk`` 19.8 ps
   * - ECO round 1
     - slew: 5 nets, 2 buffers for loads across a macro and 3 beside a
       driver; 9 late leaves moved onto the net of a timely leaf below the
       same gate, 4 kept; 7 delay cells at the early end, predicted spread
       45.0 ps; setup +2.5 ps after the swaps; 882 hold buffers; 2,682
       cells new, resized, moved or beside one, wires of 5,599 nets
       removed; detailed route 0 markers
   * - Extracted, after the ECO
     - setup +3.6 ps, hold +7.3 ps, no slew or capacitance miss; no second
       round
   * - Swap pass in the sign-off constraints
     - setup +3.6 ps, hold +7.3 ps before; one swap (``_082190_`` to
       OA211x2 SL); setup +12.0 ps, hold +7.3 ps after

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Full run 11
     - Full run 10
   * - Setup, SS / TT / FF
     - **+12.0** / +148.1 / +186.1 ps
     - +6.2 / +147.5 / +182.9 ps
   * - Hold, SS / TT / FF (both modes)
     - +23.4 / +14.3 / **+7.3** ps
     - +29.6 / +18.9 / +11.1 ps
   * - Static IR drop, VDD / VSS
     - **2.64% / 2.73%** at ``clkhang_u_parse_bank1_u_gate_u_icg13918``
       (166.3, 86.1 um)
     - 3.17% / 3.30% (missed)
   * - Clock slew at TT
     - **36.2 ps** (``u_out_reader.g_entry[2].sums[31]``), 0 of 15,288
       pins over
     - 60.6 ps (missed)
   * - Port-register skew at SS, ``core_clk`` / ``mac_clk``
     - 16.6 / 10.1 ps
     - 13.4 / 10.6 ps
   * - Power on the workload (TT)
     - 83.80 mW: macros 66.38, clock 7.18, registers 7.50, combinational
       2.74, leakage 1.71
     - 83.96 mW
   * - Pin slew, capacitance
     - 0 over at every corner
     - 0
   * - DRC deck, router, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Cells, area
     - 90,183 routed cells, 12,503 um2; 77,354 at synthesis
     - 90,799, 12,555

Own scripts (``make own-checks`` and the rest of ``make signoff``)::

   own: utilization PASS starting 56.35%, final 62.88%
   own: slvt_share PASS SLVT 5.6% of 90183 cells (limit 28%)
   own: strap_share PASS M6 20.18%, M7 24.63% (limit 25% each)
   own: grid_plan PASS VDD 47 M7 straps and 2 narrow bars, VDD M6 mesh 37 rows,
        5559.1 um over the logic, VSS 47 M7 straps and 2 narrow bars, VSS M6 mesh
        38 rows, 5794.4 um over the logic, plan 47 pairs, other M3 to M6 supply
        metal over the logic 0 um
   own: gds_layers PASS 0 shapes above M7 or on unmapped layers, 33017772 on the stack
   own: clock_tree PASS core_clk insertion 318.6-461.5 ps skew 142.9 ps, flops 44.9 ps,
        port registers 82.5 ps; mac_clk insertion 225.4-303.7 ps skew 78.3 ps,
        flops 19.6 ps, port registers 57.3 ps (SS, extracted)
   own-checks-bad: every check failed on each of its bad inputs, as intended

The bad inputs include the new ``no_mesh`` (``VSS M6 mesh rows with under
5.44 um over the logic``) and ``m6_straps`` (``VDD M6 supply metal over the
logic off the mesh rows``). The scan shift simulation through all 16 chains,
its broken copies, the four-state reset simulation and its broken copy
passed (``own parts exit 0``).

``make handoff`` (3 threads) wrote every view; every check passed and every
bad input failed as intended. The least hold margin at the ports in the flat
timer is 15.4 ps at FF on the USB inputs (15.5 ps on the MAC inputs); the
chains have the same lengths as in full run 10.

The clock check's ``core_clk`` flop spread, 44.9 ps, is close to its 50 ps
limit: the ECO predicted 45.0 ps, and the leaves that stayed late (four
``out_reader`` slot leaves at 459 to 461 ps) had no timely leaf within 20 um.

IR
--

``make ir-screen`` on the final database with this run's sign-off IR
scripts gave sign-off's figures (2.64% / 2.73%) and, with ngspice:

.. list-table::
   :header-rows: 1

   * - Solve
     - VDD
     - VSS
   * - sign-off script (screen)
     - 2.64%
     - 2.73%
   * - ngspice, each macro tied to one node
     - 2.80%
     - 2.89%
   * - ngspice, each macro's current spread over its M4 stripes
     - 4.61%
     - 4.78%

All at the same node, (166.3, 86.1 um) for VDD and (166.3, 86.4 um) for
VSS. The spread figure is over 3% and is stated as a weakness in the README
and the integration notes (full run 10's grid, on its own layout: 4.67% /
4.85%, runs/mesh-grid-trials.rst).

Hold at the SRAM inputs
-----------------------

From ``flow/report_macro_hold.tcl`` (its read order now also puts the
parasitics first) on the swap pass's database with the ECO's last extraction
(``eco_after.spef``) at FF, functional mode (full run 10: 12.2 ps, 223 hold
cells)::

   macro_hold: 204 of 1536 macro inputs have no hold path
   macro_hold: 1332 macro inputs timed at FF, worst hold slack 7.3 ps, 0 below 0, 284 hold cells on the paths into 284 of them

The block's least hold margin at FF, +7.3 ps, is this path into
``u_out_ptr.u_ram/addr_in[5]``. The SRAM views are typical only, so the
figure is an estimate.

Not done
--------

- The mesh's own share of the M6 tracks over the logic alone was not
  measured; the figures above include the macro grid.
- The ``core_clk`` flop spread (44.9 ps) was not worked on further.
