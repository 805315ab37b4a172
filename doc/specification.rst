NCM engine specification
========================

``ncm_engine`` carries Ethernet frames between the 25GbE MAC and the USB4
controller of the adapter in USB CDC-NCM transfer blocks. In the IN direction
it packs frames from the MAC into NTB16 or NTB32 blocks for the host. In the
OUT direction it parses the blocks that the host sends and passes their
datagrams to the MAC. It is one flat hardened block on the seven-metal ASAP7
stack (M1 to M7), with 12 SRAM macros and about 51,000 standard cells, and
its core logic runs at 1.1 GHz.

The behaviour at the ports is specified in the *NCM engine interface*, and
you verify the block against that document. This specification describes how
the block produces that behaviour, and derives its sizes and margins.

Function
--------

In the IN path, frames arrive from the MAC as 64-bit words on ``mac_clk``.
They cross into ``core_clk`` through the RX FIFO and are widened to 16-byte
beats, each frame starting at byte 0. The IPv4 header checksum and the TCP or
UDP checksum are verified while the frame passes. A rotate-and-merge crossbar
then places the frame at its offset in the filling half of the assembly
buffer. When the block closes, the NDP is written after the last datagram and
the NTH receives the final block length and NDP index. The drain then sends
the block to the USB controller at one beat per cycle. A frame that must be
dropped is removed by rewinding the write position to the frame's start.

In the OUT path, a host block lands whole in the free half of the parse
buffer while its NTH is checked. The NDP walker follows the NDP chain, checks
each NDP and queues the datagram entries. Each datagram is then read out and
realigned to byte 0. When checksum fill is on, a summing read runs ahead of
the forwarding read, and the computed checksums are written into the headers
as the datagram is forwarded. Datagrams leave through the TX FIFO to the MAC
as 64-bit words.

You configure the engine with configuration packets, which arrive in-band on
the OUT stream and are marked by ``usb_out_tuser``. A configuration packet can
write the settings, request a response packet and flush the open IN block.
Response packets carry the settings and twelve counters, and are sent on the
IN stream between blocks.

Block formats
-------------

The engine writes and reads NTH16 with NDP16, or NTH32 with NDP32, as the
format setting selects. The fields, offsets and signatures are listed in the
*NCM engine interface*, section Block formats. The format of a block is taken
from the settings copy of its buffer half (see `Settings`_), which keeps a
block and its NDP in one format.

IN packing
----------

Placement
~~~~~~~~~

The NTH takes bytes 0 to 11 (NTH16) or 0 to 15 (NTH32). Each datagram starts
at the smallest offset that is at least the end of the previous datagram, or
the header length for the first one, and equals the remainder modulo the
divisor. The divisor is a power of two from 1 to 64 bytes and the remainder is
less than the divisor. The gap before a datagram is at most 63 bytes. With
NTH16 and a divisor of 1, 2 or 4, the first datagram can start in row 0 at
byte 12 to 15. The complete placement rules are in the *NCM engine
interface*, section IN block layout.

``in_block`` computes the start offset of the next datagram from the end of
the current one. ``in_xbar`` rotates each beat by the offset modulo 16 and
merges it with the residual bytes of the previous row. Gap bytes are written
as 0.

Row 0 and the NDP
~~~~~~~~~~~~~~~~~

A row that holds bytes from two writers would need a read-modify-write,
because the SRAMs have no byte mask. The block layout avoids this.

- Row 0 holds the NTH and, with NTH16, up to four bytes of the first
  datagram. It is kept in flops that take the crossbar's first output beat,
  and it is written to the SRAM once at close, with the block length and the
  NDP index filled in.
- At close the crossbar flushes its residual as a whole row, with zeros after
  the last datagram, and the NDP starts at the next 16-byte boundary.
- ``in_block`` writes the NDP as whole rows into the closing half, reading the
  entries from the IN pointer table, while the crossbar fills the other half.

With these rules no row has two writers, and the header patch needs no SRAM
read.

Rewind and frame length
~~~~~~~~~~~~~~~~~~~~~~~

``in_block`` records the write position at the start of each datagram, and
``in_xbar`` keeps a copy of its residual taken at the same moment. A frame is
rewound by restoring both, so that it leaves no bytes in the block. The cases
that rewind a frame, and their counters, are listed in the *NCM engine
interface*, section IN frame handling. ``in_check`` delays the data by its
fixed verdict latency, and the verdict arrives with the frame's last beat.

``in_block`` counts each frame's bytes as they arrive, because a frame's
length is known only at its last beat. At 1,518 bytes it stops writing,
discards the rest of the frame up to ``tlast``, rewinds the frame and counts
it in ``in_drop_length``. Because the close policy reserves room for a
1,518-byte frame before the frame starts, no frame is written past its block.

Close policy
~~~~~~~~~~~~

A block closes between datagrams on the first of four events: the room rule,
the datagram limit, the idle timeout and a flush command. The exact
conditions are in the *NCM engine interface*, section IN block layout. The
room rule keeps space for a 1,518-byte frame and one more NDP entry. With
60-byte frames at a divisor of 1 and NTH16, it closes an 8,192-byte block
after 104 datagrams. The datagram limit is at most 128, which matches the 128
entries of each half of the IN pointer table. An empty block is never closed.

