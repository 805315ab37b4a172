NCM engine design review
========================

The plan of ``ncm_engine`` was reviewed against its requirements before design
work started, by working concrete cases through it and recomputing its
budgets. Every fault found was fixed in the plan, which is now the *NCM engine
specification*. A second review of the fixed plan found four further cases,
listed as A to D. Case E follows from the upright fallback that the first
floorplan trial forced. A third review, after the first full pass, recomputed
the budgets of the revised floorplan, grid and clocking against the measured
runs and found cases F to H. The table gives each failing case, its severity,
the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A legal M7 strap (0.544 um wide, 0.072 um spacing) blocks 11 tracks,
       so 25% of the tracks gives each rail only 0.10 of the width. Fed at the
       north and south edges, an evenly loaded block then allows 47 mW for a
       3% drop, and the SRAMs alone take 59 mW. Upright banks give about
       5.4%.
     - high
     - The banks lie in rows against the north and south edges, the logic is
       budgeted at 10 mW, the straps are paired and wide, and the supply pins
       are the M7 strap ends on those two edges only.
     - IR estimate of the floorplan trials (runs/floorplan-ir.rst: 2.43%
       with the planned rows; the upright fallback is estimated in its own
       record), the strap track share printed by the power-grid stage, and
       the IR check of every full sign-off run. Sign-off's first figure
       (runs/full-01.rst, upright fallback): 8.84% on VDD and 8.69% on VSS
       at 88.9 mW, of which 22.5 mW in the logic against the 10 mW budgeted;
       not met. The grid study on that layout (runs/ir-grid-study.rst)
       reached 3.79% / 4.00% at best with an M6 mesh and a bridged M5
       column, limited by the M7 straps over the east column. Full run 10,
       with no M3 to M6 supply metal over the logic, missed at 3.17% /
       3.30%; full run 11, with the M6 mesh over the logic, met at 2.64% /
       2.73% (runs/full-11.rst); full run 12, with the grid's DRC fixes,
       missed on VDD at 3.10% (runs/full-12.rst), at clock trunk buffers on a
       rail's dead end; full run 13, with the clock tree's drivers moved
       beside the stacks, met at 2.10% / 2.20% (runs/full-13.rst)
   * - 2
     - A 2,000-byte frame arrives with 1,522 bytes left in an 8 KB block. Its
       length is known only at ``tlast``, so it would run 31 rows into the
       other half before any verdict.
     - high
     - ``in_block`` counts each frame's bytes, cuts the frame at 1,518 bytes,
       rewinds it and counts it in ``in_drop_length``.
     - top-level bench run ``+test=in_frames``: frames of 1,519 and 2,000
       bytes in mid-block and at a block's end, each followed by a good frame
       that must arrive intact
   * - 3
     - ``mac_rst_n`` alone in mid-frame on ``mac_tx`` resets ``tx_port``,
       and the rest of the datagram leaves as a new frame. ``core_rst_n``
       alone lets the MAC resume a stalled RX frame, and its tail is taken as
       a new frame.
     - high
     - ``mac_rst_n`` also resets the MAC. After a FIFO flush the side that is
       not in reset restores a frame boundary, and ``tx_port`` sends an abort
       beat after a core-side reset.
     - top-level bench runs ``+test=reset_core``, ``+test=reset_mac`` and
       ``+test=reset_sweep`` (each reset alone in mid-frame on each of the
       four streams, and at each cycle offset of a frame), and the unit bench
       of the two FIFOs (``tests/unit/run_cdc_fifo.sh``)
   * - 4
     - ``core_rst_n`` arrives while a gated stage holds a valid beat. The
       gate is closed, the reset never reaches the stage, and the stale beat
       is the first output after reset. At power-up the gate enables are
       unknown.
     - medium
     - Every clock-gate enable includes the synchronized reset.
     - top-level bench run ``+test=reset_core`` with beats held in stalled
       pipelines, and the four-state reset simulation (``tests/reset_x``)
   * - 5
     - NTH16 with a divisor of 4 puts the first datagram at byte 12, so row 0
       holds 4 datagram bytes. A datagram ending at byte 0x1A35 shares its
       last row with an NDP at 0x1A38. A whole-row write of the NTH or the
       NDP destroys those bytes.
     - medium
     - Row 0 is kept in flops and written once at close. The residual is
       flushed as a whole row, and the NDP starts at the next 16-byte
       boundary.
     - top-level bench run ``+test=in_layout``: NTH16, divisors 1, 2 and 4,
       the first datagram at bytes 12 to 15, and a last datagram ending at
       each byte of a row, every byte of the drained block compared with the
       model
   * - 6
     - A registered ``tready`` is still 1 in the cycle in which the
       synchronized reset reaches the logic, so a beat is taken into flops
       that are being reset and lost.
     - medium
     - The synchronized reset forces each port's ``tready`` and ``tvalid`` to
       0 in that same cycle.
     - top-level bench runs ``+test=reset_core`` and ``+test=reset_mac``,
       which hold ``tvalid`` through each reset and offer a beat in the first
       cycle after it
   * - 7
     - 127 datagrams of 60 bytes at index 2 modulo 4 span 4.76 rows each.
       With the summing and forwarding reads sharing one port per bank pair,
       each output beat needs 2.44 cycles against 2.
     - medium
     - Rows alternate between the two banks of a half, each bank arbitrates
       alone, and the two reads can proceed in the same cycle.
     - unit bench of the OUT reader on that block
       (``tests/unit/run_out_reader.sh``), which measures cycles per beat
       with fill (at most 2) and without (1)
   * - 8
     - An 8 KB host block holds 136 acknowledgements of 54 bytes, or 170
       datagrams of 42 bytes, but the OUT pointer table had 128 entries per
       block.
     - medium
     - The OUT pointer table is a ring of 256 entries shared by successive
       blocks, and the walker stalls while it is full.
     - top-level bench run ``+test=out_many``: back-to-back OUT blocks of 136
       datagrams of 54 bytes and of 170 datagrams of 42 bytes, every datagram
       delivered
   * - 9
     - MXR90 turns the macro's pin edge to the bottom, as R90 does, so the
       south banks' pins would face the die edge.
     - medium
     - The parse buffer banks are placed R270, pins up.
     - the detailed-route trial of the macro pins (runs/floorplan-macro-pins.rst)
       found no access point on any pin of a rotated bank, so the banks stand
       upright as the plan's fallback, and the floorplan check in CI holds
       each bank's orientation and pin side
   * - 10
     - The via stacks from M7 to every rail leave pads on M3 to M6, which
       block up to about 45% of the long M6 tracks and much of M4 where
       about 480 bus nets cross between the banks and the drain.
     - medium
     - Single-cut stacks, the drain and the crossbar placed to shorten the
       bank buses, and a global-route trial with the real grid.
     - global-route trials with the real grid, their overflow and congestion
       maps (runs/floorplan-global-route.rst and the fallback's record)
   * - A
     - A configuration packet that changes the divisor or the format takes
       effect while an IN block is half full, or while an OUT block is being
       parsed. One block then mixes two layouts, or its NTH and NDP are
       checked against different formats.
     - medium
     - Each buffer half in each direction keeps its own settings copy. The
       IN copy is taken when the block's first datagram starts, the OUT copy
       when the block starts landing, and each is used until the half is
       drained or forwarded.
     - top-level bench run ``+test=config``: configuration packets inside an
       open IN block and between OUT blocks that are still being parsed
   * - B
     - ``core_rst_n`` alone in mid-packet on ``usb_in`` or ``usb_out``. The
       USB controller keeps the cut IN block as a packet, and the rest of an
       OUT packet lands as a new block after the reset.
     - high
     - As an integration requirement, ``core_rst_n`` also resets the USB
       controller's two stream endpoints, which discard any open packet in
       both directions and restart at a packet boundary.
     - top-level bench run ``+test=reset_core``: ``core_rst_n`` in mid-packet
       on both USB streams, with the bench's endpoints modelled to this
       requirement
   * - C
     - A host block whose NDP chain points back to an NDP already visited
       keeps the walker in the block without end and holds the half. NDPs
       with a length of 0 defeat any bound that adds up their lengths.
     - high
     - An NDP below the minimum length is rejected. The NDP lengths visited
       in a block are summed, and when the sum exceeds the block length the
       walk stops. The block is counted in ``out_bad_blocks``, and its half
       is freed after the datagrams already queued have been sent.
     - top-level bench run ``+test=out_parse``: a self-looped NDP, a loop of
       two NDPs and an NDP below the minimum length, each followed by a good
       block that must arrive whole
   * - D
     - ``mac_rst_n`` alone while the tail of an earlier frame is still in the
       delay line of ``in_check``. A flush signal beside the data reaches
       ``in_block`` first and rewinds the wrong frame.
     - medium
     - ``in_widen`` ends the open frame with an extra last beat marked
       aborted, ``in_check`` passes it in order, and ``in_block`` rewinds and
       counts ``in_drop_reset`` only when that beat arrives.
     - top-level bench runs ``+test=reset_mac`` and ``+test=reset_sweep``:
       ``mac_rst_n`` in each cycle of a frame, with short frames in the
       checksum pipeline, blocks and counters compared with the model
   * - E
     - The upright fallback, which the failed macro-pin trial forced, puts the
       two register files in the middle of the east column, halfway between
       the north and south feeds, beside the logic between them. The
       estimate of the real grid reads 4.70% at the RX FIFO and 3.21% at the
       worst standard cell, against 3%.
     - high
     - Every macro stands against the north or south edge, the pointer
       tables and FIFOs in the two east corners, each under at least two M7
       strap pairs. The MAC-side logic fills the east strip between them.
     - IR estimate of the fallback (runs/fallback-ir.rst), the grid screens
       of the edge floorplan (runs/edge-floorplan-ir.rst: 3.17% / 3.22% with
       the old grid, 2.64% / 2.76% with the grid taken into the flow), the
       floorplan check, seen to fail on the RX FIFO moved to mid-height, and
       the IR check of every full sign-off run
   * - F
     - The logic drew 22.7 mW on the workload in the first pass (clock 12.1,
       registers 7.5, combinational 3.1) against 10 mW planned, and the flop
       clock pins alone take 3.9 mW. An IR estimate at a hoped-for lower
       power would sit about 11 mA a rail below what sign-off uses.
     - high
     - Every IR candidate is judged at the measured power of the workload.
       Logic power is reduced only where the power report shows waste, and
       no floorplan decision rests on a lower figure.
     - Each grid screen sets full run 02's measured 89.13 mW per instance and
       records the power by group it used (runs/edge-floorplan-ir.rst). The
       power report of full run 03 showed the tree's dummy loads and oversized
       leaves as waste; full run 04's tree took the clock group from 9.88 to
       5.68 mW and the total from 90.4 to 84.7 mW (runs/clock-tree-trials.rst,
       runs/full-04.rst)
   * - G
     - The SRAM views are typical only and ask 50 ps of hold at every input,
       also at FF. A flop driving the pin gives 43 to 58 ps at FF, so about
       1,400 macro inputs miss by 10 to 30 ps when the clocks are balanced.
     - high
     - The macros' clock branches are built early by about their hold time,
       since their outputs keep about 196 ps of hold margin.
     - The hold report at FF on the macro inputs (``flow/report_macro_hold.tcl``)
       in runs/full-03.rst: worst -1.6 ps on 13 of 1,332 timed inputs, with
       204 hold cells on those paths against 1,232 in full run 02; in
       runs/full-04.rst: worst -26.0 ps on 36 inputs, most into the OUT
       pointer table, whose clock hangs on the tree 74 um from its pin, with
       82 hold cells; in runs/full-04-eco.rst, after the hold ECO on that
       database: worst +10.5 ps, none below 0, 216 hold cells on the paths
       into 210 inputs; in runs/full-05.rst: worst +11.9 ps, none below 0,
       196 hold cells on the paths into 196 inputs; in runs/full-06.rst:
       worst +12.4 ps, none below 0, 202 hold cells on the paths into 202
       inputs; in runs/full-09.rst: worst +13.5 ps, none below 0, 189 hold
       cells on the paths into 189 inputs; met at FF in the functional mode
   * - H
     - Sign-off ties all supply pins of a macro to one node, so an upright
       bank against an edge counts as drawing its current at that edge. Spread
       over its 84 um height, the assembly banks alone give 3.7% to 5.7% at
       their inner ends.
     - medium
     - Every IR candidate is also solved with each macro's current spread
       over its M4 supply stripes. Wide M5 stripes over the macros carry part
       of each bank's current towards the edge. Sign-off's figure decides,
       and a spread figure over 3% is stated as a weakness in the README and
       the integration notes.
     - The spread estimate of every screen (runs/edge-floorplan-ir.rst: 6.34%
       with the old grid, 4.16% with the grid taken into the flow), and of
       full run 04's final layout (runs/full-04.rst): 4.66% / 4.52% against
       sign-off's 2.94% / 2.69%, and of full run 05's final layout
       (runs/full-05.rst): 4.27% / 4.32% against sign-off's 2.59% / 2.66%,
       and of full run 06's (runs/full-06.rst): 4.23% / 4.28% against
       sign-off's 2.60% / 2.63%, and of full run 09's (runs/full-09.rst):
       4.31% / 4.34% against sign-off's 2.64% / 2.68%, and of full run
       13's (runs/full-13.rst): 4.02% / 4.11% against sign-off's 2.10% / 2.20%,
       stated as a weakness in the README and the integration notes. The
       spread estimate of full run 03's final layout was not finished
