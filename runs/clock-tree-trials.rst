Clock tree trials after full run 03
===================================

Full run 03 (runs/full-03.rst) left two findings in its clock trees:

- Almost every miss of hold, pulse width, clock slew and port skew sat on the
  leaves of the OUT reader's ``g_stream[1]`` slot gates. Those gates stand at
  the centre of their registers, which lie on both sides of the first
  parse-bank pair (x 80 to 116 um and 204 to 217 um). The tree builder's
  branch points fell on the banks and were moved to the 16 um channel
  between the bank pairs, so that leaf buffers stood up to 90 um from their
  registers. This was first read as a routing detour; the placed tree
  (``ncm_engine.cts_tree.odb``) shows it before any routing.
- Sign-off's power report of full run 03 (``power/instances.tsv``) gives the
  tree builder's buffers 7.9 mW, its 1,400 dummy loads 1.9 mW and the leaf
  delay cells 2.7 mW of the 31.4 mW of cell power. In the east strip (x over
  200 um, y 40 to 110 um), where the IR drop was worst, these three made
  3.3 mW of the 5.8 mW.

Each trial below ran ``flow/cts.tcl`` (and where stated the stages after it)
on full run 03's own placed database, with 4 threads. Figures are at SS on
the placement estimate unless stated. "Far buffers" counts clock nets whose
driver stands more than 20 um outside the box of its loads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Far buffers
     - ``core_clk`` flops (ps)
     - ``mac_clk`` flops (ps)
     - Leaf delay cells
     - Clock group power
   * - full-03
     - as run
     - 81
     - 468.4 to 493.5 (25.1)
     - 308.6 to 346.7 (38.1)
     - 4,090 in the final netlist
     - 34.5 mW
   * - T1
     - draw far buffers to their loads (commit 94ae93d)
     - 28
     - 471.1 to 530.8 (59.7)
     - 309.5 to 350.4 (40.9)
     - 3,303 (first pass)
     - 33.3 mW
   * - T2
     - T1 without dummy loads
     - not read
     - stopped after the first leaf pass
     -
     - 2,039 (first pass)
     -
   * - T3
     - T2 with every tree buffer sized down
     - not read
     - 529.0 to 597.8 (68.8)
     - 353.5 to 385.6 (32.1)
     - 1,154 (first pass)
     - 16.1 mW
   * - T4
     - T2 with the leaf buffers alone sized down, late gates one size up
       (commit 45edbc7)
     - 30
     - 457.5 to 504.0 (46.5)
     - 311.1 to 347.5 (36.4)
     - 1,874 and 9 (both passes)
     - 19.1 mW

"Clock group power" is OpenROAD's ``report_power`` on the placed tree at SS
with its default activity (every clock toggling, gates open), to compare the
trees with each other; it is not the workload's figure, which only sign-off's
power step gives.

- **T1.** 89 buffers were drawn, 4,287 um in all. The slot leaves now stand
  at their registers, and the long wires are the ones above the split, each
  driven by a tree buffer into one or two buffer pins. The spread on the
  estimate grew from 25.1 to 59.7 ps: a late end of 46 ps came from the
  ``g_stream[0]`` output gate (an ICGx1 driving its branch's first buffer
  18 um away), and the full-03 estimate had not counted the 90 um leaf wires
  that routing then showed.
- **T3.** Sized down together with the leaves, the register tree's trunk
  became BUFx4 throughout and gained 60 ps, and the far north-west corner's
  leaves came out 57 ps late (``u_in_drain`` at 597.8 ps). Rejected.
- **T4** went into the flow. 1,791 of 1,811 leaf buffers took BUFx4 to
  BUFx8 (35 ps of slew at their loads), the branch buffers kept their size,
  and ``balance_clock`` took late gates one ICG size up (45 steps). The tree's
  repair then read +15.2 ps setup and +11.7 ps hold on the estimate. Of the 30
  far buffers left, the long ones are the memories' hang buffers, which stand
  on the tree where the early goal is reached, and two buffers of the clock
  ports' input wires.
- The remaining far buffers and the late ends were not traced further.

Long-wire repair (T5)
---------------------

The worst setup path of full run 03 crosses the parse-bank row twice over
the macros, where no buffer can stand: 177 ps lay on one 125 um wire from
the first channel to the east of the banks. T5 added
``repair_design -max_wire_length 60`` to the tree's repair and to global
routing, on T1's tree: 1,543 long wires took 1,837 buffers, and the tree's
repair read +15.1 ps setup on the estimate, but the first global routes read
-538.1 ps setup and -197.9 ps hold before repair, against -315.6 ps setup
in full run 03 and -288.4 ps setup and -66.6 ps hold with T4's tree and no
long-wire repair (full run 04). The trial was stopped during the repair on
the global routes, after 35 minutes. It was not taken into the flow, and the
cause of the worse global routes was not traced.

The grid's stray cuts
---------------------

``flow/pdn.tcl`` on full run 03's floorplan database dropped 16 M6 mesh
slivers (38 nm wide, in the 0.2 um gaps between the banks of a pair, the
cause of the two M6.W.5 markers), 32 narrow M6 to M7 arrays that lay inside
the full array of the same crossing (the cause of the 28 V6.S.1-2-3
markers), and 345 M6 to M7 vias that met no M6 shape. ``check_power_grid``
found both nets connected. The bucketed version of commit 3f5bdb2 gave the
same via counts by name in 2 minutes instead of about 10.
