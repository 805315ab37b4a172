NCM engine interface
====================

``ncm_engine`` packs Ethernet frames from the 25GbE MAC into USB CDC-NCM
transfer blocks for the host (IN), and sends the datagrams of the host's
blocks to the MAC (OUT). This document specifies what you see at its ports,
which is enough to verify the block from. Every number that verification
needs is given here once.

Ports
-----

Every stream is AXI4-Stream. ``tkeep`` is contiguous from byte 0 and is partial
only on the last beat of a packet. Byte 0 of a beat is ``tdata[7:0]``, and
multi-byte fields are little-endian. Every output is driven by a flop and every
input goes to a flop, so no combinational path crosses the block.

At the rated clocks, ``mac_tx_tvalid`` stays 1 from a frame's first beat to
its last. It also did so at 1:1, with ``core_clk`` at 0.5 ns and with
``mac_clk`` at 9 ns. When ``mac_clk`` runs faster than ``core_clk`` (0.853 ns
against 0.909 ns, for example), ``mac_tx`` frames have gaps, which many MAC
transmit interfaces take as an underrun (runs/bench-port-figures.rst).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Use
   * - ``usb_in_tdata``, ``usb_in_tkeep``
     - 128, 16
     - out
     - core_clk
     - finished IN blocks and response packets
   * - ``usb_in_tlast``, ``usb_in_tuser``, ``usb_in_tvalid``
     - 1 each
     - out
     - core_clk
     - ``tuser`` is 1 on every beat of a response packet
   * - ``usb_in_tready``
     - 1
     - in
     - core_clk
     -
   * - ``usb_out_tdata``, ``usb_out_tkeep``
     - 128, 16
     - in
     - core_clk
     - OUT blocks and configuration packets
   * - ``usb_out_tlast``, ``usb_out_tuser``, ``usb_out_tvalid``
     - 1 each
     - in
     - core_clk
     - ``tuser`` on the first beat marks a configuration packet, and is
       ignored on other beats
   * - ``usb_out_tready``
     - 1
     - out
     - core_clk
     -
   * - ``mac_rx_tdata``, ``mac_rx_tkeep``
     - 64, 8
     - in
     - mac_clk
     - received Ethernet frames, without FCS
   * - ``mac_rx_tlast``, ``mac_rx_tuser``, ``mac_rx_tvalid``
     - 1 each
     - in
     - mac_clk
     - ``tuser`` on the last beat marks a frame that the MAC found bad, and
       is ignored on other beats
   * - ``mac_rx_tready``
     - 1
     - out
     - mac_clk
     -
   * - ``mac_tx_tdata``, ``mac_tx_tkeep``
     - 64, 8
     - out
     - mac_clk
     - frames to send, without FCS
   * - ``mac_tx_tlast``, ``mac_tx_tuser``, ``mac_tx_tvalid``
     - 1 each
     - out
     - mac_clk
     - ``tuser`` on the last beat aborts the frame
   * - ``mac_tx_tready``
     - 1
     - in
     - mac_clk
     -
   * - ``core_clk``, ``mac_clk``
     - 1 each
     - in
     -
     - 1.1 GHz and 390.625 MHz, asynchronous to each other
   * - ``core_rst_n``, ``mac_rst_n``
     - 1 each
     - in
     -
     - active-low resets, asserted asynchronously
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -
     - both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     -
     - chains 0 to 13 on core_clk, 14 and 15 on mac_clk

Block formats
-------------

The engine follows the NTB formats of the USB CDC-NCM specification (Network
Control Model subclass, revision 1.0, section 3). The fields that it writes
and checks are these.

.. list-table:: NTH16 (12 bytes) and NTH32 (16 bytes)
   :header-rows: 1

   * - Field
     - NTH16 offset, size
     - NTH32 offset, size
     - IN value
   * - signature
     - 0, 4
     - 0, 4
     - ``NCMH`` (0x484D434E) or ``ncmh`` (0x686D636E)
   * - header length
     - 4, 2
     - 4, 2
     - 12 or 16
   * - sequence
     - 6, 2
     - 6, 2
     - 0 for the first block after reset, then +1 for each block (wraps)
   * - block length
     - 8, 2
     - 8, 4
     - bytes from the NTH to the end of the NDP
   * - NDP index
     - 10, 2
     - 12, 4
     - offset of the NDP

