NCM engine integration notes
============================

``ncm_engine`` is a flat hard block for the seven-metal ASAP7 stack. It sits
between the USB4 controller, on its west edge, and the 25GbE MAC, on its east
edge. Its behaviour at the ports is specified in the *NCM engine interface*,
and its design in the *NCM engine specification*. These notes give what you
need to place the block in the chip, connect it and time it.

Every macro stands against the north or south edge (the *NCM engine
specification*, Floorplan). The notes give pin and strap positions by edge
and half of an edge; exact coordinates are in the LEF abstract. Figures
marked *release 1.6* come from full run 13 (runs/full-13.rst) and from
``make handoff`` on its final database.

Pins
----

Every signal pin lies on the block's edge. The north edge has no signal pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge and position
     - Layer
   * - USB IN stream
     - ``usb_in_tdata[127:0]``, ``usb_in_tkeep[15:0]``, ``usb_in_tlast``,
       ``usb_in_tuser``, ``usb_in_tvalid``, ``usb_in_tready``
     - 148
     - west, upper half
     - M4
   * - USB OUT stream
     - ``usb_out_tdata[127:0]``, ``usb_out_tkeep[15:0]``, ``usb_out_tlast``,
       ``usb_out_tuser``, ``usb_out_tvalid``, ``usb_out_tready``
     - 148
     - west, lower half
     - M4
   * - MAC RX stream
     - ``mac_rx_tdata[63:0]``, ``mac_rx_tkeep[7:0]``, ``mac_rx_tlast``,
       ``mac_rx_tuser``, ``mac_rx_tvalid``, ``mac_rx_tready``
     - 76
     - east, upper half, clear of the macros at the north-east corner
     - M4
   * - MAC TX stream
     - ``mac_tx_tdata[63:0]``, ``mac_tx_tkeep[7:0]``, ``mac_tx_tlast``,
       ``mac_tx_tuser``, ``mac_tx_tvalid``, ``mac_tx_tready``
     - 76
     - east, lower half, clear of the macros at the south-east corner
     - M4
   * - Clocks and resets
     - ``core_clk``, ``mac_clk``, ``core_rst_n``, ``mac_rst_n``
     - 4
     - south, west half
     - M5
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - south, west half
     - M5
   * - Supply
     - ``VDD``, ``VSS``
     - M7 strap ends
     - north and south, across the width
     - M7

Route the USB controller's streams to the west edge and the MAC's streams to
the east edge. Every port is registered inside the block, so no
combinational path crosses it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Functional
     - Scan shift
   * - ``core_clk``
     - USB4 controller fabric
     - 1.1 GHz (909 ps), setup uncertainty 27 ps, hold 8 ps
     - 100 MHz
   * - ``mac_clk``
     - 25GbE MAC
     - 390.625 MHz (2.56 ns), setup uncertainty 78 ps, hold 8 ps
     - 100 MHz

The two clocks are asynchronous to each other, and the block needs no fixed
phase between them. Data crosses only through the two FIFOs inside the block.
Both clock trees start at the pins on the south edge. The timing models give
the shortest and longest insertion delay of each clock to the block's
registers, and ``make handoff`` records the mean register clock arrival of
each corner (see Port timing).

Resets
------

``core_rst_n`` and ``mac_rst_n`` are active low. You may assert and release
each of them at any time, because each is synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum assertion, with both clocks running
   * - ``core_rst_n``
     - ``core_clk``: settings, counters and both paths inside the core
     - 24 ``core_clk`` cycles and 8 ``mac_clk`` cycles
   * - ``mac_rst_n``
     - ``mac_clk``: MAC-side ports and FIFO sides
     - 24 ``core_clk`` cycles and 8 ``mac_clk`` cycles

Both minimums must hold together, whatever the ratio of the clocks (21.8 ns
at the functional clocks, 240 ns in scan shift). The *NCM engine
specification*, section Resets, derives this length. Either reset also
empties both FIFOs.

