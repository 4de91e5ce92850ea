Drain wait bound and the holed stream
=====================================

The ``drain_priority`` arbiter asserts that a pending drain waits at most eight cycles. In
release 1.1 the ``drain_priority`` run drove that bound with one-beat cells and checked a holed
stream of 768 beats at exactly 896 cycles, but three points stayed open. The latency from a
slot's close to its first drain, on which the holed count rests, had been read from a trace.
Cells of two or more beats were not known to reach eight. The bound of four on bank 1 was
derived but never driven. For release 2.0 all three are now derived in the specification
(section Revisions, subsection Drain priority), bank 1's bound is driven and checked at the
ports, and the run was repeated on the derivative's drain path after it landed on main. Bank 0's
bounds behind longer cells, five with three-beat cells and four with whole cells, are now driven
as well.

Close to first drain
--------------------

We now derive the seven cycles from the slot controller's and the top's RTL, by the edge at
which each register is loaded after the port takes the closing beat. The beat passes the ingress
port register, the controller's input, decide and output registers, the top's command register
and the slice's input register, and issues at S0 after edge 6. The decide stage writes the
contributor bitmap and the hold register at edge 3. At edge 4 the hold clears (``hold`` in
``inr_slot_match``) with the completion register already set, so ``close_request`` rises after
it. The close order queue is written at edge 5, the sequencer leaves IDLE at edge 6 and passes
FETCH, COUNT and RECORD at edges 7 to 9, and the first field issues after edge 9. It then passes
the controller's drain output register, the top's command register and the slice's input
register (edges 10 to 12) and is in the drain queue's head register after edge 13, seven cycles
after the closing beat was at S0. This is the figure that the trace gave, so the holed stream's
alignment (first drain pending in cycle 6 of the ten-cycle pattern) stands.

The derivation also showed that only the first round depends on it. In rounds two to four the
one-peer slot's first drain queues behind the five-peer slot of the round before, whose 32 rows
need at least 24 pops after their first eight, against 64 cycles of whole cells.

Cells of two or more beats
--------------------------

A drain waits 3 + r cycles, where r counts the successive cycles, from two cycles before it
becomes pending, in which a beat issued on its bank. In a cell of two or more beats beat 0 is
followed by beat 1, so two beats of bank 0 are adjacent only where a three-beat cell ends and the
next begins. Such cells give at most five cycles on bank 0, and four when no cell has three beats.
The eight-cycle wait needs one-beat cells, so it is not driven with longer cells. The five and
the four are driven by two new parts at the end of the run, after the bank 1 part.

The one-beat part's setup cannot give the five. Its drained row is in the closing cell, which
meets an empty input queue, so the drain is pending seven cycles after the closing beat is at S0.
With r = 2, beats read bank 0 in cycles -2 and -1 and none in cycle 0, so the refusal in cycle 0
must be a write, from a beat that read bank 0 in cycle -5. That is two cycles after the closing
beat at S0, where a whole closing cell writes bank 0 itself.

The new parts therefore drain a slot of one peer and two cells. Its first cell writes row 0 well
before the trial, so the field of row 0 is pending from the cycle after edge 13 of the close
table, counted from the port taking the closing beat, whatever the input queue holds. Two cells
of a four-peer slot whose rows its peer 0 wrote go ahead of the closing cell, the closing cell
follows them after a shift of idle cycles, and the slot's other cells follow it. Every cell has
three beats in the first part and four in the second. The wait is read at the egress port as in
the one-beat part: row 0 is the slot's first egress row, so its first egress beat leaves as many
cycles later than in a trial without the stream as the drain waited. The ingress port is not
used, because the three-beat stream's own refusals would show there as well.

We counted the trials cycle by cycle with a short script of the specification's rules (write
schedule, arbiter, credits and the close table), kept out of the repository, from the port taking
the first lead beat at edge 1. With three-beat cells and a shift of 2 the closing beat is taken at
edge 11 and row 0 is pending in cycle 24. Beat 2 of a stream cell reads bank 0 in cycle 22 and
beat 0 of the next in cycle 23. Bank 0 is written in cycle 24 (the closing cell's beat 2, issued
in 19) and 25, read in 26, held from 27 with writes due in 27 and 28, and the drain issues in 29,
five cycles after it became pending. The count gave 4 3 5 4 1 2 for shifts 0 to 5. With whole
cells a shift of 0 puts a read of bank 0 in cycle -2 and gives four. A shift of 1 has the first
beat after the hole refused once, which moves the stream to the other parity and gives three.

Prints of slice 0's arbiter (beat issue and bank, writes due, pending, phase and drain issue) in
a scratch copy agreed with the count in every cycle. The port took the closing beat in the cycle
given first, and row 0 was pending from the cycle 14 later, the cycle after edge 13:

::

    three-beat, shift 2: closing beat 10332, pending 10346, bank 0 read 10344 10345,
      written 10346 10347, read 10348, held 10349 10350 (writes due), issued 10351 after 5 cycles
    whole, shift 0: pending 12181, bank 0 read 12179, issued 12185 after 4 cycles
    whole, shift 1: pending 12560, issued 12563 after 3 cycles

