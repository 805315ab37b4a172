Clock-tree and scan-order trials after full run 05
==================================================

Full run 05 (runs/full-05.rst, release 1.1) left three misses and the own
flop-spread check open. Read on its final database and sign-off reports:

- the 16 clock pins over 60 ps of slew at TT (64 to 99 ps) were registers in
  the channel between the two parse-bank pairs, driven by three tree buffers
  at x 116 um, west of the first pair: a buffer whose registers lie on both
  sides of a bank keeps one place, and ``draw_clock_buffers`` leaves it there.
  A probe found 22 register clock pins on 8 nets across a macro from their
  driver;
- the hold miss (-0.098 ps at FF) was a scan hop between two of those
  registers, and three of the four pins over the slew limit at SS were scan
  hops over a parse bank: the serpentine through a clock gate's registers ran
  over the bank row on every row of the walk. The placed database had 52 scan
  hops whose both L-shaped paths run through a macro;
- ``repair_design`` in the ECO counted no slew miss on the nets of those four
  pins, although the extracted parasitics put them over the limit: it sizes
  by its own estimate of the wire (EST-0027). A second ECO round therefore
  left them as they were;
- the late end of the ``core_clk`` flop spread (57.2 ps at the tree estimate,
  71.9 ps extracted) was the forwarding stream's slot-6 gate (+52.8 ps after
  balancing, sized up, no buffer left to bypass) and the free-running
  registers west of the first assembly-bank pair, whose branch crossed that
  pair three times on its way down.

The trials changed ``flow/place.tcl`` (scan order), ``flow/cts.tcl`` and
``flow/balance_gates.tcl`` (tree), and ``flow/eco.tcl`` (slew). Each ran the
stage scripts directly at 4 threads on full run 05's inputs: its placed
database for C1 and C2, and for C3 to C5 a new placement from its power-grid
database with the new scan order. Figures are the stage logs' own, at SS on
the placement estimate (tree) or the global routes (global route).

.. list-table::
   :header-rows: 1

   * - Item
     - full-05 (as run)
     - C1
     - C2
     - C3
     - C4
     - C5
   * - Scan order
     - serpentine over the banks
     - as full-05
     - as full-05
     - one side of the macros at a time
     - as C3
     - as C3
   * - Buffer copies for loads across a macro
     - none
     - 37 copies, 58 loads (any load)
     - 7 copies, 18 registers (registers only)
     - as C2
     - as C2
     - as C2
   * - Late gates hung higher
     - none
     - slot 6: +49.6 to +3.8 ps
     - as C1
     - as C1
     - as C1
     - as C1 (+52.8 to +8.9 ps)
   * - Delay cell of a leaf that also drives buffers
     - ahead of the buffer
     - ahead of the buffer
     - ahead of its registers
     - as C2
     - as C2
     - as C2
   * - Late free-running leaves moved up
     - none
     - none
     - none
     - none
     - 2, by predicted arrival
     - 7, each by trial, before both leaf balancings
   * - Leaf means after balancing (ps of the target)
     - -10.0 to +45.0
     - -9.0 to +54.7
     - -9.7 to +36.1
     - -9.7 to +32.4
     - -12.3 to +26.5
     - -9.7 to +22.2
   * - ``core_clk`` / ``mac_clk`` flop spread, tree estimate (ps)
     - 57.2 / 31.7
     - 51.6 / 30.5
     - 47.5 / 24.2
     - 43.8 / 23.3
     - 37.9 / 23.3
     - **33.7 / 23.3**
   * - Placed scan hops across a macro
     - 52
     - 52
     - 52
     - 24
     - 24
     - 24
   * - Placement WNS (ps)
     - -137.8
     - -137.8
     - -137.8
     - -137.8
     - -137.8
     - -137.8
   * - After the tree's repair: WNS / hold (ps), hold cells
     - -6.1 / +11.6, 1,296
     - not run
     - not run
     - -7.0 / +11.7, 1,209
     - not run
     - -2.3 / +11.6, 1,855
   * - Global route after repair: WNS / hold (ps), overflow
     - +9.4 / -9.5, 0
     - not run
     - not run
     - +15.2 / -18.1, 0
     - not run
     - **+18.2** / -24.9, 0

In C1 the copies for buffers across a macro made the free-running branch west
of the first assembly-bank pair zig-zag over that pair (its copies at x 17,
57 and 15 um), and three delay cells that ``balance_leaves`` put ahead of a
buffer of the statistics snapshot's branch, which drives registers and 20
further leaf buffers, made all those leaves 35 to 40 ps late. C2 copies
buffers for registers only, and puts such a delay cell ahead of the
buffer's registers alone. C4 chose the net for a late leaf by its predicted
arrival, which counts the old long wire into the leaf and so overstated the
gain: the west leaves' best move gave 5 ps where 15 were predicted, and was
undone. C5 tries up to three nets for each late leaf and keeps the best, and
allows up to 40 ps early, which the leaf balancing then makes up with delay
cells.

The ECO's slew step was tried on full run 05's ECO result with its
``eco_after`` parasitics, up to ``repair_design`` (no routing): the report of
pins over the slew limit on the extracted parasitics named the four pins of
full run 05 on two nets, and each net got a ``BUFx4`` beside its driver. The
report is written to a file and parsed, and the count of parsed pins is
checked against the timer's own count: a report captured with
``sta::with_output_to_variable`` held only its header (32 characters), so an
empty capture would have read as no miss.

C5 took more hold cells in the tree's repair (1,855 against 1,209 in C3) for
about the same count of endpoints that missed hold before it (2,013 against
2,023); the cause was not read. Its global-route hold (-24.9 ps on the
estimate) is left to the ECO, as in every full run.

C5 is what the flow now does; full run 06 is its first full run, and its
placement and tree came out the same as C5's (33.7 / 23.3 ps at the tree
estimate).