Function and rates are specified at the functional clocks. The other clock
pairs at which the top-level testbench passes are listed in the *NCM engine
specification*, section Minimum length. When ``mac_clk`` runs faster than
``core_clk``, ``mac_tx`` frames have gaps inside them.

The chip must meet two requirements, without which a reset of one domain
leaves a stream without a packet boundary:

- ``core_rst_n`` must also reset the USB controller's two stream endpoints,
  the one that feeds ``usb_out`` and the one that takes ``usb_in``. Both must
  discard any open packet and restart at a packet boundary.
- ``mac_rst_n`` must also reset the MAC.

Port timing
-----------

The block was closed with the following delays outside it. Each budget
counts from the mean clock arrival at the block's registers, so the top's
registers at the other end of each stream must be clocked at that mean
arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
     - Minimum delay outside
   * - ``usb_in_*``, ``usb_out_*``
     - ``core_clk``
     - 410 ps
     - 0
   * - ``mac_rx_*``, ``mac_tx_*``
     - ``mac_clk``
     - 1.02 ns
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``core_clk`` (chains 0 to 13 and the test controls), ``mac_clk``
       (chains 14 and 15)
     - 40% of the clock period
     - 0
   * - ``core_rst_n``, ``mac_rst_n``
     - none
     - 900 ps from the pin to the first synchronizer stage, not checked for
       hold
     -

The budgets assume that ``BUFx2_ASAP7_75t_L`` drives each input and that
each output sees 4 fF. ``make handoff`` checks the budgets that the timing
models imply, at SS, TT and FF, and the same budgets in a flat timer with the
hand-off constraints and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.6, ps)
     - SS
     - TT
     - FF
   * - mean register clock arrival, ``core_clk`` / ``mac_clk``
     - 395.3 / 254.8
     - 305.5 / 199.0
     - 256.1 / 168.4
   * - least room left outside, USB inputs / outputs (410 ps needed)
     - 451.4 / 487.0
     - 578.5 / 561.0
     - 649.6 / 597.9
   * - least room left outside, MAC inputs / outputs (1,020 ps needed)
     - 1,820.1 / 2,300.6
     - 2,021.0 / 2,360.0
     - 2,133.7 / 2,392.9
   * - least hold margin at the ports, USB inputs / MAC inputs
     - 52.6 / 50.6
     - 31.1 / 30.7
     - 16.3 / 16.3

The room and the hold margins above are the flat timer's (hand-off
constraints, extracted parasitics, 5% OCV). The timing models carry no
derates. They give more room on the inputs and on the USB outputs (501.1 ps
for the USB inputs at SS) and more hold margin (39.4 ps at FF at the least),
but about 2 ps less room on the MAC outputs (2,298.5 against 2,300.6 ps at
SS). A top that times the block by its models must therefore keep its own
OCV margin on these ports. The least hold margin in the flat timer is
16.3 ps at FF on the USB and on the MAC inputs; a top whose own clock skew
at these ports exceeds it must add delay on the controller's or the MAC's
side.

Scan
----

The block has full scan with synchronous reset and 16 chains. In shift, hold
``scan_en`` and ``test_mode`` at 1 and run both clocks at 100 MHz. In
functional operation both must be 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (release 1.6)
   * - 0 to 13
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - 1,005 (chains 0, 2, 4, 7, 9 and 11) or 1,006 flops
   * - 14 and 15
     - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``mac_clk``
     - 605 flops each

No chain mixes the clocks, so the two groups shift without lockup latches.
The scan flops (SDFH) have only an inverted output, so a chain inverts its
data when its number of flops and inverters is odd. The chain list gives
each chain's length, order and inversion. The SRAMs are not scanned, and the
chip's test plan must cover them separately.

Power
-----

The block's supply pins are the ends of its M7 straps at the north and south
edges, and there are no others. VDD and VSS straps are paired and run the
full height of the block. The top must continue every strap end at both
edges on M7, with straps of the same width on the same positions, because
the stack has no layer above M7 to reach the block from above. No chip route
can cross the block, since the block obstructs M1 to M7 over its whole
outline.