OUT parsing
-----------

Landing
~~~~~~~

``out_land`` writes an OUT packet into the free half of the parse buffer at
one beat per cycle and checks the NTH as the first beat arrives. While neither
half is free, the two port registers take the next two beats, which for a
one-beat packet include the first beat of the packet behind it,
``usb_out_tready`` then falls to 0, and nothing is written until a half is
freed. A configuration packet goes to ``ctl_regs`` and does not enter the
buffer. One that is ahead of the waiting packet is not held, and one whose
beat the second register takes waits until the packet ahead has been taken.

NDP walk
~~~~~~~~

When a block has landed, ``out_walker`` follows the NDP chain from the NTH's
NDP index, checks each NDP, and writes the index and length of each accepted
entry into the OUT pointer table. The checks are listed in the *NCM engine
interface*, section OUT block handling. The OUT pointer table is a ring of 256
entries that successive blocks share, and the walker stalls while it is full.
A block of any legal datagram count can be parsed, including 170
datagrams of 42 bytes in 8,192 bytes.

A host can send a chain that loops, or NDPs that overlap. The walker handles
this as follows.

- An NDP shorter than 16 bytes (NDP16) or 32 bytes (NDP32) is rejected.
- The walker adds up the lengths of the NDPs that it visits in one block.
  When the sum would exceed the block length, the walk stops.
- A rejected NDP or a stopped walk abandons the block. It is counted in
  ``out_bad_blocks``, the datagrams already queued from it are still sent, and
  the half is freed when the last of them has been read.

Each visited NDP adds at least 16 bytes to the sum, and a walk ends after at
most 512 NDPs in an 8,192-byte block. Note that a looped chain queues the
entries of each accepted visit, and a datagram can then be sent more than
once before the walk stops.

Datagram reads
~~~~~~~~~~~~~~

For each queued entry, the walker reads the pair from the OUT pointer table
and issues the datagram's first parse-buffer read within 4 cycles of that
request. This read has priority at its bank. ``out_reader`` then reads the
remaining rows and realigns the datagram to byte 0. A datagram that does not
start on a row boundary reads one row more than it delivers.

With checksum fill on, ``out_reader`` reads each datagram twice. The summing
read feeds ``out_csum``, which adds the IPv4 header and the TCP or UDP sums
over two pipeline stages. The sums travel with the datagram's entry in the
OUT descriptor queue, and the forwarding read writes them into the header
fields as the datagram passes. The rules are in the *NCM engine interface*,
section Checksum rules. The two reads walk rows that alternate between the
two banks of a half, and each can take one bank in the same cycle.

Settings
--------

``ctl_regs`` holds the settings in force, which configuration packets write.
Their encoding, clamping and reset values are in the *NCM engine interface*,
section Configuration packet.

.. list-table::
   :header-rows: 1

   * - Setting
     - Range
     - Used by
   * - format
     - NTB16 or NTB32
     - IN and OUT
   * - in_max_block
     - 2,048 to 8,192 bytes, in steps of 16
     - IN
   * - divisor
     - 1, 2, 4, 8, 16, 32 or 64 bytes
     - IN
   * - remainder
     - 0 to divisor minus 1
     - IN
   * - datagram limit
     - 1 to 128
     - IN
   * - timeout
     - 0 to 65,535 units of 16 core_clk cycles, 0 for none
     - IN
   * - verify, drop
     - on or off
     - IN
   * - fill
     - on or off
     - OUT

Each half of the assembly buffer and each half of the parse buffer has its own
copy of the settings that its direction uses, four copies in all.

- An IN copy is taken when the first datagram of the half's block starts,
  that is, when the first beat of that frame reaches ``in_block``. If that
  frame is rewound, the block is still empty, and the copy is taken again when
  the next frame starts. The copy is used until the half has been drained.
- An OUT copy is taken when the first beat of the block lands, and is used
  until the last datagram of the half has been forwarded and the half is
  freed.

A configuration packet therefore never changes a block that has started.
``in_check`` computes a verdict for each IPv4 frame, whatever the verify
setting, and ``in_block`` applies verify and drop from its copy. A frame is
thus judged by the settings of the block that it lands in.

Counters and packets
--------------------

``ncm_stats`` holds the twelve 32-bit counters. Each counted event is a
one-cycle pulse from the unit that owns it.

.. list-table::
   :header-rows: 1

   * - Counters
     - Unit
   * - ``rx_frames``
     - ``in_widen``
   * - ``in_datagrams``, ``in_drop_mac``, ``in_csum_errors``,
       ``in_drop_length``, ``in_drop_reset``
     - ``in_block``
   * - ``in_blocks``
     - ``in_drain``
   * - ``config_packets``
     - ``out_land``
   * - ``out_blocks``, ``out_bad_blocks``, ``out_datagrams``, ``out_drop``
     - the OUT unit that detects the event

The layouts of the configuration and response packets, the numbering of the
counters and the sampling rule are in the *NCM engine interface*, sections
Configuration packet and Response packet. ``out_land`` passes the first beat
of a configuration packet to ``ctl_regs`` when it takes the packet's last beat
from the port registers, and holds that last beat while a response is
waiting. ``in_drain`` inserts a response between blocks, and ``ncm_stats``
takes its snapshot of the counters in the cycle in which the first response
beat is loaded.

