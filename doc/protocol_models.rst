Protocol models
===============

Two parts of Bodrum-INR decide the protocol: the messages between the
request queue, the slot controller, the slices, the north strip and the
event queue, and the slice's read-modify-write pipeline, which reads a row
and writes it five cycles later. We model each in Murphi at the smallest size
at which requests collide and check it exhaustively with rumur (Debian
package ``rumur``). ``make model`` compiles and runs both, and
``make model-mutants`` runs each model with a planted fault and passes only
if every one of them fails. Neither target runs in CI. A run that goes past
five minutes fails.

In both models a field that belongs to idle state is undefined, so that idle
entries add no states. Reading an undefined field is an error in rumur, which
also catches logic that looks at a field it must ignore (the row of a
disabled beat, for example).

Slice pipeline
--------------

``model/slice_pipeline.m`` steps the slice one clock cycle per rule. The
environment chooses, each cycle, a beat field (none, disabled, or an enabled
beat of a row), a drain field and a result pop, within the credits it holds.
In a cycle in which the head drain is ready it also chooses whether the
ingress pacer holds credits back.

The arbiter keeps ``step_bank`` as the RTL does. A head beat issues only on
the bank in step, or afresh on its own bank when S1 to S5 are empty. While
the environment paces, the credit of a leaving entry is held back, up to two
credits. A held credit is returned in a cycle with no departure and no
pacing, one per cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - element
     - design
     - model
   * - rows
     - 256 per bank, two banks
     - rows 0 to 2 (0 and 2 on bank 0, 1 on bank 1)
   * - input command queue
     - 16 entries
     - 3 entries
   * - drain queue and credits
     - 32
     - 2
   * - input credits held by the pacer
     - up to 8, while the drain lag is 240 or more and the head drain is
       ready
     - up to 2, in any cycle in which the head drain is ready
   * - result FIFO
     - 8 entries
     - 2 entries
   * - beat pipeline
     - S0 to S5
     - S0 to S5, write at the end of S5
   * - drain path
     - read, scale, round
     - 2 stages, pushed into the FIFO after the second
   * - contributions per row between two drains
     - up to 8
     - up to 2

Each row's value is the number of contributions landed in the SRAM, and a
row becomes undefined (stale) when its result leaves the FIFO. Every beat and
drain carries the count its operand must hold, taken when the command word
arrived. The model checks that:

- every beat's operand (SRAM, forward from the S5 write register, or +0.0
  for an init beat) holds every earlier contribution of its row (no lost
  update) and never comes from a stale row,