The run prints::

    bank 0 drain alone with three-beat cells: 26 cycles from the closing beat to the first egress beat
    bank 0 drain waits behind three-beat cells, shift 0 on: 4 3 5 4 1 2
    FIGURE drain_wait_three_beat_longest_cycles 5
    bank 0 drain alone with whole cells: 26 cycles from the closing beat to the first egress beat
    bank 0 drain waits behind whole cells, shift 0 on: 4 3
    FIGURE drain_wait_whole_cell_longest_cycles 4

Each part fails on a wait below zero or above its bound (five, four), on a longest wait other
than the bound, and when the port has not taken the closing beat or the slot's first egress beat
within 1,000 cycles. In a scratch copy that held egress in one trial and waited for a closing
beat that never comes in another, the time-outs failed as intended::

    BENCH FAIL cycle 10581: no egress beat of tag 3901 after 1000 cycles
    BENCH FAIL cycle 14064: the port took no closing beat of tag 3b01 after 1000 cycles

Under ``min_contributors`` the drain stage makes the drain pending one cycle later, and the
same trials give 3 5 4 3 0 1 and 3 4, as the count predicted, so both bounds are reached there
too.

Bank 1 bound
------------

Working back from a wait of four on bank 1 gives beats of bank 1 in cycles -4, -2, 0 and 2
around the cycle in which the drain becomes pending, and none between. The specification shows
that such a drain cannot have become pending behind the drain before it, on arrival or when its
row's last beat left the pipeline, so it became pending when the result FIFO gained room for
a second row. Six rows are then ahead of it at egress, and the wait cannot show there. A print
of slice 0's drains in a scratch copy of the 1.1 run agreed. Every bank 1 drain that waited four
cycles in the first part (31 of them) issued with two or three result credits, and the one that we
traced, row 27, had waited at the head with none and then one before the second made it pending
in a cycle in which a beat read bank 1.

The new part of the run therefore reads the wait at the ingress port. Egress is held while a
slot of three cells closes, so row 9 waits at the head with no credit. One-beat cells fill the
input queue and whole cells of written rows follow at one beat a cycle. Egress then resumes, and
the third row's pop gives row 9 its second credit in the cycle in which that row is at the egress
port. The forced drain refuses a beat at S0, which the port shows three cycles later. Two trials,
one cycle apart, cover both parities of that cycle against the stream. In the scratch copy the
internal prints and the port agreed:

::

    shift 0: third row at the port 8122, port refusal 8129, row 41 issued at 8126 after 4 cycles
    shift 1: third row at the port 8728, port refusal 8734, row 41 issued at 8731 after 3 cycles

The run prints ``bank 1 drain waits behind whole cells, shift 0 on: 4 3`` and
``FIGURE drain_wait_bank1_longest_cycles 4``. It fails on a wait outside 3 to 4, on a longest
wait other than four, and when the port refuses no beat within 1,000 cycles. The part uses
one-beat cells to fill the input queue. The drain under test waits behind whole cells only.

Release 2.0 drain path
----------------------

The derivative landed on main as d319397 and was merged (fast forward) before these runs. The
drain path is shorter than the plan had it: without the drain register a row is written into
the FIFO one cycle after issue, ``res_valid`` follows 9 cycles after issue instead of the
expected 10, and the freed credit reaches the arbiter after 12 cycles, not 13. Nothing that the
checks read depends on those figures. Drain issue, the drain queue, the credit loop and the
arbiter are unchanged, the wait parts read each wait against their own reference, and the holed
count rests on issue alone, so the exact checks of the bench patch stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (``drain_priority`` run, zero start)
     - release 1.1 RTL
     - release 2.0 RTL
   * - drain alone, closing beat to first egress beat
     - 21 (derived, not printed)
     - 26
   * - drain waits behind one-beat cells
     - 4 6 6 8 8 3 3 0
     - 4 6 6 8 8 3 3 0
   * - bank 1 drain waits behind whole cells
     - 4 3
     - 4 3
   * - holed stream
     - 896
     - 896
   * - bank 0 drain waits behind three-beat cells
     - (not run)
     - 4 3 5 4 1 2
   * - bank 0 drain waits behind whole cells
     - (not run)
     - 4 3
   * - eight-peer beats per cycle (zero, random start)
     - 0.9326, 0.9332
     - 0.9326, 0.9337

The whole run takes 12,984 cycles on the derivative, 9,315 before the two bank 0 parts. Under
``min_contributors`` (release 1.1 RTL) the waits are 3 5 5 7 7 8 3 3 0 and 4 3.

Mutants
-------

Both arbiter mutants were planted in copies of ``build/eco/drain_priority/src`` on the
derivative, under ``build/scratch``, never in the repository, and run with the committed bench
through ``tools/sim.mk`` and then with assertions off (``+verilator+noassert``), as the netlist
runs see them.