.. list-table:: NDP16 and NDP32
   :header-rows: 1

   * - Field
     - NDP16 offset, size
     - NDP32 offset, size
     - IN value
   * - signature
     - 0, 4
     - 0, 4
     - ``NCM0`` (0x304D434E) or ``ncm0`` (0x306D636E)
   * - length
     - 4, 2
     - 4, 2
     - header plus entries plus the zero entry: 8 + 4 (n + 1) or 16 + 8 (n + 1)
   * - reserved
     - none
     - 6, 2
     - 0
   * - next NDP index
     - 6, 2
     - 8, 4
     - 0
   * - reserved
     - none
     - 12, 4
     - 0
   * - entries
     - 8, 4 each
     - 16, 8 each
     - datagram index then datagram length (2 bytes each, or 4 bytes each),
       then one entry of zeros

IN block layout
---------------

An IN block is built in one 8 KB half of the assembly buffer as rows of 16
bytes. You can verify every byte of it from these rules.

#. The NTH is at offset 0.
#. The first datagram starts at the smallest offset that is at least the
   header length and equals the remainder modulo the divisor.
#. Each next datagram starts at the smallest offset that is at least the end
   of the one before and equals the remainder modulo the divisor.
#. Bytes between the header and the first datagram, between datagrams, and
   after the last datagram up to the next 16-byte boundary are 0.
#. The NDP starts at the first 16-byte boundary at or after the end of the
   last datagram. Its entries list the datagrams in arrival order.
#. The block length is the NDP's offset plus its length. The block is sent
   on ``usb_in`` as consecutive beats from offset 0, with ``tlast`` and a
   partial ``tkeep`` on the beat that holds the last byte, and no gap between
   beats while ``usb_in_tready`` is 1.

A block closes at the first of these events, between datagrams:

- The room rule. After a datagram is committed with end offset E and n
  datagrams in the block, the block closes when
  ``roundup16(align(E) + 1518) + ndp_length(n + 1) > in_max_block``, where
  ``align(E)`` is the next datagram's start offset by rule 3 and
  ``ndp_length(k)`` is 8 + 4 (k + 1) for NDP16 and 16 + 8 (k + 1) for NDP32.
  A frame therefore always fits in the block that it starts in.
- The datagram limit is reached.
- The idle timeout. It expires when the block holds at least one datagram,
  no frame is being written into it, and ``timeout`` x 16 core_clk cycles
  have passed since its last datagram was committed. A timeout of 0 disables
  this rule. The commit is not seen at the ports. At the rated clocks, with
  ``usb_in_tready`` at 1 and every earlier packet sent on ``usb_in`` by the
  time ``mac_rx`` accepts the block's first word, the block's first beat is
  accepted 38.4 + n to 39.5 + n core_clk periods beyond ``timeout`` x 16
  after ``mac_rx`` accepts the last word of its last frame, where n is the
  number of datagrams in the block (runs/bench-port-figures.rst).
- A flush command, once no frame is being written into the block.

An empty block is never sent. The settings that a block uses (format,
maximum size, divisor, remainder, limit, timeout, verify and drop) are
copied when its first datagram starts, and stay with that buffer half until
the block has been sent.

IN frame handling
-----------------

Frames of 14 to 1,518 bytes are placed. A frame is rewound, so that it leaves
no trace in the block, and counted, in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - ``mac_rx_tuser`` is 1 on its last beat
     - ``in_drop_mac``
   * - it is longer than 1,518 bytes (cut at 1,518, the rest discarded up
       to its ``tlast``) or shorter than 14 bytes
     - ``in_drop_length``
   * - verify and drop are both on and a checksum fails
     - ``in_csum_errors``
   * - it was cut by a FIFO flush (a reset)
     - ``in_drop_reset``

A failing checksum is counted in ``in_csum_errors`` whenever verify is on,
and the frame is kept when drop is off. A frame that meets several cases is
counted once, by the first that applies in this order: cut by a flush, MAC
error, length, checksum. Whole frames still inside the RX FIFO when it is
flushed are lost without a count.

A flush command that arrives while a frame is being written into an empty
block closes that block after the frame, as a block of one datagram. If that
frame is dropped instead, the block stays empty and the command is
discarded. A flush command that finds the open block empty and no frame
being written is discarded too, so it never closes a later frame's block.

Checksum rules
--------------

A frame is parsed as Ethernet II with at most one VLAN tag (TPID 0x8100).
The rules below apply to IPv4 (EtherType 0x0800). Any other frame is neither
checked nor filled.