Units and pipeline
------------------

Every unit is one module in its own file. SRAMs, clock gates and
synchronizers sit behind wrappers (``ncm_sram_256x128``, ``ncm_sram_256x64``,
``ncm_rf_64x64``, ``ncm_clock_gate``, ``ncm_sync``, ``ncm_reset_sync``).

.. list-table:: IN path, MAC to host
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``rx_port``
     - mac_clk
     - port registers and skid buffer of ``mac_rx``
   * - ``rx_fifo``
     - both
     - two-clock FIFO, data in the 64x64 register file, ``tkeep``, ``tlast``
       and ``tuser`` of each word in flops
   * - ``in_widen``
     - core_clk
     - packs 64-bit words into 16-byte beats, each frame from byte 0
   * - ``in_check``
     - core_clk
     - checksum verdict at a fixed latency, with the data delayed to match
   * - ``in_xbar``
     - core_clk
     - rotate and merge into rows, residual and its copy for rewind
   * - ``in_block``
     - core_clk
     - offsets, close policy, write position and rewind, NTH, descriptor
       queue, IN pointer table, NDP and header write, assembly bank ports
   * - ``in_drain``
     - core_clk
     - sends closed blocks at one beat per cycle, inserts responses

.. list-table:: OUT path, host to MAC
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``out_land``
     - core_clk
     - port registers of ``usb_out``, configuration packets, landing, NTH check
   * - ``out_walker``
     - core_clk
     - NDP walk and checks, OUT pointer table, first datagram read
   * - ``out_reader``
     - core_clk
     - summing and forwarding reads, realignment, OUT descriptor queue
   * - ``out_csum``
     - core_clk
     - IPv4 header, TCP and UDP sums over the summing read
   * - ``out_narrow``
     - core_clk
     - 16-byte beats to 64-bit words
   * - ``tx_fifo``
     - both
     - two-clock FIFO, built as ``rx_fifo``
   * - ``tx_port``
     - mac_clk
     - port registers of ``mac_tx``, abort beat after a core-side reset

``ctl_regs`` (settings) and ``ncm_stats`` (counters) run on ``core_clk``. A
frame is parsed as Ethernet II with at most one VLAN tag.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Users
     - Contention rule
   * - assembly buffer
     - 4 x fakeram_256x128
     - ``in_xbar`` writes, ``in_block`` writes row 0 and the NDP, ``in_drain``
       reads
     - A half is filling, closing or draining, and its two banks serve only
       that user.
   * - parse buffer
     - 4 x fakeram_256x128
     - ``out_land`` writes, ``out_walker`` and ``out_reader`` read
     - Landing and parsing use different halves. Each bank arbitrates alone,
       and the walker's first datagram read has priority.
   * - IN pointer table
     - 1 x fakeram_256x64
     - ``in_block``
     - 128 entries per half. The NDP readout has priority, and new
       descriptors wait in the IN descriptor queue.
   * - OUT pointer table
     - 1 x fakeram_256x64
     - ``out_walker``
     - ring of 256 entries, the walker stalls when it is full
   * - RX FIFO, TX FIFO
     - 1 x fakeregfile_64x64 each
     - ``rx_fifo``, ``tx_fifo``
     - One side writes on its clock and the other reads on its own, with
       Gray pointers between them.

Each buffer has two halves of 8 KB, and half h uses banks 2h and 2h+1. For a
byte offset o within a half, the row is o[12:4], the bank is 2h plus bit 0 of
the row, and the bank address is row bits 8 to 1. Sequential rows alternate
banks, and two sequential streams in one half (the summing and forwarding
reads, or a read and the NDP walk) can each take one bank in the same cycle.
The order in which the OUT arbiter serves its other requests is not visible at
the ports, because datagrams always leave in NDP order.

The SRAM contents are not reset, because the state of each half is held in
flops.

Each bank's clock is gated on access, because the SRAM Liberty charges about
1.35 pJ on each clock edge. At 1.1 GHz an ungated bank would draw 1.5 mW, and
the eight large banks 11.9 mW, more than the whole logic budget. The kit's
register-file model has the wrong ports, and the repository carries a
corrected model of ``fakeregfile_64x64``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup / hold uncertainty
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - 27 ps / 8 ps
   * - ``mac_clk``
     - 2.56 ns (390.625 MHz)
     - 10 ns
     - 78 ps / 8 ps

The clocks are asynchronous to each other in both modes. Data crosses only
through the two FIFOs, whose Gray pointers pass through two-flop
synchronizers. The only other crossings are the reset synchronizers. All
synchronizers in the block have two flops, and a reset synchronizer adds an
output flop, so a synchronized reset reaches the logic on the third clock edge
after its port changes.

The ``func`` mode holds ``scan_en`` and ``test_mode`` at 0. The ``shift`` mode
holds both at 1 and runs both clocks at 100 MHz.

Resets
------

Each domain has an active-low reset, ``core_rst_n`` and ``mac_rst_n``,
which may be asserted asynchronously. Each is synchronized in its domain and
then acts as a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. A reset of either domain also empties both FIFOs. Each
FIFO side is therefore reset by the OR of both resets, synchronized into that
side's clock. Each clock-gate enable includes the synchronized reset, so that
the reset reaches the flops behind the gate.