The block's static IR drop is held to 3% of the supply per rail, measured
from the strap ends at the north and south edges. It is computed at the
block's measured power on the sustained workload, with the SRAM power taken
as 6 mW per 256x128, 3.5 mW per 256x64 and 2 mW per 64x64 macro. The block
uses that 3% itself. The drop of the chip's grid up to the strap ends adds
to it, so the chip's own budget must leave those 3% to the block.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.6)
     - Value
   * - power on the sustained workload
     - 83.8 mW (66.4 mW of it the macros)
   * - static IR drop, VDD / VSS (sign-off, each macro tied to one node)
     - 2.10% / 2.20%
   * - the same with each macro's current spread over its M4 stripes
       (own estimate)
     - 4.02% VDD, 4.11% VSS, over 3% (weakness)
   * - strap ends on each edge, VDD / VSS
     - 47 / 47 (94 of each net on the two edges)

Sign-off's worst node lies at the RX register file in the north-east corner
(253.0, 147.8 um). Sign-off ties all supply pins of a macro to one node, so
an upright bank against an edge counts as drawing all its current at that
edge. Spread over the banks' height, the drop reaches 4.02% on VDD and
4.11% on VSS in the channel between the parse-bank pairs at the banks'
north end (163.8, 86.1 um and 164.6, 86.4 um), over the block's 3%. The top should allow for
the larger figure until a full-chip analysis with the macros' real supply
pattern shows otherwise. The SRAM power is the configuration's stated
figure, so both numbers are estimates.

Metal stack
-----------

The block is built on a seven-metal stack that the flow generates at build
time from the installed ASAP7 kit (``scripts/make_platform.py``). The script
deletes M8, M9, V7 and V8 from the technology LEF, the track definitions,
the RC tables and the layer maps, and changes nothing else, so the stock DRC
and LVS decks apply. It also removes V9 and the pad layer, which would be
left above M7 with no metal under them. Build the chip with the same script
so that the block and the top use one stack. The block's GDS has no shape
above M7.

Sign-off runs the kit's DRC deck on a draw of 92 of the die's 459 windows of
10 um, and the deck misses gaps at the short edges of M1 to M3. The project's
own check ``short_edge_gaps`` (``make own-checks``) measures those gaps over
the whole die. Release 1.5's GDS breaks M6.W.5 and M3.S.2 at places that its
sign-off did not draw or see (runs/full-12.rst); release 1.6's has neither
fault.

Outline
-------

The outline is fixed at RTL freeze. It comes from the starting utilization of
56% at the floorplan (standard cells after synthesis and the 12 macros, over
the core) and a core of 1.6 wide to 1 tall, snapped to the placement and
track grids, with a margin of 2.16 um on each side for the pins and the
strap ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die width x height
     - 260.928 x 164.16 um
   * - Die area
     - 42,833.9 um2
   * - Core width x height
     - 256.608 x 159.84 um (1.605 to 1)
   * - Core area
     - 41,016.2 um2
   * - Utilization at the floorplan
     - 56.32% (full runs 02 to 04)

RTL freeze
----------

The RTL is frozen from commit 1af2d07 on, the change that moved the OUT
walker's row compares one cycle earlier. From then on a change to ``rtl/``
needs a reason from a report, a review finding or a failing test, and its
commit names that reason.

Hand-off views
--------------

