Ingress pacing after release 2.3
================================

The credit pacer of release 2.2 and 2.3 refused beats in eight-peer streams
whose drains keep up. Its drain lag (+1 for each beat issued while the head
drain waits ready, -6 for each drain, pacing from 240) was cleared only while
the slice's drain queue was empty. With four slots in flight a closed slot
always waits, so the queue never empties, and each drain, waiting for an init
beat of a later cell, let about 6.2 beats pass against its payoff of six. The
lag crept past 240 after about 2,000 beats and crossed it again and again.

All figures below are RTL simulations of the bench (zero start). The
"keepup" streams are those of ``fullrate_dr1``: 60 slots of eight peers and
eight cells in cell-major order, four in flight, measured over slots 8 to 56
unless a longer window is named (``+keepup_slots``, ``+keepup_first``).

First attempt: a backlog report (63d937f, withdrawn)
----------------------------------------------------

The slot controller's drain sequencer raised a new port bit while eleven or
more closed slots waited behind the one draining, and the slices counted the
lag only then, from a limit of 64. The keep-up streams in turn and at random
ran with no refused beat over 60 and 160 slots and the bench's peer-major
figure rose to 0.9624, but:

- An independent reading worked peer-major groups of three to eight slots in
  flight through it: such streams run out of open slots before eleven wait,
  so the pacer never acted and they fell to 0.74 to 0.81 beats per cycle
  (0.958 to 0.962 on release 2.3), below the 0.85 floor.
- The lockstep order (four slots starting together) fell to 0.878 over 60
  slots and 0.8225 over 160, and the random order over 400 slots refused 62
  cycles.

The RTL went back to release 2.3's in 77e3dbc, except for the pacer.

The eighth-beat decrement (77e3dbc)
-----------------------------------

A drain that keeps up rides one init beat in eight, so of eight beats one
pays off six, and at most seven are counted. Now every eighth issued beat
takes one off the lag instead of counting, so such drains cannot raise it,
while drains that find no init beat still gain six in eight. The lag limit
stays at 240 and the slot controller and top are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - stream (beats per cycle, refused cycles)
     - release 2.3
     - backlog report
     - 77e3dbc
   * - keepup in turn, slots 8 to 56
     - 0.9826, 218
     - 1.0000, 0
     - 1.0000, 0
   * - keepup at random, slots 8 to 56
     - 0.9899, 126
     - 1.0000, 0
     - 1.0000, 0
   * - keepup in turn, slots 40 to 156
     - 0.9825, 528
     - 0.9998, 6
     - 1.0000, 0
   * - keepup at random, slots 100 to 396
     - 0.9920, 608
     - 0.9990, 62
     - 0.9993, 0 (56 cycles of source waiting for a slot)
   * - keepup lockstep, slots 8 to 56
     - 0.9623, 482
     - 0.8780, 0
     - 0.9287, 250
   * - keepup lockstep, slots 40 to 156
     - 0.9645, 1094
     - 0.8225, 0
     - 0.8286, 122
   * - workload: random interleave, cell-major, peer-major
     - 0.9881, 1.0000, 0.9606
     - 1.0000, 1.0000, 0.9624
     - 0.9993, 1.0000, 0.9688
   * - one peer; odd gap at beat 1 (896 beats); one-row room
     - 0.25; 897; 448
     - 0.25; 897; 448
     - 0.25; 897; 448

Peer-major order with four slots in turn (``+keepup_sweep``), C = 1 to 8:
release 2.3 0.9976, 0.9723, 0.9645, 0.9641, 0.9622, 0.9600, 0.9616, 0.9588;
77e3dbc 1.0000, 0.9997, 0.9881, 0.9638, 0.9881, 0.9808, 0.9704, 0.9660.
Cell-major order in the same sweep reads 1.0000 with no refused beat at every
C (0.9826 to 0.9976 before). In copies of the bench, peer-major with one slot
in flight read at or above release 2.3 at every C (0.9757, 0.9734, 0.9756,
0.9648, 0.9739, 0.9695 for C = 3 to 8), and the peer-major groups of four and
eight slots of the independent reading 0.9522 and 0.9554 (0.9590 and 0.9605
on release 2.3). ``make sim`` passes every run from zero and from a random
start, and ``make prove-mutants`` gives every expected verdict with the new
rule in the pacer's model.

