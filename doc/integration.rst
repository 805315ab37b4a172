NCM engine integration notes
============================

``ncm_engine`` is a flat hard block for the seven-metal ASAP7 stack. It sits
between the USB4 controller, on its west edge, and the 25GbE MAC, on its east
edge. Its behaviour at the ports is specified in the *NCM engine interface*,
and its design in the *NCM engine specification*. These notes give what you
need to place it in the chip.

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
     - 1.1 GHz, setup uncertainty 27 ps, hold 8 ps
     - 100 MHz
   * - ``mac_clk``
     - 25GbE MAC
     - 390.625 MHz, setup uncertainty 78 ps, hold 8 ps
     - 100 MHz

The two clocks are asynchronous to each other, and the block needs no fixed
phase between them. Data crosses only through the two FIFOs inside the block.

Resets
------

``core_rst_n`` and ``mac_rst_n`` are active low. You may assert and release
each of them at any time, because each is synchronized inside the block. Each
must be held for at least 8 ``mac_clk`` cycles and at least 24 ``core_clk``
cycles, with both clocks running. The *NCM engine specification*, section
Resets, derives this length.

The chip must also meet two requirements, without which a reset of one
domain leaves a stream without a packet boundary.

- ``mac_rst_n`` must also reset the MAC.
- ``core_rst_n`` must also reset the USB controller's two stream endpoints,
  the one that feeds ``usb_out`` and the one that takes ``usb_in``. Both must
  discard any open packet and restart at a packet boundary.

Ports and timing
----------------

Every port is registered inside the block, so no combinational path crosses
it. The port list is in the *NCM engine interface*, section Ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Input and output delay outside the block
   * - west
     - ``usb_in_*`` in the upper half of the edge's logic band, ``usb_out_*``
       in the lower half
     - 410 ps of the ``core_clk`` period
   * - east
     - ``mac_rx_*`` in the upper half, ``mac_tx_*`` in the lower half
     - 1.02 ns of the ``mac_clk`` period
   * - south
     - ``core_clk``, ``mac_clk``, ``core_rst_n``, ``mac_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 40% of the clock period for the resets and scan pins
   * - north
     - no signal pins
     -

Route the USB controller's streams to the west edge and the MAC's streams to
the east edge within these budgets. In functional operation ``scan_en`` and
``test_mode`` must be 0.

RTL freeze
----------

The RTL is frozen from commit 1af2d07 on, the change that moved the OUT
walker's row compares one cycle earlier. From then on a change to ``rtl/``
needs a reason from a report, a review finding or a failing test, and its
commit names that reason.

Outline
-------

The outline is fixed at RTL freeze. It comes from the starting utilization of
56% at the floorplan (standard cells after synthesis and the 12 macros, over
the core) and a core of 1.6 wide to 1 tall, snapped to the placement grid,
with a margin of 2.16 um on each side for the pins and the strap ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die width x height
     - 260.496 x 164.16 um
   * - Die area
     - 42,763.0 um2
   * - Core width x height
     - 256.176 x 159.84 um (1.603 to 1)
   * - Core area
     - 40,947.2 um2
   * - Utilization at the floorplan
     - 56.14%

The USB streams enter on the west edge, the MAC streams on the east edge,
and the clocks, resets and scan ports on the south edge.

Power
-----

The supply pins are the ends of the block's M7 straps at the north and south
edges, and there are no others. The chip top must continue these straps at
both edges. The block's static IR drop is held to 3% per rail measured from
the strap ends, with the SRAM power estimates of 6 mW per 256x128, 3.5 mW per
256x64 and 2 mW per 64x64 macro. The drop of the chip's own grid up to the
strap ends adds to this, so the chip's share must be budgeted separately.

The block uses M7 for signals and straps, and the stack has no layer above
M7, so no chip route can cross the block.

Metal stack
-----------

The block is built on a seven-metal stack that the flow generates at build
time from the installed ASAP7 kit. The stack-generation script deletes M8,
M9, V7 and V8 from the technology LEF, the track definitions, the RC tables
and the layer maps, and changes nothing else, so the stock DRC and LVS decks
apply. Build the chip with the same script so that the block and the top use
one stack. The block's GDS has no shape above M7.

Scan
----

The block has full scan with synchronous reset and 16 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
   * - 0 to 13
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
   * - 14 and 15
     - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``mac_clk``

In shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
100 MHz. No chain mixes the clocks. The SRAMs are not scanned, so the chip's
test plan must cover them separately. The chain order is in the scan netlist.

Hand-off views
--------------

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout, M1 to M7 only
   * - LEF abstract
     - pins and obstructions on M1 to M7, for placement and routing
   * - Liberty
     - timing model of the block at the sign-off corners
   * - scan netlist
     - gate-level netlist with the stitched chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints by mode (``func`` and ``shift``)
   * - stack-generation script
     - makes the seven-metal technology set-up from the installed kit

The SRAM views of the kit are typical only. The block's timing therefore
carries a 10% derate on the SRAMs, and the figures in its Liberty model and
its reports that rest on those views are estimates.