No port accepts a transfer while the logic behind it is in reset. In the
cycle in which the synchronized reset reaches that logic, it forces the port's
handshake output to 0. ``usb_in_tvalid`` and ``usb_out_tready`` follow
``core_rst_n``, ``mac_tx_tvalid`` follows ``mac_rst_n``, and
``mac_rx_tready`` follows the MAC-side reset of the RX FIFO, which either
reset asserts. A registered ``tready`` that fell one cycle later would
complete a handshake into flops that are being reset.

One domain alone
~~~~~~~~~~~~~~~~

A reset of one domain cuts frames at the FIFOs, and the side that is not in
reset restores a frame boundary. The visible outcome is given in the *NCM
engine interface*, section Resets. Inside the block it is produced as
follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - IN path
     - OUT path
   * - ``core_rst_n`` alone
     - ``rx_port`` is not reset. It holds ``mac_rx_tready`` at 0 while its FIFO
       side is in reset, and then discards the rest of an open frame up to its
       ``tlast``.
     - ``tx_port`` is not reset. It ends an open frame with one beat that
       carries ``tlast`` and ``tuser``, after any beat already presented has
       been taken.
   * - ``mac_rst_n`` alone
     - ``in_widen`` ends an open frame with an extra last beat marked
       aborted. ``in_check`` passes it in order, and ``in_block`` rewinds the
       frame and counts ``in_drop_reset`` when that beat arrives.
     - The OUT path discards the rest of the datagram that it was writing into
       the TX FIFO and counts it in ``out_drop``.

The aborted beat travels in band because ``in_check`` may still hold the tail
of an earlier frame in its delay line. A sideband flush would reach
``in_block`` ahead of that tail and rewind the wrong frame.

``core_rst_n`` also returns the settings, the counters and the NTH sequence
number to their reset values, and frees all buffer halves. A ``mac_rst_n``
alone leaves them as they are, and an open IN block stays open.

Two integration requirements complete this. ``mac_rst_n`` also resets the
MAC. ``core_rst_n`` also resets the USB controller's two stream endpoints,
which discard any open packet in both directions and restart at a packet
boundary. Without that, the endpoint would deliver the cut end of an IN block
as a packet, and the rest of an OUT packet would land as a new block.

Minimum length
~~~~~~~~~~~~~~

Each reset must be asserted for at least 8 cycles of ``mac_clk`` and at least
24 cycles of ``core_clk``. This is enough for the following reasons.

Within one domain, one clock edge with the reset asserted clears the valid
flags and handshake flops, and a second edge reaches the flops behind a clock
gate. The pipelines (the skid buffers, the delay line of ``in_check`` and the
checksum stages) are marked by valid flags. They are empty after those two
edges, and their data flops need no reset.

The FIFOs set the longest requirement. Both sides of each FIFO must be in reset
together, and each side's Gray synchronizer must hold the other side's reset
pointer before its own side leaves reset. A write side keeps publishing its
old pointer for H cycles of its reset (H is 1 in the RX FIFO and 11 in the TX
FIFO), because the jump to 0 is not a Gray step and must reach the read side
only once that side is in reset too. For a pulse of length P that starts at
t = 0, with the near side leaving reset and the far side supplying the
pointer, the worst case runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst-case time
   * - The far side's FIFO reset reaches its logic (one period to sample, two
       synchronizer flops and the output flop).
     - 4 T\ :sub:`far`
   * - The far side's pointer holds 0, after its hold.
     - (5 + H) T\ :sub:`far`
   * - That 0 has passed the near side's two-flop Gray synchronizer.
     - (5 + H) T\ :sub:`far` + 3 T\ :sub:`near`
   * - The near side leaves reset, at the earliest.
     - P + 2 T\ :sub:`near`

So P must be at least (5 + H) T\ :sub:`far` + T\ :sub:`near`. The longest case
is the TX FIFO's write side on ``core_clk`` as the far side,
16 x 0.909 + 2.56 = 17.1 ns. The RX FIFO's write side on ``mac_clk`` needs
6 x 2.56 + 0.909 = 16.3 ns, and the read sides (H = 0) need at most 13.7 ns.
The stated minimum is 21.8 ns at the functional clocks (24 x 0.909 ns, which
exceeds 8 x 2.56 ns = 20.5 ns), which leaves 4.7 ns of margin, and both holds
end well inside it.

The minimum is counted in both clocks so that it holds at any ratio between
them. If P covers 8 mac_clk and 24 core_clk cycles, then the TX case
16 T\ :sub:`core` + T\ :sub:`mac` is at most 2P/3 + P/8, and the RX case
6 T\ :sub:`mac` + T\ :sub:`core` is at most 3P/4 + P/24, both below P. In
shift mode, with both clocks at 10 ns, 240 ns are applied against 170 ns
needed. Any pulse of that length is also longer than one period of either
clock, and no synchronizer can miss it.