- The IPv4 header is valid when its version is 4, its IHL is 5 to 15, and its
  total length is at least IHL x 4 and fits in the frame. Options are covered
  by the header checksum. A frame whose IPv4 header is not valid fails
  verification and is forwarded unchanged by fill.
- The TCP (protocol 6) or UDP (protocol 17) checksum covers the pseudo-header
  and the IPv4 payload of total length minus IHL x 4 bytes. Bytes after the
  IPv4 total length (Ethernet padding) are ignored.
- A fragment (MF set or a non-zero fragment offset) has only its header
  checksum checked or filled.
- In verify, a checksum passes when the one's complement sum of the bytes
  that it covers, its field included, is 0xFFFF. A field of 0xFFFF thus
  passes where 0 is computed, and a TCP or UDP payload too short to hold its
  field (under 18 or 8 bytes) is summed the same way and normally fails.
- In verify, a UDP checksum of 0 means none and passes.
- In fill, the engine replaces the header checksum, and for TCP and UDP the
  L4 checksum, with the computed values. A UDP result of 0 is sent as 0xFFFF.
  The L4 checksum is filled only when the IPv4 payload holds its field, that
  is at least 18 bytes for TCP and 8 bytes for UDP.

Configuration packet
--------------------

A configuration packet is an OUT packet whose first beat has
``usb_out_tuser`` at 1. Only its first beat is read. It takes effect when its
last beat is accepted or, if that beat is accepted behind an OUT packet that
waits for a free parse half, when ``usb_out_tready`` rises again. If a response
is still waiting to be sent at that moment, it takes effect when that response
has started, at a moment left free from when at most four ``usb_in`` beats lie
ahead of its first beat until that beat is presented. Its bytes are:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Meaning
   * - 0
     - command
     - Bit 0 writes the settings in bytes 2 to 9, bit 1 requests a response
       packet and bit 2 flushes the open IN block. Other bits are ignored.
   * - 1
     - tag
     - returned in the response packet
   * - 2
     - flags
     - bit 0 format (0 NTB16, 1 NTB32), bit 1 verify, bit 2 drop, bit 3 fill.
       Bits 7:4 are ignored and read as 0 in a response.
   * - 3
     - divisor
     - log2 of the divisor, 0 to 6 (1 to 64 bytes). Larger values give 6.
   * - 4, 5
     - in_max_block
     - 2,048 to 8,192 bytes. Bits 3:0 are ignored and the value is clamped to
       the range.
   * - 6
     - remainder
     - taken modulo the divisor
   * - 7
     - datagram limit
     - 1 to 128. A value of 0 gives 1 and larger values give 128.
   * - 8, 9
     - timeout
     - idle timeout in units of 16 core_clk cycles, 0 for none
   * - 10 to 15
     - reserved
     - ignored

.. list-table:: Settings after reset
   :header-rows: 1

   * - Setting
     - Value
   * - format
     - NTB16
   * - verify, drop, fill
     - 1, 0, 0
   * - divisor
     - 4 bytes (log2 2)
   * - in_max_block
     - 8,192
   * - remainder
     - 0
   * - datagram limit
     - 128
   * - timeout
     - 64 (1,024 cycles)

The settings apply to every OUT block that follows the configuration packet
on the stream, and to every IN block whose first datagram starts after the
packet has taken effect. A configuration packet that waits for a response
is held at its last beat, so ``usb_out_tready`` falls after that beat and at
most one more, and an IN frame that arrives meanwhile goes into a block with
the old settings. Every request is answered in order.

Response packet
---------------

A response packet is sent on ``usb_in`` between blocks, never inside one. It
has four beats of 16 bytes, with ``tuser`` at 1 on all of them and ``tlast``
on the fourth. When one configuration packet asks for both a flush and a
response, the order of the flushed block and the response is free, and the
counters in the response count the block only if it went first. Beats 1 to 3 hold twelve 32-bit counters, four per beat, with
counter 0 at bytes 0 to 3 of beat 1.

.. list-table:: Response beat 0
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x81
   * - 1
     - the tag of the request
   * - 2 to 9
     - the settings in force, in the layout of the configuration packet after
       clamping
   * - 10 to 15
     - 0

