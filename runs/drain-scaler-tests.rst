Drain path tests of the two-multiplier scaler
=============================================

Release 2.0 keeps each drained row in the slice's result FIFO as eight FP32
sums with its n and k. A scaler of two multipliers scales the entry behind
the head one lane pair a cycle into a staging register, and ``res_data``
loads from staging only at the pop or when it is empty. The locked bench
still runs unchanged on this slice, but it does not check the pace at which
rows leave after a stall, does not measure the pop rate, and has no sums
that sit next to a rounding tie under 8/3 or 8/7. A bench of its own covers
these cases.

The bench
---------

``drain_scaler_tb`` in ``tests/bench`` instantiates the top as ``dut`` and
checks only at its ports, so it can serve as an extra bench of the sign-off
command: no reference inside the design, no DPI and no file writes. It
imports the locked bench's stimulus package and the reference model, drives
the ports as the locked bench does and checks every egress beat (data, TUSER
and TLAST), every event and the egress handshake against the model. A run
passes when its last line is ``BENCH PASS``, the rule of the locked bench.
``make sim`` builds it as a second top and runs each run from zeros and from a
random start; CI runs the same through ``make sim-drain``. Each run takes
under a second of simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - run
     - traffic
     - own checks
   * - ``stall_release``
     - three slots of three, two and one peers with eight cells each
       (96 rows) close with ``m_axis_tready`` low; egress is released, held
       again for 128 cycles after 120 cycles, and released for good
     - rows leave at the pop rate; nothing leaves while egress is held
   * - ``one_peer_stream``
     - 60 slots of one peer and eight cells, each slot's cells offered as
       soon as its opening is certain
     - ``FIGURE one_peer_beats_per_cycle`` at least 0.25
   * - ``scaler_cases``
     - six lone one-cell slots into empty FIFOs, a slot of near ties and
       zero rows drained under a sweep of egress stalls, then three streams
       in which rows trickle in between ingress beats
     - the planned sums are what the model holds; ``FIGURE
       scaler_two_step_lanes`` at least 256

Stall and release
-----------------

Egress is held until every slice's FIFO holds eight rows. The bench waits for
``m_axis_tvalid``, which shows that the first row has been popped into the
top's row register, and then for 128 more cycles. Behind that row the slot's
other drain fields reach the slices one a cycle, because the drain queue
holds a whole slot, and with no beats in the slices each drain issues in its
own cycle while the FIFO has room. The specification, section Slice,
subsection Drain path and result FIFO, gives 9 cycles from drain issue to
``res_valid`` in the derivative, against 4 in release 1.1, so the eight rows
behind the first are in place about 20 cycles after ``m_axis_tvalid``
rises. The 128-cycle wait leaves a wide margin and costs nothing.

After the release, row r is judged against row r - 1 when ``m_axis_tready``
was 1 at every edge from the first beat of row r - 1 to the second beat of
row r. Its two beats must then be in successive cycles, and its first beat at
most four cycles after the first beat of row r - 1. This holds for the nine
rows buffered at the release and for every row after them, across the slot
boundaries. 94 of the 95 row pairs are judged; the pair that spans the
second stall is left out. The run fails if fewer than 93 are judged.

One-peer stream
---------------