The rates and the bench figures are specified at the functional clocks, but
the function was checked over a wider range. The top-level testbench passes
every run, resets included, at 1:1 (both clocks at 0.909, 2.56 and 10 ns),
with ``core_clk`` at 0.5 ns, with ``mac_clk`` at 9 ns, and with ``mac_clk`` at
0.853 ns against 0.909 ns. With ``core_clk`` at 2.5 and 5 ns against
``mac_clk`` at 1 ns, every run passes but the core reset run, whose window for
the abort beat (64 mac_clk cycles) is shorter than the reset itself
(runs/bench-port-figures.rst).

Verification of resets
~~~~~~~~~~~~~~~~~~~~~~

The top-level bench applies each reset at its minimum length, alone and
together, from a random start state, in mid-traffic on each of the four
streams and in each cycle of a transfer between the clocks. It offers a
transfer in the first cycle after each reset ends, and it checks that the next
frame arrives intact and the cut one is aborted or counted. A four-state
simulation checks that no control output is unknown after reset.

Timing rules
------------

- Each SRAM input is driven from a flop, and each SRAM output reaches a flop
  through at most the bank-select mux. The SRAM views are typical only, so
  they carry a 10% derate, which gives about 240 ps from clock to output.
  Figures that rest on these views are estimates.
- The one-cycle loop in ``in_xbar`` holds only the byte merge and the residual
  register. The rotate amount is computed one beat ahead, and a datagram may
  take one bubble cycle to load the next offset.
- The checksum adders are split over two stages, with 16-bit lane sums in the
  first and the fold in the second.
- Each crossing path has ``set_max_delay -ignore_clock_latency`` of 0.9 ns and
  ``set_false_path -hold``. The Gray pointers change one bit per step, and a
  delay below one ``core_clk`` period keeps a sampled pointer within one step
  of the true value. A FIFO word and its flags are read only after the pointer
  that covers them has passed two synchronizer flops, so they are stable when
  read. Hold is not checked on these paths because the launch and capture
  clocks have no fixed phase. Clock groups and blanket false paths are not
  used.
- Inside each clock all paths are single-cycle paths. An exception inside one
  clock needs a written reason and a proof or a testbench assertion.
- Setup is met at SS, 0.63 V and 100 C, and hold at SS and FF. SLVT cells are
  used only where slack needs them, at most 28% of the cells.
- Before routing starts, placed timing at SS with scan flops, clock gates, 5%
  OCV and uncertainty must be within 45 ps (5% of the ``core_clk`` period).

All ports are registered. The delays outside the block leave the following
times inside it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input and output delay
     - Left inside, after uncertainty
   * - ``usb_in_*``, ``usb_out_*``
     - west
     - 410 ps
     - 909 - 410 - 27 = 472 ps
   * - ``mac_rx_*``, ``mac_tx_*``
     - east
     - 1.02 ns
     - 2,560 - 1,020 - 78 = 1,462 ps

Throughput
----------

The MAC stream moves one 64-bit word per ``mac_clk`` cycle, which is
64 x 390.625 MHz = 25.0 Gb/s, the line rate. The rates inside the core are
multiples of it.

.. list-table::
   :header-rows: 1

   * - Point
     - Rate
     - Gb/s
     - Multiple of line rate
   * - MAC ports
     - 8 bytes per mac_clk cycle
     - 25.0
     - 1.0
   * - FIFO core sides
     - 8 bytes per core_clk cycle
     - 70.4
     - 2.8
   * - IN path after ``in_widen``
     - 16 bytes per cycle, at most one bubble per datagram
     - 140.8 peak
     - 5.6
   * - ``usb_in`` drain and ``usb_out`` landing
     - 16 bytes per cycle
     - 140.8
     - 5.6
   * - OUT reads with fill
     - 16 bytes per two cycles
     - 70.4
     - 2.8
   * - OUT reads without fill
     - 16 bytes per cycle
     - 140.8
     - 5.6

The FIFO word rate sets the sustained rate of both paths, and it is 2.8 times
the line rate. A frame of L bytes takes ceil(L/8) cycles to leave the RX FIFO
and at most ceil(L/16) + 1 cycles in the IN path. For a frame of 9 bytes or
more the IN path takes no more cycles than the FIFO, and it does not throttle
the FIFO. The MAC delivers at most one 60-byte frame every 8 mac_clk cycles
(22.5 core_clk cycles), and the core side reads it in 8 cycles. The drain
sends an 8,192-byte block in 512 cycles (465 ns), while filling the other half
at line rate takes 2.6 us.

With fill on, the OUT path forwards 16 bytes per two cycles, the same rate at
which ``out_narrow`` passes words to the TX FIFO. A 60-byte datagram that does
not start on a row boundary reads five rows in each pass, and its two passes
run in parallel on alternating banks. It leaves in about 8 cycles, against
22.5 cycles in which the MAC sends it. Without fill the reads run at twice
the rate at which ``out_narrow`` takes beats, which lets the OUT path catch up
after a stall.

The unit benches measure the IN and OUT rates. At the ports, the sustained
workload of the top-level bench must show the following figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Target
   * - ``rx_stall_cycles``
     - cycles in which ``mac_rx`` is stalled while ``usb_in_tready`` is 1, on
       frames of 60 to 1,503 bytes at line rate, with the settings after reset
       but fill on and remainder 2, and ``usb_in_tready`` at 1 in 95% of cycles
     - 0
   * - ``tx_idle_cycles``
     - idle ``mac_tx`` cycles while OUT blocks wait, with fill on, on 7 blocks
       of 118 TCP acknowledgements of 60 bytes
     - 0
   * - ``usb_in_gap_cycles``
     - cycles without a beat inside a block on ``usb_in``
     - 0

