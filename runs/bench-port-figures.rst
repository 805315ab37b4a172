Bench: port figures and clock ratios
====================================

The interface and the specification state a few figures that are seen only at
the ports: how many ``usb_out`` beats the port registers take before
``usb_out_tready`` falls, ``mac_tx`` idle cycles on blocks of one datagram,
``mac_rx`` stalls with a datagram limit of 1, the idle timeout measured from
``mac_rx`` to ``usb_in``, and the clock periods at which the engine works.
This record gives the runs that measured them, with ``DESC_DEPTH`` 16 unless
stated. The figures below are from the latest run, on the RTL of commit
40b99bd (release 1.5), with the twelve runs of ``tb/runs.json`` and the
``timeout`` case that counts the datagrams of each block. Two earlier runs,
on the RTL of 9d82f5e and of 4270ce1 (whose ``in_check`` computes its verdict
whatever the verify setting) with eleven runs in ``tb/runs.json``, read the
same verdicts and the same directed figures but the idle timeout, which that
case then measured without the count (Notes), and mac_tx gap cycles of
4,041, 103,138 and 267,507 at the three pairs that show gaps.

``tests/ports/run.sh`` makes both parts. ``ratios`` runs every entry of
``tb/runs.json`` of the top-level testbench at nine pairs of clock periods
(``+period_ns`` and ``+mac_period_ns``), inside ``mac_tx_gap_tb``, which
counts the ``mac_clk`` cycles without ``mac_tx_tvalid`` between a frame's
first and last beat. ``figures`` runs the directed cases of
``port_figures_tb`` at the rated clocks (0.909 ns and 2.56 ns). Each case
checks its own outcome and ends with ``BENCH PASS``. The builds are Verilator
5.046, as sign-off's bench check builds them, with the kit's SRAM models
corrected to a plain write. The latest run of the whole script took 4 min
54 s of wall time on 4 threads, builds included.

Clock ratios
------------

.. list-table::
   :header-rows: 1

   * - core_clk, mac_clk (ns)
     - Runs passed
     - mac_tx gap cycles
     - Workload figures (rx_stall, tx_idle, usb_in_gap)
   * - 0.909, 2.56 (rated)
     - 12 of 12
     - 0
     - 0, 0, 0
   * - 0.909, 0.909
     - 12 of 12
     - 0
     - 0, 0, 0
   * - 2.56, 2.56
     - 12 of 12
     - 0
     - 0, 0, 0
   * - 10, 10
     - 12 of 12
     - 0
     - 0, 0, 0
   * - 0.5, 2.56
     - 12 of 12
     - 0
     - 0, 0, 0
   * - 0.909, 9
     - 12 of 12
     - 0
     - 0, 0, 0
   * - 0.909, 0.853
     - 12 of 12
     - 4,076
     - 738, 0, 0
   * - 2.5, 1.0
     - 11 of 12
     - 102,490
     - 13,771, 8,674, 0
   * - 5, 1.0
     - 11 of 12
     - 272,414
     - 19,757, 26,428, 0

Where ``mac_clk`` is faster than ``core_clk``, ``mac_tx`` frames have gaps
in every run that sends frames. Where it is not, no gap was seen. The
workload's figures hold only where the FIFO's core side is faster than the
line, so they are targets at the rated clocks alone.

The one failing run at 2.5 and 5 ns against 1 ns is ``reset_core``, with
``mac_tx: aborted frame of 9 bytes outside a core reset``. Its episode with
every output stalled asserts ``core_rst_n`` while ``mac_tx`` holds a beat.
``tx_port`` presents that beat, and the abort beat after it, once the bench
raises ``mac_tx_tready`` after the reset. The trace at 2.5 ns against 1 ns
shows the release at 45,658.5 ns, the held beat at 45,659.9 ns and the abort
at 45,660.9 ns, as the interface's reset table states. The bench accepts an
abort only for 64 ``mac_clk`` cycles after the reset starts, and at these
ratios the reset (24 ``core_clk`` cycles) is itself longer than 64 ns. The
failure is the bench's window, not the engine, but these two pairs are not
counted as passed.

Directed figures
----------------