``make handoff`` builds the views from the final database of a full run
(``build/flow/final.odb`` with its GDS and netlist) and writes them to
``build/handoff/``, which is never committed. Run ``make final`` first: the
hand-off has no rule on the layout, so asking for it never starts the flow.
Release 1.6's views were built from the final database of full run 13
(runs/full-13.rst), release 1.5's from that of full run 11
(runs/full-11.rst), release 1.4's from that of full run 10
(runs/full-10.rst), release 1.3's from that of full run 09
(runs/full-09.rst), release 1.2's from that of full run 06
(runs/full-06.rst), release 1.1's from that of full run 05
(runs/full-05.rst), and release 1.0's from that of full run 04 with the hold ECO
(runs/release-1.0.rst). Each time ``make handoff`` listed every view below,
and its GDS, scan chain, LEF, SDC and port budget checks passed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``ncm_engine.gds``
     - the final layout, M1 to M7 only (checked for any shape above M7)
   * - LEF abstract
     - ``ncm_engine.lef``
     - outline, every pin on its edge and layer, the supply strap ends, and
       an obstruction over the whole outline on each of M1 to M7
   * - Liberty
     - ``ncm_engine.SS.lib``, ``ncm_engine.TT.lib``, ``ncm_engine.FF.lib``
     - timing model of the functional mode at each corner, from the
       extracted layout
   * - scan netlist
     - ``ncm_engine.v``
     - gate-level netlist of the final database with the stitched chains
   * - chain list
     - ``ncm_engine.chains.txt``
     - scan input, output, clock, length and order of each chain
   * - SPEF
     - ``ncm_engine.SS.spef``, ``ncm_engine.TT.spef``, ``ncm_engine.FF.spef``
     - extracted parasitics of the routed block
   * - SDC
     - ``ncm_engine.func.sdc``, ``ncm_engine.shift.sdc``
     - standalone constraints of each mode
   * - stack-generation script
     - ``make_platform.py``
     - makes the seven-metal technology set-up from the installed kit

``make handoff`` lists the views with their sizes in ``contents.txt`` and
fails when one is missing or empty. It also runs these checks, and each is
seen to fail on a spoiled copy of its view in the same run:

- The LEF abstract is read back in OpenROAD with the block placed in a small
  test top. Every pin must match the layout in layer and position, lie on the
  edge and half given under Pins, and every supply pin must be an M7 strap end
  at the north or south edge, matched by one at the other edge. M1 to M7 must
  be obstructed with no opening.
- Each SDC is read in a session without the project's flow, and must give the
  same constraints as the project's own files, apart from drivers and loads.
- The port budgets are checked from the timing models and in the flat timer,
  as under Port timing.
- The chain list is traced in the database, and every scan flop must be on
  exactly one chain of its planned clock.
- The GDS is checked with the project's layer check for any shape above M7.

Using the views
~~~~~~~~~~~~~~~

Each timing model was written in an OpenROAD session with that corner alone,
from the extracted parasitics and the hand-off ``func`` constraints, which set
no driving cell. The models carry neither the 5% OCV derate nor the SRAM
derate of the constraints, so their arcs are nominal, and a top that times
with them must apply its own OCV. Each output has one clock-to-output table
per corner, which a timer uses for early and late arrival alike. There is no
model of the ``shift`` mode. Time shift flat, with the netlist, the SPEF and
``ncm_engine.shift.sdc``.

The SDC files are written from ``constraints/`` with their comments, so every
exception keeps its reason. Times are in ps and capacitances in fF. The port
delays are referred, by ``-reference_pin``, to the clock pin of the register
whose arrival is nearest the mean of its clock at SS, TT and FF, which is
how the budgets count from the mean arrival. The files therefore name leaf
pins of the netlist and serve flat timing of the block. They set no driving
cell or load: apply the top's own.

The three SPEF files hold the same parasitics, because the ASAP7 kit has one
set of extraction rules. Each is extracted in a session of its own, with the
platform's via resistances.

Estimates
~~~~~~~~~

The kit's SRAM and register-file views exist at the typical corner only. The
block's timing therefore carries a 10% derate on these macros, and every
figure that rests on their views is an estimate: the setup and hold of paths
into and out of the 12 macros at SS and FF, their 50 ps input hold at every
corner, the insertion delay of the macros' clock branches, and the macro
power in the IR figures, which is taken from the estimates above rather than
from the views. The ports are registered in flops away from the macros, so
the port arcs of the timing models do not pass through an SRAM.