Blocks of one datagram can miss these targets (runs/bench-port-figures.rst).
With fill on, blocks of one 60-byte datagram offered back to back and
``mac_tx_tready`` at 1, the OUT path takes about 23 core_clk cycles a block
against the 22.5 in which ``mac_tx`` sends the frame, and ``mac_tx`` is idle
39 cycles in 1,959. With two datagrams a block, or with fill off, it is never
idle. With a datagram limit of 1 and 14-byte frames every two mac_clk cycles,
``mac_rx`` is stalled 981 mac_clk cycles in 600 frames, at ``DESC_DEPTH`` 16
and 30 alike, and with 60-byte frames it is never stalled.

Descriptor queues
-----------------

``DESC_DEPTH`` sets the entries of the descriptor queue in each direction. It
is planned at 24, and 16 to 30 are accepted. Both queues are built of flops.

In the IN path the queue holds the descriptors of new datagrams while the NDP
of the closing block is read out of the single-port IN pointer table, at
about one entry per cycle. A full block of 128 entries keeps the table busy
for 128 cycles (116 ns). The fastest that datagrams can arrive is a 14-byte
frame every two ``mac_clk`` cycles (5.12 ns), and 116 / 5.12 = 22.7
descriptors can arrive during the readout. A depth of 24 holds them all.

At a depth of 16, ``in_block`` stalls for the last 38 cycles of such a
readout, and the RX FIFO takes the MAC words of that time, about 14 of its 64
words. The MAC port is not stalled, but less of the FIFO is left for other
delays, so the margin for small frames shrinks with the depth. At 30 the queue
covers a readout of 169 cycles. The top-level bench must pass at both ends of
the range.

In the OUT path the queue carries each datagram's sums from the summing read
to the forwarding read, and the summing read can run up to ``DESC_DEPTH``
datagrams ahead. At 60-byte datagrams with fill, a full queue of 24 keeps the
forwarding read busy for about 180 cycles while the walker moves to the next
NDP or block.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle 1.6 times as wide as it is tall, sized so that the
macros and cells fill 56% of the core at the floorplan. The macros take
13,110 um\ :sup:`2` (8 x 16.72 x 84 um, 2 x 16.72 x 42 um and
2 x 8.36 x 28 um). The core area, width and height are

.. math::

   A = \frac{13\,110\ \mu m^2 + A_{cells}}{0.56}, \qquad
   W = \sqrt{1.6\,A}, \qquad H = \frac{W}{1.6}

where the cell area A\ :sub:`cells` is taken from the first synthesis (see
the runs). The outline is fixed at RTL freeze. W must be at least the 210 um
of two banks lying side by side with a pointer table, plus their halos, which
the planned rows needed.

Macros and logic
~~~~~~~~~~~~~~~~

The supply enters only at the north and south edges, and the SRAM current must
enter near those edges (see `Power grid and IR drop`_). This set the planned
macro placement.

- The eight 256x128 banks lie in rows against the north and south edges, with
  their pins facing the core. The assembly buffer forms two rows of two along
  the north edge, placed R90 (pins down). The parse buffer forms two rows of
  two along the south edge, placed R270 (pins up). R90 and MXR90 would both
  turn the south banks' pins toward the die edge.
- The two rows of a band are offset so that their pins use different M5
  tracks, and the inner row leaves a channel for the pin nets of the outer
  row. A detailed-route trial of the macro pins at the first floorplan must
  show that the pins can be reached. If they cannot, the banks stand upright
  in columns, and the IR target is then out of reach.

The detailed-route trial found no access point on any pin of a rotated
``fakeram``, while the same macro routes cleanly at R0 and MY. Every signal
pin is a 24 nm M4 square inside the macro's M1 to M4 obstruction, and turned
by 90 degrees it faces M4's wrong way. The banks therefore stand upright, and
every macro stands against the north or south edge, so that its current
enters the grid near the feeds.

- The assembly banks stand against the north edge in the west half, next to
  the drain and the ``usb_in`` pins. The parse banks stand against the south
  edge east of the middle. An upright bank is 84 um tall, more than half the
  core, so the two groups take separate x ranges.
- Each group is two back-to-back pairs, R0 (pins west) beside MY (pins east),
  with a 16 um channel between the pairs and the logic at the outer faces.
- The IN pointer table and the RX FIFO stand side by side against the north
  edge at the east end, the FIFO nearest the ``mac_rx`` pins. The OUT pointer
  table and the TX FIFO stand against the south edge at the east end in the
  same way. All four are R0 with their pins west, the FIFOs 10 um east of
  the pointer tables. No macro stands in the middle of the height.
- The MAC-side logic (``rx_port``, ``tx_port`` and the FIFOs' ``mac_clk``
  sides) lies in the east strip between the two corners. The IN path runs
  from the RX FIFO westward through the north half to the assembly banks and
  the drain on the west edge. The OUT path runs from the landing at the west
  edge through the parse banks to the TX FIFO. ``ctl_regs`` and
  ``ncm_stats`` sit near the west edge between the two paths.