With one peer each row gets one beat and one drain, so egress bounds the
stream at one row, or one ingress beat, every four cycles. The bench queues
the 60 requests at once and offers a slot's 32 beats once its opening is
certain (the request's transfer plus 64 cycles). The first sixteen slots find
free slots and go in at full rate, and the next three or four still queue
behind them in the source. From about slot 20 on, each slot waits for the
free of the slot sixteen ahead of it, which follows that slot's last egress
beat.

The window runs from the first accepted beat of slot 24 to the first
accepted beat of slot 56. It holds exactly 32 whole slots of the steady part
(1,024 beats), and it starts and ends at the same point of a slot, so the
rate is 1024 / (t56 - t24). The figure is printed to four decimals, and the
run passes when the printed value is at least 0.2500.

Scaler cases
------------

The lone slots each hold one cell of one peer, sent when the FIFOs are empty,
and egress is held for 0 to 15 cycles after ``m_axis_tvalid`` rises. Three of
the cells end after one to three beats, so unwritten rows (+0.0) follow
written ones.

The tie slot has eight peers and eight cells and closes on its deadline of
three ticks. Its cells have k = 3, 0, 7, 3, 7, 0, 2 and 8, and cell 3 has
two-beat cells, so rows 14 and 15 and the rows of cells 1 and 5 drain as +0.0
between scaled rows. The factors 8/3 (0x402AAAAB) and 8/7 (0x3F924925) have
odd significands, so no 24-bit sum makes an exact BF16 tie with them. The
bench therefore picks each lane's sum so that the exact product lies within
one factor significand of a tie, on the side where rounding the product to
FP32 first would land on the tie and round the other way. Each sum is sent as
three BF16 contributions (significand bits 23 to 16, 15 to 8 and 7 to 0),
which add exactly, and the other peers of a k = 7 cell send +0.0. The k = 2
cell (factor 4) holds exact ties and values one bit above and below them,
and the k = 8 cell (factor 1) exact ties. Of the 448 lanes of the k = 3 and
k = 7 rows, all 448 tell one rounding from two. Five near ties computed with
exact rational arithmetic check the model and the bench's two-step rounding
before every run.

Once the tie slot's first row is at the port, a slot with an empty mask
(eight rows of +0.0) and a three-peer slot close behind it, and egress then
follows a sweep of low runs of 1 to 9 cycles between high runs of 1 to 5.

In the streams, cells of three, four and five peers are mixed at random, so
the init cycles that carry drains come now faster and now slower than the
pops, and the FIFOs fill and empty by turns. Two slots close ahead of and
inside each stream. The first round has egress always ready, and the other
two drop ``m_axis_tready`` in single cycles at random (15% and 30% of
cycles) to move the pops against the arriving rows.

Figures
-------

The release 1.1 RTL was taken from commit 84e37ac, and the derivative's from
main at f3faa18, whose slice drain path is that of d319397. Every run gave
the same figures from zeros and from the random start.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1
     - derivative
   * - ``one_peer_beats_per_cycle``
     - 0.2500
     - 0.2500
   * - ``stall_release_rows_paced``
     - 94
     - 94
   * - ``stall_release_longest_row_gap``
     - 4
     - 4
   * - ``scaler_two_step_lanes``
     - 448
     - 448

Planted faults
--------------

Each fault was planted in a copy of the sources under ``build/`` and run
through ``make sim-drain`` there. A fault counts as caught by a run when the
run fails from zeros and from the random start.

.. list-table::
   :header-rows: 1
   :widths: 10 46 22 22

   * - RTL
     - fault
     - caught by
     - first message
   * - 2.0
     - ``res_data`` is the staging register itself, which the scaler
       rewrites under ``res_valid``
     - all three
     - wrong lanes
   * - 2.0
     - no lane pair is fetched while staging is full, so the next row
       starts only after the take
     - ``stall_release``, ``one_peer_stream``
     - a row 5 cycles after the previous one; 0.2000 beats per cycle
   * - 2.0
     - the scaler does not hold while staging is full
     - ``stall_release``, ``scaler_cases``
     - wrong lanes
   * - 2.0
     - lane pair 0 that reaches staging in the cycle of a take is lost
     - all three
     - wrong lanes
   * - 2.0
     - a row that fills staging in the cycle of a pop is not marked full
     - all three
     - wrong lanes; 0.1658 beats per cycle
   * - both
     - a k = 0 row is scaled instead of cleared
     - ``scaler_cases``
     - a zero row not +0.0
   * - both
     - the product is rounded to 24 bits and then to BF16
     - ``scaler_cases``
     - near-tie lanes one unit off
   * - 1.1
     - the FIFO head reloads on every push
     - all three
     - wrong lanes
   * - 1.1
     - the top pops every five cycles
     - ``stall_release``, ``one_peer_stream``
     - a row 5 cycles after the previous one; 0.2000 beats per cycle
   * - 1.1
     - a row pushed while the last row is popped is not taken into the head
     - none
     - (missed)

The locked bench was run on three of the derivative's faults as well. It
misses the scaler that starts a row only after the take, where all of its
runs pass at the lower pop rate. It catches the two-step rounding only in its
``partial`` run, through three lanes from zeros and six from the random
start, and the lost lane pair 0 in every run.

The last fault of the table is a listed miss. In release 1.1 such a push
needs a drain that issues exactly three cycles before the pop of the only
row, and the pops lock to the first row after the FIFO runs empty. A probe in a scratch
copy counted one such cycle in the whole ``scaler_cases`` run from zeros, and
the run with the fault still passed. In the derivative the matching moment, a
pop in the cycle in which staging fills, comes about 1,900 times per slice in
``one_peer_stream`` and 170 to 180 times in ``scaler_cases``, and its fault
above is caught.

What was not checked
--------------------

- The latency from drain issue to ``res_valid`` is not measured. Only its
  effect at the ports is seen (the pop rate and the rows buffered).
- That the FIFOs hold eight rows at the release rests on the wait derived
  above and is not observed.
- The bench is not listed as an extra bench in the sign-off configuration. A
  scratch configuration that includes the top's and lists it so passed the
  sign-off command's coverage check on the derivative (lines 100%, branches
  99.75%, as with the locked bench alone), with all three runs at
  ``BENCH PASS``. The sign-off command's bench check runs only the design's
  own bench, and its mutants and netlist runs were not tried with this one.
- The three runs also pass in the team's simulator (Tools, section
  Versions) with the same figures, from zeros and on the derivative only.