- every drain read of a row that a beat wrote sees all of that row's beats,
- each drain issues exactly once, and each result belongs to a drained row,
- no bank sees two accesses in one cycle (write, beat read, drain read),
- a beat in step never meets a due write (the run stops with "a due write
  refused a beat in step"),
- the input and drain queues never overflow, and the free input credits, the
  credits held by the pacer and the queued entries add up to the queue
  depth, and
- from every reachable state, a state with every queue, stage and FIFO empty
  and no credit held can be reached (the pipeline never deadlocks once the
  environment stops sending, and the pacer returns every credit it holds).

The run finds no error: 534,898 states and 3,145,182 rules in 33 s on two
threads.

Only the step check catches an arbiter without the step rule. With the check
taken out, planted fault 5 (see Planted faults) passes every other property,
with no error in 787,354 states and 4,507,250 rules (51 s).

Decisions we had to make where the plan leaves room:

- A drain may read bank b in the cycle in which an init beat issues on bank b,
  because the init beat does not enable the SRAM. This is the idle read cycle
  that the plan gives to drains.
- A drain on one bank and a beat on the other may issue in the same cycle. An
  arbiter that issues one of them per cycle is a subset of this and is
  equally safe.
- The drain hazard compares only valid enabled beats in the input queue.
  Disabled beats carry an undefined row in the model, so a comparison with
  them would fail the run.
- The forward flag is decided at S0 from the beat in S4, and S1 takes the S5
  write register. Distance 5 never matches, because it is the write-due
  cycle of the same bank and the read is refused.
- A credit that the pacer does not hold returns in the cycle its entry
  leaves, and a held credit in the cycle the pacer returns it. The real loop
  is longer, which only keeps the queues emptier.

Drain priority revision
~~~~~~~~~~~~~~~~~~~~~~~

The ``drain_priority`` revision patches the slice model with the bank hold.
A bank counts the cycles in which it refused the pending drain
(``drain_ready``, as the pacer uses it), then holds for that drain and
refuses every beat that reads it, but not an init beat, until the drain
issues. The design holds after three refusals, but with a count of three no
bank of the model ever holds, so the model holds after one. Besides the
checks above, the model checks that:

- a bank holds only while the pending drain is on that bank, and
- a held bank with no write due issues its pending drain.

``make eco-model-drain_priority`` runs the patched model and planted faults
1 to 7. The model finds no error in 539,990 states and 3,195,362 rules (40 s
on two threads). The step check passes there too, so a beat that a hold
refuses never meets a due write when it issues later.

Slot protocol
-------------

``model/slot_protocol.m`` is a message model. Each rule is one message or
one decision of one unit, and the units run in any interleaving. The
scheduler sends requests and cells, the top holds the request queue and the
reservation count, the slot controller holds the pending register, the slot
table, framing, deadlines, the close queue and the drain sequencer with its
credits, the slices are one consumer of beat and drain commands with a
result FIFO, the north strip egresses rows under the event queue's records,
and the event consumer takes events, after which the top sends free_valid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - element
     - design
     - model
   * - slots, tags, peers
     - 16, 2^16, 8
     - 2, 2, 2
   * - cells per slot (C)
     - 1 to 8
     - 1, and peers may send cell index 1 (C or higher)
   * - beats per cell
     - 4
     - 2
   * - request queue
     - 4
     - 1
   * - drain credits, result FIFO
     - 32, 8
     - 1, 1
   * - peer masks
     - any
     - one peer, both peers
   * - deadline
     - prescaler and 16-bit count
     - expiry is a message that may come at any time while a slot is open
   * - egress
     - two beats per row
     - one step per row

A row's value is its set of contributing peers, or undefined while stale.
The checker records each contribution that the controller accepts. The model
checks:

- data: a contribution is summed at most once in its row, never into a stale
  row, and the drained row equals the accepted contributions (a row that no
  beat wrote drains with k = 0 and must have none),
- order: no beat command for a slot after it closed, the record before the
  first drain command, rows drained and egressed in order, slots egressed in
  close order, the event after the slot's last egress row, and free_valid
  only for a drained slot,
- ownership: a cell is summed only into the slot opened by the request it was
  sent for (tag and request number), at most one slot in use holds a tag, and
  the reservation count equals queued plus pending plus slots in use,
- liveness: from every reachable state, a state in which every accepted
  request has produced its event can be reached.

With the fix below the run finds no error: 6,695,108 states and 31,287,392
rules in 76 s on two threads, half of it in the liveness pass.

Modelling decisions:

- The descriptor match happens when the port accepts the beat. In the design
  it takes a few cycles, far less than the path from an event through a new
  request to an open slot.
- The slices apply each enabled beat at once and take drains in order behind
  it. The slice model above shows that a drain read sees every earlier beat
  of its row.
- The scheduler reuses a tag only after the event of its previous slot, as
  the interface requires. Cells are sent only for the tag's latest request,
  so a late cell is one that arrives after its slot closed.
- A slot that becomes complete closes at the ending beat of that cell. The
  deadline can then no longer expire on it, which is the interface's rule
  that a slot completing in the cycle of its deadline closes as complete.
- free_valid is a message with its own delay, because it crosses from the
  north strip to the controller's input register.

Finding: a late free_valid
--------------------------

The slot controller opens its pending request when no slot in use holds the
tag, and assumes that a free slot then exists because the top reserved one.
The top lowers its count when it sends free_valid, but the slot is free in
the controller only when free_valid has arrived there. In the short trace
below (one slot, two tags) the pending request finds no free slot:

#. A request for tag 1 is accepted, opens slot 0 and expires.
#. The record, two drain commands, two results and two egress rows follow,
   and the event leaves. The top sends free_valid for slot 0 and lowers its
   count to 0.
#. A request for tag 0 is accepted (the count allows it), passes to the
   pending register, and finds slot 0 still in use. There is no tag
   conflict, so it opens with no free slot.

In the design this needs a free_valid that is slower than the three register
stages of the request path. By our count of the registers on both paths the
margin is about one cycle, and nothing holds it. We propose
that the pending request opens only when a free slot exists as well as no
slot in use holds its tag. The model has this fix and passes with it. With
two slots and two tags the case cannot arise, because the only tag that the
scheduler may reuse is the one whose slot is still waiting for its free, so
the fault shows only at one slot. The decision belongs in the specification
(section on the slot controller) and is not a change to the interface.

Planted faults
--------------

Each row is a run of ``make model-mutants``, or of
``make eco-model-drain_priority`` for slice 6 and 7, which sets ``MUTANT`` in
a copy of the model. Every one failed with the message shown. On two threads the
search order is not fixed, so the states and steps of a failing run differ
from run to run.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - model
     - planted fault
     - failure
     - run
   * - slice 1
     - no forward at distance 4
     - beat read a row that no beat of this slot wrote
     - 17,668 states, 8 steps
   * - slice 2
     - no stall at distance 1 to 3
     - beat read a row that no beat of this slot wrote
     - 3,980 states, 5 steps
   * - slice 3
     - drain ignores beats in the input queue
     - drain read a row that no beat wrote
     - 798 states, 5 steps
   * - slice 4
     - drain ignores beats in S1 to S5
     - drain read a row that no beat wrote
     - 2,207 states, 5 steps
   * - slice 5
     - beat issues out of step whenever no write is due
     - a due write refused a beat in step
     - 20,158 states, 9 steps
   * - slice 6
     - (revision) a held bank still lets beats read it
     - a held bank refused its pending drain
     - 61,010 states, 10 steps
   * - slice 7
     - (revision) a hold stays after its drain issues
     - a bank holds with no pending drain on it
     - 114,926 states, 16 steps
   * - slot 1
     - open without the free slot check (one slot)
     - no free slot for the pending request
     - 980 states, 18 steps
   * - slot 2
     - open without the tag check
     - invariant "one slot in use per tag" failed
     - 59,667 states, 19 steps
   * - slot 3
     - init taken from the cell's first row, not per row
     - beat added to a stale row
     - 485 states, 5 steps
   * - slot 4
     - close at expiry with a cell in progress
     - beat command after its slot closed
     - 1,051 states, 6 steps

Testbench cases
---------------

Each counterexample is a case for the top-level testbench:

- Distance 4: beats of one row four cycles apart, with the first one an init
  beat (slice 1). The sum must hold both.
- Distance 1 to 3: one row in back-to-back cells from two peers, and a short
  cell followed by the same row (slice 2). Ingress must slow and the sum
  must hold every beat.
- Drain behind queued beats: a slot that closes while its last beats still
  sit in the input queue, with the drain on the same command word as the
  last beat (slice 3).
- Drain behind writes in flight: a slot whose deadline expires in the cycle
  after its last beat issues (slice 4).
- Out of step: a beat on bank 0, a beat on bank 1 four cycles later, and a
  beat on bank 0 right behind it (slice 5). The bank 1 beat must wait one
  cycle for its step, as a beat does after a one-cycle bubble at the port or
  a three-beat cell, and no write may refuse a beat.
- Drain priority revision: a drain refused by beats of its own bank until
  the bank holds, with more beats of that bank queued (slice 6). The drain
  must issue within four cycles, and the beats of that bank must issue again
  once it has (slice 7).
- Late free: a request accepted in the cycle after an event with every slot
  in use, so that the free and the new request race (slot 1). The request
  must open only after the slot is free.
- Tag reuse: a request that reuses the tag of a slot whose event has just
  left, before its free_valid reaches the controller (slot 2).
- Short cell, then a full cell from another peer into the same rows (slot
  3). The later rows must start from +0.0.
- Deadline in mid-cell: the deadline expires on beat 1 of an accepted cell
  (slot 4). The cell must be summed to its end and the slot close after it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - model
     - result
     - states
     - time (2 threads)
   * - slice pipeline
     - no error
     - 534,898
     - 33 s
   * - slice pipeline, drain priority revision
     - no error
     - 539,990
     - 40 s
   * - slot protocol
     - no error
     - 6,695,108
     - 76 s

What the models leave out
-------------------------

- Slot protocol: C of 2 or more, an empty peer mask (n = 0) and the mirror
  mask. Two larger runs of an earlier version, which also stepped both
  egress halves, were cut. With C up to 2 and every mask the search stopped
  at 280 s after 19.8 million states without an error. With C of 1 and masks
  0, 1 and 3 the search ended without an error at 14.4 million states in 183 s, but the
  liveness pass did not finish in five minutes. The model also leaves out
  the deadline count and prescaler, the 32-cycle open bound, the
  one-open-per-4-cycles rate, ingress credits, the two halves of an egress
  row, and the event's k, timeout and framing_error fields.
- Slice pipeline: more than three rows, queues at their real depths, data
  values (the count stands for the FP32 sum, so rounding and order of
  addition are not checked), and the lockstep of the four slices.
- Ingress pacer: the model has no drain lag count and no limit of 240, and
  may pace in any cycle in which the head drain is ready. It holds at most
  two credits (eight in the design), and a returned credit reaches the
  environment in the same cycle. The revision's model still lets the pacer
  hold credits, although the design never paces under the revision.
- Drain priority revision: the bound of four cycles on a pending drain's
  wait is checked by the bank arbiter's assertion in the revision's bench
  runs, not by the model.
- Both: resets, APB and scan. Neither model measures throughput, which is the
  testbench's ``FIGURE eight_peer_beats_per_cycle``. The slice model checks
  one rule that throughput rests on, that a beat in step never meets a write.
- The liveness property is that an idle state can be reached from every
  state. It shows that nothing deadlocks, but not that every path completes
  under a fair environment.