- Every macro, the register files included, lies under at least two M7 strap
  pairs. The floorplan places each FIFO at the east edge and moves it west
  until two pairs cross it.

The macros block M1 to M4 only. The straps and signals on M5 to M7 pass over
them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Signal pins
     - Position
   * - west
     - ``usb_in_*``
     - 148
     - upper half of the logic band
   * - west
     - ``usb_out_*``
     - 148
     - lower half of the logic band
   * - east
     - ``mac_rx_*``
     - 76
     - upper half, below the north-east corner's macros
   * - east
     - ``mac_tx_*``
     - 76
     - lower half, above the south-east corner's macros
   * - south
     - clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 38
     - in a gap left in the south bank rows
   * - north and south
     - VDD, VSS
     - M7 strap ends
     - every strap

The north edge has no signal pins. At the M4 pitch of 0.048 um, 148 pins
need 7.1 um of edge, far less than half the logic band.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails on every row. Vertical M7 straps cross the rails
and join them through single-cut via stacks, and horizontal M6 straps over the
logic tie the M7 straps together. Over the macros, M6 straps join the macro
grid to the M7 straps. VDD and VSS straps are paired, and together they take at most 25% of
the tracks on M6 and on M7. The block's supply pins are the M7 strap ends at
the north and south edges only, and sign-off feeds the grid where the chip
top does.

The strap width follows from the track share. M6 and M7 metal is at most
0.544 um wide and needs 0.072 um of spacing beside wide metal, so a strap
blocks 0.544 + 2 x 0.072 = 0.688 um, which is 11 tracks of 0.064 um. A
VDD-VSS pair blocks 22 tracks, and at 25% the pair repeats every 88 tracks
(5.63 um). Each rail's metal then covers f = 0.544 / 5.63, about 0.10 of the
width.

A sheet fed at two opposite edges and evenly loaded drops

.. math::

   V = \frac{I \, R_s \, H}{8 \, W \, f}

With the M7 sheet resistance R\ :sub:`s` of 0.40 ohm per square (the kit's
12.5 ohm per um at the minimum width of 0.032 um), H / W = 1 / 1.6 and
f = 0.10, this is 0.31 ohm times the current. The target of 3% of 0.7 V
(21 mV) then allows about 67 mA per rail, or 47 mW. The SRAM estimates alone
come to 59 mW (8 x 6 + 2 x 3.5 + 2 x 2 mW), so an evenly loaded block cannot
meet the target, and the SRAM current must enter near the edges.

The first full pass measured 89.1 mW on the workload at the typical corner,
66.4 mW of it in the macros and 22.7 mW in the logic (clock 12.1, registers
7.5, combinational 3.1), against the 10 mW of logic planned. The flop clock
pins alone take 3.9 mW when clocked every cycle, so the plan's logic budget
is out of reach at 15,300 flops. Logic power is reduced where the power
report shows waste (tree wire and buffers, hold cells), but every IR
candidate is judged at the measured power, never at a lower figure.

At 127 mA per rail against the 67 mA that an evenly loaded sheet allows, the
load must be drawn near the feeds, and what is drawn in the middle must be
small and well spread. This is why every macro stands against the north or
south edge. The first pass read 8.83% at the RX FIFO, a register file then in
the middle of the east column under a single strap of each net.

Sign-off ties all supply pins of a macro to one node, so an upright bank
against an edge counts as drawing its current at that edge. With its current
spread over its 84 um height, an upright bank draws part of it far from the
edge, and the four assembly banks alone (34.3 mA per rail over 82.9 um of
width) then drop about 26 to 40 mV (3.7% to 5.7%) at their inner ends. Each
IR candidate is therefore estimated both ways, and both figures are recorded
in the runs. Sign-off's figure decides sign-off. Where the spread estimate is
over 3%, the drop that the chip top inherits is stated as a weakness.

Over each macro, M5 stripes cross its M4 supply pins, and M6 straps join
them to the M7 straps, with via arrays at every crossing. An M6 strap may run
up to 1 um past the macro's edge to reach an M7 strap there.

Over the logic, the M6 mesh ties the M7 straps together, so that the current
of the logic between the macros (the channel between the parse-bank pairs,
the east strip) spreads over more straps than those above it. Each mesh strap
is 0.288 um wide and centred on a rail of its own net, so that it covers no
via stack of the other net, whose pads stand on the rails 0.27 um away. Two
straps of each net repeat every 8.64 um, which is 16 rail pairs and 135 M6
tracks, so every strap lies within 4 nm of a track, where it is snapped.
pdngen builds the mesh as a grid of its own, in the same call as the core
grid, and stops it at the macros: a second call finds the via stacks of the
first on the mesh's rails and draws no mesh over the rows. Where a mesh row
crosses the 0.18 um channel between two abutting banks under an M7 strap,
pdngen leaves a 38 nm piece, which is narrower than the kit's minimum
horizontal M6 width of 44 nm and joins the strap to nothing else. The
power-grid stage removes these pieces with their V6 cuts. Together with the
macro grid the mesh takes about 20% of the M6 tracks. M3 to M5 carry no
supply metal over the logic other than the pads of the via stacks. The
power-grid stage compares the grid with this plan (the strap pairs at their
planned edges over the full height, every mesh row with metal over the
logic, M6 supply metal over the logic only on the mesh rows, and no M3 to M5
supply metal over the logic) and fails on any difference.