.. list-table::
   :header-rows: 1
   :widths: 24 18 12 12 20 14

   * - arbiter (release 2.0 RTL)
     - waits, bank 0 part
     - waits, bank 1 part
     - holed stream
     - waits, three-beat part
     - waits, whole-cell part
   * - as patched
     - 4 6 6 8 8 3 3 0
     - 4 3
     - 896
     - 4 3 5 4 1 2
     - 4 3
   * - hold after four refusals (3-bit phase, hold at 4)
     - 4 6 6 8 8 9 4 0
     - 4 5
     - 896
     - 4 6 5 4 1 2
     - 4 5
   * - mutant 109, bank 1 holds after one refusal
     - 4 6 6 8 8 3 3 0
     - 2 1
     - 1,106
     - 4 3 5 4 1 2
     - 4 3

Both fail from both starts, with assertions on and off. With them on, the arbiter's assertion
stops the threshold mutant in the one-beat part (cycle 7097), before the new parts run. With them
off it fails the bank 0 part, the bank 1 part and both new parts::

    BENCH FAIL cycle 7133: the drain of tag 3406 waited 9 cycles behind one-beat cells, bound 8
    BENCH FAIL cycle 9141: the bank 1 drain behind tag 3601 waited 5 cycles, expected 3 or 4
    BENCH FAIL cycle 10221: the bank 0 drain of tag 3902 waited 6 cycles behind three-beat cells, bound 5
    BENCH FAIL cycle 11693: the longest bank 0 drain wait behind three-beat cells was 6 cycles, the bound is 5
    BENCH FAIL cycle 12798: the bank 0 drain of tag 3b02 waited 5 cycles behind whole cells, bound 4

Mutant 109 failed only from the zero start in release 1.1. It now fails the holed stream and the
bank 1 part from both starts::

    BENCH FAIL cycle 5047: stream with holes took 768 beats in 1106 cycles, expected 768 in 896
    BENCH FAIL cycle 8648: the bank 1 drain behind tag 3600 waited 2 cycles, expected 3 or 4

The new parts do not kill mutant 109. They time drains of bank 0 only, whose phase count the
mutant leaves as it is, and the drains of bank 1 that it forces sooner come after row 0 has
issued.

Runs
----

On release 1.1's RTL, ``make eco-sim-drain_priority SIM_RUNS=`` and
``make eco-sim-min_contributors SIM_RUNS=`` passed from both starts with the new bench patch,
which still applies with offsets and no fuzz under the ``min_contributors`` patch. After the
merge of main, ``make eco-sim-drain_priority SIM_RUNS=`` passed from both starts on the
derivative, and the sign-off command passed the slice's revision on it::

    signoff run signoff/inr_slice.drain_priority.toml --only design,bench -j 2 --out build/signoff_dp_bench
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        14 of 14 items passed, 66 s
    figures: ... bench_holed_stream_cycles=896 bench_drain_wait_longest_cycles=8 bench_drain_wait_bank1_longest_cycles=4

The bench patch was regenerated as a diff of the patched bench against the base bench. It keeps
every check of the earlier patch and adds the bank 1 part, its call, and a print of the bank 0
part's reference span. ``min_contributors`` was not run on the derivative, and neither were the
tops' sign-off configurations.

With the two bank 0 parts, ``make eco-sim-drain_priority`` passed all 28 runs on the derivative
(the eleven bench runs and the three drain path runs, from both starts), with the figures of
every earlier part unchanged. The patch again applies under ``min_contributors`` with offsets and
no fuzz. On that revision's copy, built on the derivative, the ``drain_priority`` and
``min_contributors`` runs passed from both starts. The sign-off command passed the slice's
revision again::

    signoff run signoff/inr_slice.drain_priority.toml --only design,bench -j 2 --out build/signoff_dp_bench
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        14 of 14 items passed, 88 s
    figures: ... bench_drain_wait_three_beat_longest_cycles=5 bench_drain_wait_whole_cell_longest_cycles=4

Not checked
-----------

- The netlist runs of the sign-off command, mutants and coverage were not run here. The new parts
  read only ports and cycle counts, as the netlist runs need.
- The wait of five is driven with three-beat cells, which are framing errors. Under well-formed
  traffic the bound is four on either bank, and both are driven.
- The six three-beat shifts were chosen from the count. They need not meet every phase of the
  stream, so the part checks only that one trial reaches five and none exceeds it.
- Under ``min_contributors`` only the two runs named above were run on the derivative, not
  ``make eco-sim-min_contributors`` as a whole.
- The bank 1 part fills the input queue with one-beat cells, which are framing errors. Without a
  full queue the forced drain's two lost cycles are absorbed by the queue's spare entries and the
  port shows nothing.
- The bank 1 reading rests on two derived offsets, the third row at the port in the cycle of the
  second credit and three cycles from S0 to the port. Internal prints confirmed both on release
  1.1 only. On the derivative the same port figures came out, and the top, the arbiter and the
  input queue that set those offsets are unchanged.
- The reference trial of the bank 0 part is taken to wait zero cycles because nothing else uses
  the bank, as before.