.. list-table:: Counters
   :header-rows: 1

   * - Number
     - Name
     - Counts
   * - 0
     - ``rx_frames``
     - frame ends taken from the RX FIFO, cut frames included
   * - 1
     - ``in_datagrams``
     - datagrams committed to IN blocks
   * - 2
     - ``in_blocks``
     - IN blocks started on ``usb_in``, so every block ahead of a response
       on the stream is included in it
   * - 3
     - ``in_drop_mac``
     - frames dropped for ``mac_rx_tuser``
   * - 4
     - ``in_csum_errors``
     - frames that failed verification
   * - 5
     - ``in_drop_length``
     - frames dropped for their length
   * - 6
     - ``in_drop_reset``
     - frames cut by a FIFO flush
   * - 7
     - ``out_blocks``
     - OUT blocks that pass the landing checks (NTH and packet length); a
       block abandoned later for its NDP counts here and in ``out_bad_blocks``
   * - 8
     - ``out_datagrams``
     - datagrams sent whole to the TX FIFO
   * - 9
     - ``out_bad_blocks``
     - OUT blocks abandoned for a bad NTH or NDP
   * - 10
     - ``out_drop``
     - OUT datagrams dropped for a bad entry, or cut by a FIFO flush
   * - 11
     - ``config_packets``
     - configuration packets taken

Counters are 32 bits, wrap, and are cleared only by ``core_rst_n``. The
counters are sampled in the cycle in which the response starts. An event
counted in that cycle appears in the next response.

OUT block handling
------------------

An OUT block is one OUT packet of at most 8,192 bytes. It lands in the free
half of the parse buffer. These checks are made, and a failing block is
abandoned and counted in ``out_bad_blocks`` after the datagrams already
queued from it have been sent:

- The NTH signature and header length match the format in force for the
  block.
- The block length is at least the header length, at most 8,192, and at most
  the packet's length. A block length of 0, which USB CDC-NCM 1.0 allows for
  a block ended by a short packet, is not supported. A longer packet is cut
  at 8,192 bytes, its rest is discarded up to ``tlast``, and the block is
  abandoned.
- Each NDP index is a multiple of 4, at least the header length, and the NDP
  lies inside the block. Its signature matches the format. Its length is at
  least 16 (NDP16) or 32 (NDP32) and a multiple of 4 (NDP16) or 8 (NDP32).
- The lengths of the NDPs visited in a block add up to at most the block
  length, so a looped chain is stopped. The datagrams of each NDP visited
  before the stop are sent, so a chain that loops back to itself is walked
  at most block length / NDP length times.

The walk ends at an NDP whose next index is 0. Inside an NDP the entries are
read in order up to the first entry whose index or length is 0, or the end of
the NDP. An entry whose datagram is shorter than 14 or longer than 1,518
bytes, starts before the header's end, or ends beyond the block length, is
dropped and counted in ``out_drop``, and the walk goes on.

Resets
------

Each reset is taken in its own domain by a synchronizer and then acts
synchronously. The minimum assertion of ``core_rst_n`` and of ``mac_rst_n``
is 8 cycles of ``mac_clk`` and 24 cycles of ``core_clk``, which lets every
synchronizer and both FIFO sides see it. A reset of either domain also
empties both FIFOs.

.. list-table::
   :header-rows: 1

   * - Reset
     - IN path
     - OUT path
   * - ``core_rst_n`` alone
     - ``mac_rx_tready`` is 0 during the reset. Afterwards the rest of an
       open frame is discarded up to its ``tlast``.
     - ``mac_tx`` is not reset. An open frame is ended by one beat with
       ``tlast`` and ``tuser`` at 1 (``tkeep`` 0x01, ``tdata`` 0), after a
       beat already presented has been taken.
   * - ``mac_rst_n`` alone
     - the frame that was being written into a block is rewound and counted
       in ``in_drop_reset``
     - the datagram that was being sent is discarded and counted in
       ``out_drop``
   * - both
     - everything restarts empty
     - everything restarts empty

``core_rst_n`` also resets the USB controller's two stream endpoints, and
``mac_rst_n`` resets the MAC, so that every stream restarts at a packet
boundary. While the logic behind a port is in reset, the port accepts no
transfer, so ``mac_rx_tready``, ``usb_out_tready``, ``usb_in_tvalid`` and
``mac_tx_tvalid`` are 0 from the cycle in which the synchronized reset
reaches the logic. The synchronized reset reaches the logic on the third
rising edge of the domain's clock after the port is asserted, and is released
on the third edge after the port is released. The ports on ``mac_clk`` follow
one edge later. So each of these outputs is 0 from at most the fourth edge of
its clock after the reset port is asserted until the reset ends. A transfer
offered in the first cycle after the reset ends is taken normally. Settings and counters return to their reset values only
with ``core_rst_n``.