The rails take their current only from the stacks, one every 5.44 um along
each rail. Where a macro's halo cuts a rail off, the rail runs past its last
stack as a dead end of up to 4.6 um, where M1 and M2 together have about
28 ohm per um. The clock tree's drivers switch on every cycle, and its trunk
buffers draw 15 to 28 uW each, so they stand where the rails can feed them
(see Clocking). Sign-off read 2.10% on VDD and 2.20% on VSS in full run 13
(runs/full-13.rst), both at the RX register file.

The via stacks leave pads on M3 to M6 at each rail under a strap. Where the
128-bit buses run, these pads cost horizontal routing. The stacks are
single-cut for this reason, and the first floorplan includes a global-route
trial with the real grid. Signals route on M2 to M7, and nothing is drawn
above M7.

Clocking
~~~~~~~~

Both clocks enter at the south edge. The ``core_clk`` tree serves the logic
band, the eight banks, both pointer tables and the core sides of the FIFOs.
The ``mac_clk`` domain holds only ``rx_port``, ``tx_port``, the MAC sides of
the FIFOs and their synchronizers, all at the east end next to the MAC pins,
so its tree runs from the south edge to the east end only. Clock gates are ICG
cells whose test enable is ``scan_en``. Clock nets are routed on M4 to M7.

Each clock gate stands at the centre of its registers, and its branch is
built below it. Gated and free branches are balanced to one insertion delay,
except the macros' clock pins. The SRAM views are typical only and ask 50 ps
of hold at every input, also at FF, which a flop driving the pin directly
does not give (43 to 58 ps of clock to output at FF). The macros' branches
are therefore built early by about that hold time. Their outputs keep about
196 ps of hold margin, and the flop-to-macro paths are short enough to spare
the setup time.

A tree buffer stands within 10 um of the box of the pins that it drives,
wherever its branch point would fall on a macro, so that the long wire of a
branch that spans a bank pair is the one above the split, into a few buffer
pins, and not a leaf into registers. Where a buffer still drives registers on
both sides of a macro, the registers across the macro get a copy of the
buffer of their own at their centre, fed from the same net, so that no leaf
wire runs round a bank; registers more than 40 um from their buffer get one
in the same way. A clock gate whose registers stay late after the
balancing hangs higher on the free-running tree, and a leaf buffer that also
drives other buffers takes its balancing delay ahead of its registers alone.
Leaf buffers are sized to what their
registers need (35 ps of slew at the slow corner before routing), and the
tree has no dummy loads: the leaves are balanced with delay cells instead.
This keeps the tree's power, most of it in the east strip, out of the IR
budget where it buys nothing.

Once the tree is built, each of its drivers stands where both of its rails
feed it from near by: its feed length, the rail length from its centre to
the stacks on either side taken in parallel (or to the last stack on a dead
end), is at most a quarter of the strap pitch, 1.36 um, which is the figure
half-way between two stacks. A driver of at least 10 uW (slow corner,
placement estimate) also draws from stacks that no other such driver uses.
A driver that breaks either rule moves to the nearest free place within
4 um and 8 rows that keeps both, and the other cells are legalized round the
drivers. In full run 13 this moved 357 of the 3,663 drivers, by 1.3 um on
average and at most 5.3 um; three heavy drivers found no such place and
stayed where they were.

After routing at the slow corner the skew must be within 50 ps on each clock
and within 45.5 ps (5% of the period) at the port registers, and the clock
slew within 60 ps at the typical corner at every clock pin. The tree is
balanced on the placement estimate, and the routed wires move both ends of
the spread. The ECO stage therefore times the routed tree on its extracted
parasitics. A leaf whose registers end more than 45 ps after the clock's
earliest register moves onto the net of a timely leaf within 20 um below the
same clock gate, and a leaf that starts more than 45 ps before the latest
takes up to two delay cells ahead of it. A tree that meets
them needs few hold cells, because a flop's output reaches the next scan
input with about its clock-to-output delay to spare.

Test
----

The block has full scan with synchronous reset. Flops are mapped to the QN
types that have scan twins, and are swapped to the library's SDFH scan cells
after synthesis. The chains are stitched by placement, and the registers of
a clock gate with at least 32 of them stay together on one stretch of a
chain, so that each scan hop is short and shares a leaf of the tree. Each
stretch, and each slice of the walk, covers the registers on one side of the
macros before those on the next, so that a hop crosses a bank only between
two sides and not on every row of the walk. There are 16 chains,
14 on ``core_clk`` (``scan_in`` and ``scan_out`` bits 0 to 13) and 2 on
``mac_clk`` (bits 14 and 15). A chain does not mix clocks and never ends on the
first flop of a synchronizer. The ``mac_clk`` chains hold the port registers,
the MAC sides of both FIFOs with the per-word flags of the RX FIFO, and the
synchronizers of that domain. The SRAMs are not scanned. Shift runs at 100 MHz
in both domains, and a scan shift simulation runs through all chains.