The slice on the new RTL
------------------------

In a clean checkout of 534a188 the slice was laid out again and the sign-off
command run on it with ``--record``, which renewed the slice's rows of
``runs/signoff.csv`` (the first run failed only its record check, on the
nine new keep-up figures)::

    PASS  slack        36 of 36 items passed
    PASS  bench        13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slice
     - release 2.3 (cf1dd28)
     - 534a188
   * - placed cells
     - 28,402
     - 28,074
   * - setup at SS, hold at FF
     - +131.6 ps, +10.4 ps
     - +141.7 ps, +12.0 ps
   * - power (estimate), IR drop
     - 36.71 mW, 0.31%
     - 36.30 mW, 0.31%

A third measure: missed init beats
----------------------------------

To pace only drains that really fall behind, we counted in a copy of the
slice the init beats that issued while a drain waited and took no drain
(with the result FIFO full, the drain's row still in flight, or the drain on
the other bank), less each drain that issued in any other cycle, cleared
while the drain queue is empty. Every slot of eight peers brings exactly one
init beat per row to drain, so each such miss is a drain cycle that only an
idle cycle can replace. A monitor in a copy of the bench read the count, the
misses and the drain sequencer's waiting slots every 4,096 or 8,192 cycles.

- With the count only observed (the pacer as in 77e3dbc), the keep-up stream
  in turn missed 312 init beats on its way to 10 or 11 waiting slots, and
  then none: once every slot is in use, slots start one at a time as others
  free, their init beats no longer come in clusters, and the drains keep up
  with no refused beat. The random order did the same at 332 misses. The
  lockstep order goes on missing about one init beat in 21 cycles, and the
  workload's interleave over 400 slots one in 43 to 64 cycles, until from
  slot 86 its slots open late, at 7 or 8 waiting slots and a count of about
  330.
- Pacing also from a count of 256 (with the lag as before) held the lockstep
  order at 0.9703 over slots 8 to 156 and 0.9697 over slots 100 to 396, and
  ran the workload's interleave over 400 slots to slot 256 like release 2.3,
  but the keep-up streams reached the count before they settled: in turn
  0.9958 (160 refused cycles) over slots 8 to 156 and 0.9922 (592) over
  slots 100 to 396, at random 0.9983 (128) over slots 100 to 396.

The keep-up streams settle at a count above the one at which the workload's
interleave stops, so no limit on this count, and no limit on the number of
waiting slots, serves both. A leak that forgives misses below some rate
separates them by less than a factor of two in rate, and then makes up only
part of the lockstep order's misses. The pacer stays as in 77e3dbc.

What is still open
------------------

- The lockstep order falls below the floor over long windows: its 16 init
  beats come in one cluster every 128 beats, the result FIFO takes about 12,
  and the lag gains only about eight per 128 beats, so it paces about a third
  of the four missing drains. Release 2.3's pacer held it at 0.96 by pacing
  every stream, and the missed-init count at 0.97 by pacing the keep-up
  streams as well. ``fullrate_dr1`` checks the floor over its own 48-slot
  window only, which passes at 0.93.
- The workload's random interleave lengthened to 400 slots (a copy of the
  bench with its slot count raised) keeps 1.0000 at the port, but from slot
  86 (tag 0x1056) on its cells meet slots that open only as they arrive, as
  they did without a pacer. On release 2.3's RTL, and with the missed-init
  count, the same copy ran to slot 256, where its tags meet the next
  stream's.
- A trial in which a drain that rides an init beat pays off seven refused 78
  cycles in the keep-up stream in turn and read 0.9552 in peer-major order,
  and was not taken.
- Peer-major with four slots in turn at C = 4 reads 0.9638 against 0.9641,
  and the groups of four and eight slots read up to 0.007 below release 2.3.

Every level and revision was laid out on this RTL in the release 2.4 run
(``runs/release-2.4.rst``), which gave SIGNOFF PASS at all seven
configurations.
