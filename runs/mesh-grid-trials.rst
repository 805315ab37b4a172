M6 mesh trials on full run 10's layout
======================================

Full run 10's grid has no supply metal on M3 to M6 over the logic, and
sign-off read 3.17% of static drop on VDD and 3.30% on VSS, both at
``clkhang_u_parse_bank1_u_gate_u_icg13923`` (166.3, 86.1 um), at the north
end of the channel between the parse-bank pairs (runs/full-10.rst). The
plan asks for horizontal M6 straps over the logic that tie the M7 straps
together, each on a rail of its own net, within 25% of the M6 tracks. These
trials find a mesh that pdngen draws and judge it on full run 10's layout
before a full run. They were run by hand on commit 24b7a26 with a trial
variant of ``flow/pdn.tcl`` that took the mesh's offsets and pitch from the
environment, 4 threads each. The grid of candidate T3 is that of
``flow/pdn.tcl`` and ``flow/straps.tcl`` at a5c34a8; T4 is the same with
``mesh_offsets {VSS {4.32} VDD {1.89}}``.

How the mesh is drawn
---------------------

- **Mesh straps in the core grid** (pitch 4.32 um, one strap of each net):
  pdngen stopped with ``PDN-0179 Unable to repair all channels`` after 274
  ``PDN-0178 Remaining channel ... on M2`` warnings. Not used.
- **Mesh as a grid of its own, in the same pdngen call as the core grid**:
  drawn over the rows, stopped at the macros, 7 or 8 ``PDN-0110`` warnings
  (no via where a macro-grid M6 strap meets an M7 strap edge by a few nm, as
  in every grid of the edge floorplan). This is the form taken into
  ``flow/pdn.tcl``.
- pdngen counts a stripe's offset to its centre, and ``-snap_to_grid`` moves
  it to the nearest M6 track. The valid M6 widths are 0.032, 0.16, 0.288,
  0.416 and 0.544 um (``PDN-0114`` for 0.256).

The rails alternate VSS and VDD every 0.27 um from the core's south edge,
starting with VSS. The rails repeat every 0.54 um and the M6 tracks every
0.064 um, so the pattern that puts every strap on a rail of its own net and
within 4 nm of a track repeats every 8.64 um. Candidate T3 has two straps
of each net in that period (VSS at 0.54 and 4.32 um, VDD at 1.89 and
6.75 um from the core's edge), T4 one (VDD 1.89, VSS 4.32).

On the floorplan of full run 10, T3's VDD straps stand at least 0.097 um
from the M6 pads of the VSS via stacks (0.072 um is the wide-metal
spacing), and no M6 shape of one net is within 0.095 um of a shape of the
other (a scan of every M6 shape of both nets, vias included).

Results
-------

IR: full run 10's ``final.odb`` with its grid stripped
(``flow/trial_grid/strip.tcl``) and rebuilt by the candidate, then
``make ir-screen`` with full run 10's sign-off IR scripts and power (83.96
mW). On full run 10's own database the screen gave sign-off's figures
exactly. Routing: full run 10's clock-tree database with the grid rebuilt
the same way, global route with ``flow/grt.tcl``'s layers and adjustments,
no repair.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6 share (stage's measure)
     - Mesh over the logic, VDD / VSS
     - Screen, sign-off script (VDD / VSS)
     - ngspice, tied (VDD / VSS)
     - ngspice, spread (VDD / VSS)
     - Global route
   * - full run 10 (no mesh)
     - 8.2%
     - 0 / 0 um
     - 3.17% / 3.30%
     - 3.29% / 3.43%
     - 4.67% / 4.85%
     - no overflow (full run 10)
   * - T4: one strap of each net per 8.64 um
     - 14.5%
     - 2,890.5 / 2,899.1 um
     - 2.73% / 2.83%
     - 2.88% / 2.98%
     - 4.68% / 4.83%
     - no overflow after 11 extra iterations
   * - T3: two straps of each net per 8.64 um
     - 20.6%
     - 5,559.1 / 5,794.4 um (37 and 38 rows)
     - 2.68% / 2.76%
     - 2.85% / 2.91%
     - 4.66% / 4.81%
     - no overflow after 11 extra iterations

The worst node stays at the same clock hang cell in the channel in every
case; the mesh lowers it by 0.49% / 0.54% (T3). With the macros' current
spread along their supply stripes the worst node is the same, and the mesh
changes that figure by 0.01 to 0.04% only. The cause is reasoned, not
measured: with that spread, the drop there would come mostly from the parse
banks' current on the M7 straps over and beside the channel, which the mesh,
stopped at the macros, does not share out. That estimate stays over 3% and is listed
as a weakness. T3 was taken into the flow
(a5c34a8): it leaves the most room under 3% for a new placement and routed
as T4 did. The M6 share of 20.6% includes the macro grid.

The plan check
--------------

``flow/grid_plan.tcl`` now takes the mesh rows from ``flow/straps.tcl``,
counts M6 supply metal over the logic on them and off them, and fails where
a row carries less than one strap pitch (5.44 um) over the logic or where
M6 metal lies off the rows. On full run 10's floorplan:

- the new ``flow/pdn.tcl``: ``VDD M6 mesh 37 rows, 5559.1 um over the logic
  ... VSS M6 mesh 38 rows, 5794.4 um over the logic ... other M3 to M6
  supply metal over the logic 0 um``, stage passes;
- release 1.4's ``flow/pdn.tcl`` (24b7a26): the stage fails, ``VDD M6 mesh
  rows with under 5.44 um over the logic: 37 of 37 ...; VSS ... 38 of 38``;
- bad input ``no_mesh`` (every VSS mesh strap removed): ``VSS M6 mesh rows
  with under 5.44 um over the logic: 38 of 38``;
- bad input ``m6_straps`` (59 VDD straps across the core, 2.72 um apart):
  ``VDD M6 supply metal over the logic off the mesh rows, 9853.6 um``.

A first version of the plan stopped one row short: pdngen also draws the
VSS strap centred on the core's north edge (y 162.0 um), which the check
first counted as off the rows (168.7 um); ``mesh_rows`` now includes it.

Not done here: no detailed route or DRC deck on a trial; the full run that
follows checks both.