.. list-table::
   :header-rows: 1

   * - Case (``+case=`` and options)
     - Figure
   * - ``config_hold``
     - a one-beat request (command 0x02) while a block waits on ``usb_in``,
       then a one-beat settings write and an OUT block: 3 beats taken, the
       request and 2 more. The frame that arrived meanwhile is in an NTB16
       block, the first response shows the old format and the second the new.
   * - ``land_full``
     - both parse halves busy (``mac_tx_tready`` 0): 2 beats of the next block
       taken. With a one-beat configuration packet ahead of it: 3 beats, the
       packet and the block's first 2.
   * - ``tx_idle +datagrams=1 +fill=1``
     - 240 blocks of one 60-byte IPv4/UDP datagram, back to back,
       ``mac_tx_tready`` 1: 39 idle cycles in 1,959 ``mac_clk`` cycles,
       23.0 ``core_clk`` cycles a block
   * - ``tx_idle +datagrams=2 +fill=1``
     - 0 idle cycles in 3,840
   * - ``tx_idle +datagrams=1 +fill=0``
     - 0 idle cycles in 1,920
   * - ``tx_idle +datagrams=1 +fill=1 +pace``
     - ``mac_tx`` paced to line rate: 0 idle cycles in 2,517
   * - ``rx_stall +length=14 +limit=1``
     - 600 frames, one every two ``mac_clk`` cycles: 981 stalled cycles, at
       ``DESC_DEPTH`` 16 and 30 alike
   * - ``rx_stall +length=60 +limit=1``
     - 0 stalled cycles, at 16 and 30
   * - ``rx_stall +length=14 +limit=128``
     - 0 stalled cycles, at 16 and 30
   * - ``timeout``
     - at ``DESC_DEPTH`` 16 and 30 alike: 960 blocks of 1 to 32 datagrams of
       14 to 1,518 bytes, timeouts 1, 2, 3, 6 and 64, both formats, divisors
       of 1 to 16 bytes, ``mac_rx_tvalid`` at 100% and 30%. The 777 blocks
       whose first word reached ``mac_rx`` after the last beat of every
       earlier ``usb_in`` packet: first ``usb_in`` beat 38.45 + n to 39.45 + n ``core_clk``
       periods (39 + n to 40 + n edges) beyond timeout x 16 after the last
       ``mac_rx`` word, n the block's datagrams. The other 183: up to
       140.93 + n
   * - ``flush_empty``
     - a flush of an empty block, then a frame: no block in 5,000 cycles, and
       the next flush sends it alone
   * - ``block_length0``
     - an NTH16 block length of 0: ``out_bad_blocks`` +1, no datagram sent
   * - ``flags_high``
     - flags written as 0xF2: response byte 2 reads 0x02
   * - ``checksum``
     - verify and drop on: a field of 0xFFFF or 0 where 0 is computed passes,
       a 10-byte TCP and a 4-byte UDP payload fail, and short payloads whose
       sum is 0xFFFF pass; ``in_csum_errors`` +3
   * - ``tuser_other``
     - ``usb_out_tuser`` at 1 on a block's later beats and at 0 on a
       configuration packet's second beat, and ``mac_rx_tuser`` at 1 on a
       frame's earlier beats, change nothing
   * - ``in_blocks``
     - a block held on ``usb_in``, a second one closed, then a request: the
       response goes between them and counts one block

Notes on the figures
--------------------

The ``mac_tx`` idle count depends on where the datagrams start in their
blocks. This bench places its UDP datagrams at offset 12, and reads 39 idle
cycles in 1,959 at about 23 ``core_clk`` cycles a block, against the 22.5
cycles in which ``mac_tx`` sends a 60-byte frame with ``mac_tx_tready`` at 1.

For the idle timeout, the close reads the block's pointer-table entries one
a cycle to write the NDP before the drain starts, so the figure grows by one
``core_clk`` cycle a datagram; the interface gives 38.4 + n to 39.5 + n
periods. A block whose first frame arrives while an earlier packet is still
on ``usb_in`` waits behind it, and the interface gives no window for it. The
earlier runs measured blocks of one or two datagrams without the count and
read 39.48 to 41.43 periods.

With a busy parse buffer, a configuration packet ahead of the waiting block
is not held. It is taken and applied, and the block's first two beats then
fill the port registers.

Not checked here: clock pairs other than the nine above, and the gate-level
netlists.
