Bodrum-INR specification
========================

Bodrum-INR is the in-network reduction receive engine of one 400G port of the
NIC. Up to eight peers send BF16 tensor cells of 256 bytes (four 512-bit
beats). The engine sums every cell into FP32 partial sums held in SRAM, and
when a slot is complete or its deadline expires it scales each sum by n/k,
rounds it to BF16 and sends the slot out on the egress stream, followed by a
completion event. It runs at 900 MHz (1.111 ns) in ASAP7.

What is visible at the ports and registers is fixed in the interface note.
This document describes how the design meets it, and derives its sizes,
budgets and floorplan.

Design
------

The top level ``bodrum_inr`` holds five hardened partitions and the glue
between them.

.. list-table::
   :header-rows: 1
   :widths: 18 16 48 18

   * - instance
     - module
     - job
     - planned cells
   * - ``u_slot_ctrl``
     - ``inr_slot_ctrl``
     - opens and closes the 16 slots, matches each ingress beat to a row,
       decides drops and init, sequences drains, builds completion records
     - 18,000
   * - ``u_slice0`` to ``u_slice3``
     - ``inr_slice``
     - slice i sums BF16 lanes 8i to 8i+7 of every beat into FP32 in four
       SRAMs, and drains rows scaled and rounded to BF16
     - 22,000 each
   * - top level
     - ``bodrum_inr``
     - ingress register and credits, command register, request queue,
       egress merge, event queue, APB registers, resets
     - 10,000

A slot has up to eight cells of four beats, so 32 rows. A row is addressed as
slot x 32 + cell x 4 + beat (9 bits). Bank is row bit 0 and the SRAM address
is row bits 8 to 1. Within a slice a row is eight FP32 sums (256 bits), and
each bank is two ``fakeram_256x128`` macros, one for lanes 0 to 3 and one for
lanes 4 to 7.

Per beat
~~~~~~~~

The top registers every accepted ingress beat in its port register. From
there the 128-bit quarters go straight to the four slices, where they wait in
the input queue, and the descriptor goes to the slot controller. The
controller matches the descriptor to a slot and sends one beat command (row,
enable, init) per accepted beat, in order, dropped beats included. The
command passes through the top's command register and reaches each slice a
few cycles after its data. The slice pairs the two in order, reads the row
(or takes +0.0 for an init beat), adds the eight lanes and writes the row back
five cycles after the read.

Per slot
~~~~~~~~

A request is queued in the top and opened by the controller, which loads the
slot's tag, peer mask, cell count and deadline and clears its bitmaps. Cells
are then summed as they arrive. When the slot closes, the controller computes
the k of each cell and of the slot, sends the completion record to the top's
event queue, and then sends one drain command per row. Each slice reads the
row, multiplies by n/k and rounds to BF16 into its result FIFO. The top pops
the four FIFOs together and sends each row as two egress beats. After the
slot's last egress beat the event leaves on ``evt_data``, and the top then
tells the controller that the slot is free.

Command word
~~~~~~~~~~~~

The controller sends one command word per cycle. The word has two independent
fields, and a drain can ride beside a beat in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - field
     - signals
     - use
   * - beat
     - valid, row, enable, init
     - exactly one per accepted ingress beat, in ingress order. enable 0
       drops the beat. init 1 means no accepted beat has written the row in
       this slot yet, so the read operand is +0.0
   * - drain
     - valid, row, n, cell k, slot k
     - one per row of a closed slot, rows in order. cell k is 0 for a row
       that no beat wrote. slot k is used only by the minimum-contributors
       revision, and the slices do not take it

Lockstep
~~~~~~~~

The four slices receive the same command words and the same ``res_pop``, and
every decision inside a slice (arbitration, stalls, drain issue, FIFO state)
depends only on those. The slices therefore stay in lockstep and emit the same
``in_credit``, ``drain_credit`` and ``res_valid`` in the same cycle. The top
uses slice 0's copies alone, and an assertion in the top RTL compares the
other three every cycle. Anything that could let one slice run ahead of
another is excluded, which is why the north strip pops all four FIFOs in the
same cycle.

Slice
-----

Input queue
~~~~~~~~~~~

The input queue has 16 entries. An entry is written when the slice's quarter
of a beat arrives, and the beat command fills it in when it arrives a few
cycles later. The head leaves when its beat issues at S0. A disabled beat
(enable 0) leaves without arbitration, but it still takes its cycle at S0.
Each departure returns a credit on ``in_credit``, which the top counts as one
more free entry, unless the ingress pacer holds it back (see Ingress pacing).
The depth is derived under Sizes and budgets.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S0
     - bank arbitration; address and enables presented to both macros of the
       chosen bank, which capture them in their own input registers at the
       end of the cycle
   * - S1
     - macro read; bank mux and forward select into the read register
   * - S2 to S4
     - eight FP32 adders, with the BF16 operand widened to FP32
   * - S5
     - the write register drives the bank, which captures at the end of S5

A row is read at S0 and written at S5, five cycles later. The requirements
allow six, and five is chosen because it is odd.

Forward and stall
~~~~~~~~~~~~~~~~~

A beat whose row was issued by an older beat exactly four cycles before takes
that beat's write register in S1 instead of the macro's read data. At that
point the older beat is in S5 and its sum is final. At a distance of one to
three cycles the older sum is not ready, so the head beat waits at S0 and the
input queue back-pressures through the credits. A distance of five never
occurs as a read, because the older beat's write is due on the same bank in
that cycle and the read is refused. From six cycles on the macro holds the
sum.

Two copies of one cell from different peers sent back to back recur at
exactly four beats, so they run at full rate through the forward.

Bank parity
~~~~~~~~~~~

A beat needs one read and one write, so two banks serve one beat per cycle
only if every cycle has a read on one bank and a write on the other. Whole
cells alternate banks (beats 0 to 3 are banks 0, 1, 0, 1), and a beat read on
bank b in cycle t writes bank b in cycle t + 5. Because that distance is odd,
a stream that alternates banks in every cycle is reading bank 1 - b when the
write falls due, and never meets its own writes. An even distance would put
every write on the bank being read.

The bank arbiter holds the stream to that alternation. Its register
``step_bank`` names the bank that is in step in the current cycle. It toggles
every cycle, and after an issue it names the bank other than the issued
beat's. The head beat issues only when its bank is in step, or when the
pipeline is empty (no beat in S1 to S4 and no write due), in which case the
stream starts afresh on the head's bank.

A beat issued in cycle t keeps the pipeline from being empty up to cycle
t + 5, so the stream cannot start afresh in between, and ``step_bank`` names
the other bank in t + 5, when the beat's write is due. Every beat in flight
was issued in step, so no write is ever due on the bank in step, and a beat
in step never meets a write. The arbiter's check of the due write therefore
never refuses a beat. Two rules follow:

- While the pipeline is busy, beats issue on a bank at most every other cycle.
- A beat that arrives one cycle out of step waits exactly one cycle, and the
  stream is in step again. This happens after a one-cycle bubble at the
  port, after a three-beat cell (its beat 2 and the next cell's beat 0 are
  both on bank 0), after a dropped one-beat cell, after a stall of odd length
  and, under the drain priority revision, after a hold.

An odd gap therefore costs one issue cycle, once, whatever came before it,
and an even gap costs nothing. The cycle in which a beat waits leaves the
other bank's read slot idle, and a drain can take it. The spare entries of
the input queue hide the lost issue cycle at the port, which the bench checks
with two streams:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stream
     - beats
     - cycles at the port
   * - four slots of mask 0xFF and C = 8, peers 0 to 6 each sending their
       eight cells together, so that no slot closes; a one-cycle bubble
       after beat 1
     - 896
     - 897
   * - a three-beat first cell, then whole cells
     - 895
     - 895

Init beats
~~~~~~~~~~

An init beat takes +0.0 as its operand and does not enable the SRAM for a
read. It is still arbitrated as a read and issues only in its bank's step, so
the beats behind it stay in step with the writes already in flight. The SRAM
cycle that the init beat leaves idle goes to a drain.

Bank arbiter
~~~~~~~~~~~~

Each cycle the arbiter looks at both banks. A due write always has its bank.
The head beat (enabled, command present, no stall) issues when its bank is in
step or the pipeline is empty (see Bank parity) and no write of its bank is
due. The head drain then gets its bank if that bank has no write due and no
SRAM read by a beat, under the conditions listed under Drain queue. An init
beat reads nothing, so a drain can use the SRAM in an init beat's cycle.

In the base design a drain never delays a beat, so drains issue only in the
bank cycles that beats leave idle. The arbiter gives the ingress pacer
``drain_ready``, which is 1 when the head drain is valid and unblocked and
the result FIFO has room for two rows.

Drain queue
~~~~~~~~~~~

Drain fields enter the slice's 32-entry drain queue in the cycle they arrive,
and take no input queue entry. The head drain issues when all of these hold:

- its bank has no SRAM read by a beat and no write due in this cycle,
- the result FIFO has room, counting drains already in flight,
- the entry was written in an earlier cycle,
- no valid, enabled beat command in the input queue has its row,
- no beat of its row is in S0 to S5.

``drain_credit`` pulses when a drain issues.

The last two conditions exist because a drain field overtakes the beats still
waiting in the input queue. The controller sends the last beat command of a
slot before its drain commands, but that beat may still be queued when the
drain reaches the drain queue.

The drain fields have their own queue because a drain-only command word would
otherwise need an input queue entry that the ingress credits do not count. In
the worst case we found, one-beat cells of one row hold the input queue at 16
beats that issue once every four cycles, and a slot of eight cells closes. Its
32 drain fields arrive one a cycle, and only the eight or so that ride beside
a newly accepted beat would share its entry. The queue would then need about
16 + 24 = 40 entries.

Ingress pacing
~~~~~~~~~~~~~~

Eight-peer traffic needs one drain for every eight beats. Drains issue only in
idle bank cycles and only with room in the result FIFO, which the top pops at
most once every four cycles. When the peers send their cells peer by peer
(each peer's eight cells together), a slot's 32 init beats come in one burst,
and the FIFO takes only about 8 to 16 drains during it. The other drains
would wait for a stall in which all 16 slots are closed, and would then issue
at one every four cycles. The credit pacer (``inr_credit_pacer``) makes idle
bank cycles for them by holding back input queue credits.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - register
     - bits
     - update
   * - beat count
     - 3
     - +1 for each beat that issues, wrapping; the eighth beat is the one
       that issues while the count is 7
   * - drain lag
     - 8
     - -6 for each drain that issues, else -1 for an eighth beat, else +1
       for each beat that issues while the head drain is ready (not below 0,
       saturating at 255), cleared while the drain queue is empty
   * - credit debt
     - 4
     - +1 for each credit held back, -1 for each held credit returned, at
       most 8
   * - ``in_credit``
     - 1
     - a departure whose credit is not held back, or a held credit returned

The slice paces while the lag is at least 240 and the head drain is ready.
While it paces, the credit of every leaving entry is held back until the debt
reaches eight. The first held credits use up the spare entries of the credit
loop, six in a steady stream (see Ingress credit loop and input queue). Each
further one is a cycle in which the port takes no beat, and it reaches the
bank arbiter as idle bank cycles for drains. A stream that has lost issue
cycles to odd gaps since the source last paused has fewer spare entries, so
the port refuses beats in at most eight cycles in a row, and in two when the
spare entries are whole. Held credits are returned one per cycle, in cycles
without a departure while the slice does not pace.

A drain without room for two rows in the result FIFO waits for egress, which
no idle bank cycle helps, so the lag does not count the beats that pass it.

The lag measures drains that miss the init beats. Eight-peer traffic brings
one init beat in eight, and a drain that keeps up rides one of them. Of the
eight beats around it, the init beat carries the drain (-6), the eighth beat
takes one off, and at most six are counted, so the lag cannot grow while the
drains keep up, whatever the order of cells and however many slots wait to
drain. Drains that find no init beat gain the lag six in every eight beats,
which is how a peer-major slot's 224 beats after its init burst build it up.
Fewer peers bring more init beats per row, so the same holds for them.

A drain pays off six beats of lag rather than the eight that eight-peer
traffic needs, so paced drains run ahead of the ingress by a third and work
off the drains that waited before pacing began. Counting eight would only
hold the backlog where it stood when pacing began, and in a long peer-major
stream the closed slots behind it would take up all 16 slots. The limit of
240 is close to the 256 beats of a slot of eight peers.

The pacer changes nothing but ``in_credit``. Bank arbitration is the same
with and without pacing, so the base still drains only in idle bank cycles.
Like every other decision in the slice, pacing depends only on the command
words and ``res_pop``, so the four slices stay in lockstep.

Drain path and result FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

A drain reads its row like a beat. In the next cycle the row leaves the
bank multiplexer straight into a result FIFO entry, together with the
drain's n and k, in the same read cycle in which a beat loads its read
register. The FIFO has eight entries of eight FP32 sums, n and k, and does no
arithmetic itself. The read cycle is fixed by the architecture, and the
placed slice showed that it takes the load of eight entries (see Cell
count and slot count), so the drain register of the first design, with its 256 sums
and 27-bit constant, is gone.

The scaler has two 24 x 24 multipliers. Multiplier 0 takes lanes 0 to 3 and
multiplier 1 lanes 4 to 7, one lane each per cycle, so a row takes four
cycles and neither multiplier needs the other half of the row. It works on
the oldest entry that it has not yet scaled, which is the entry behind the
row on ``res_data``. Three stages follow one another:

- operand: the lane pair of the current phase and the factor n/k (an FP32
  exponent and mantissa from a table of the 36 pairs 1 <= k <= n <= 8) are
  selected from the entry and registered,
- multiply: the sum's mantissa times the factor's, of which only the top ten
  product bits and the trailing-zero count for the sticky bit are kept,
- round: each product is rounded once to BF16 (nearest, ties to even) and
  written into its two lanes of a 128-bit staging register.

``res_data`` is a register that loads from staging only when the row on it
is popped or when it is empty, so the row on ``res_data`` never changes while
``res_valid`` is 1. While staging holds a complete row that ``res_data``
cannot take, the operand and multiply stages hold and no new lane pair is
fetched. An entry is free again once its last lane pair has been fetched.
The bank arbiter's result credits still count every row from its drain
issue to its pop, so at most eight rows are anywhere between the bank read
and ``res_data``, and a push never finds the FIFO full.

A drain with k = 0 gives +0.0 in every lane, whatever the SRAM holds. The
FIFO's pointers, the phase and the stage valid bits take the drain reset and
run on the ungated clock. The entries, the operand and product registers,
staging and ``res_data`` have clock gates of their own.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - a drain that issues in cycle c, with the FIFO empty
   * - c
     - bank read
   * - c + 1
     - FIFO entry written from the bank multiplexer
   * - c + 2 to c + 5
     - lane pairs 0 to 3 fetched into the operand registers
   * - c + 3 to c + 6
     - products registered
   * - c + 4 to c + 7
     - lane pairs rounded into staging
   * - c + 8
     - staging full, moved into the empty ``res_data``
   * - c + 9
     - ``res_valid`` is 1

The latency from drain issue to ``res_valid`` is therefore 9 cycles, against
4 when eight multipliers scaled the whole row in one stage. When rows wait,
a take of staging at the end of cycle e lets the waiting products of lane
pair 0 into staging at the same edge, so the next row is complete at the end
of e + 3.

Slot controller
---------------

Requests
~~~~~~~~

The controller has a one-entry pending register behind ``open_ready``. The
pending request opens when a slot is free and no slot in use holds its tag.
The top reserves a slot for every accepted request (see Request queue under
Top), but it counts a slot as free when it sends ``free_valid``, one or two
cycles before the controller frees it. The slot protocol model found that a
pending request could otherwise open with no free slot, so the controller
checks for one itself. The controller opens at least one request every four
cycles.

The head of the queue waits while an older slot of the same tag is in use, and
blocks the requests behind it. This keeps tag matching unambiguous without a
check on the request port, which could not refuse a tag in time (the request
port is a register). The scheduler must therefore not reuse a tag before its
previous slot's completion event.

Matching and drops
~~~~~~~~~~~~~~~~~~

At beat 0 of a cell the controller compares its tag with the 16 slots and
checks the cell against the slot's peer mask, cell count and contributor
bitmap (eight cells of eight peers). It drops the cell when the tag has no
open slot, the slot has closed or stopped taking cells at its deadline, the
peer is outside the mask, the cell index is C or more, or the bitmap already
has that peer for that cell. A dropped cell pulses ``stat_drop`` once and its
beats are sent with enable 0. The decision is made at beat 0 and held for the
rest of the cell, so no command waits for a later beat.

Framing
~~~~~~~

Framing counts four beats a cell from the first beat after reset or after a
TLAST. A TLAST before beat 3 ends the cell short. A beat 3 without TLAST ends
the cell, and every beat up to and including the next TLAST is discarded with
enable 0. Both are framing errors. Each pulses ``stat_frame`` once and, when
the cell was summed, marks its slot's record. The interface note, section
Where requests meet, gives the visible outcomes.

Init tracking
~~~~~~~~~~~~~

Every slot keeps one bit per row (32 bits), cleared at open. A beat command
has init 1 when the row's bit is clear, and every enabled beat sets it. This
is per row rather than per cell, so a short cell never leaves a later
contributor reading a row that nobody wrote in this slot and that still holds
an older slot's sum.

Close
~~~~~

A slot closes after the ending beat (beat 3 or TLAST) of the cell that
completes it, when every expected peer has delivered every cell.

The deadline counts ticks of a global prescaler, which ticks once every
TICK_DIV + 1 cycles. Each slot loads a 16-bit count with its deadline at open
and decrements it on every tick, and it expires when the count is 0. A
deadline of 0 therefore expires at once. At expiry the slot closes unless one
of its cells is in progress. In that case new cells for the slot are refused
and the slot closes after that cell's ending beat. Closing at once would
drain the cell's first rows with one contributor count and its later rows
with another, and the cell's remaining beats would land in the slot's rows
after the drain, possibly in the slot's next use.

A slot that expires in the cycle of its last contribution closes as complete.

k and records
~~~~~~~~~~~~~

At close the controller computes each cell's k as the population count of
its contributor bitmap, and the slot's k as the population count of the AND
of its C cells' bitmaps (the event's ``complete_peers``). It builds the
completion record in the event layout, with ``timeout`` set when the slot
closed at its deadline without being complete, and ``framing_error`` when a
summed cell of the slot had a framing error. Closed slots wait for draining in
the order in which they closed.

Drain sequencing
~~~~~~~~~~~~~~~~

For the oldest closed slot the controller sends ``rec_valid`` and
``rec_data`` once, then 4C drain fields, rows in order, one per cycle while
it holds drain credits. It starts with 32 credits and gets one back per
``drain_credit`` pulse from slice 0, which the top registers once on the way.
When several slots close in the same cycle the lowest slot number goes
first. A drain field carries n, the slot's k,
and the cell's k if the row's init bit is set (0 otherwise). The slot stays
in use until ``free_valid`` names it.

Top
---

Ingress and credits
~~~~~~~~~~~~~~~~~~~

The ingress port register captures ``s_axis_tdata``, ``s_axis_tuser`` and
``s_axis_tlast`` every cycle, and its valid bit is ``s_axis_tvalid`` AND
``s_axis_tready``. It drives the slices' ``in_valid`` and ``in_data`` and the
controller's ``desc_*`` directly.

The credit count starts at 16, falls by one for every accepted beat and rises
by one on slice 0's ``in_credit``, which the top registers once because it
arrives from a partition pin at half the period. ``s_axis_tready`` is a register that is 1
when the count after this cycle's updates is above 0, so the port never
accepts a beat that an input queue cannot hold.

Command register
~~~~~~~~~~~~~~~~

Command words pass from the controller's output registers through one command
register in the south strip to the four slices. The register also keeps
``cmd_drain_slot_k``, which the slices do not take, for the minimum
contributors revision.

Request queue
~~~~~~~~~~~~~

The request queue in the west strip holds four requests and presents its head
on ``open_*``. ``req_ready`` is a register that is 1 when, after this cycle's
updates, the queue has room and the sum of queued requests, the controller's
pending request and slots in use is below 16. The sum falls on
``free_valid``. Every accepted request therefore has a slot reserved, and the
controller never holds a request for which no slot is free.

North strip
~~~~~~~~~~~

When all four result FIFOs are valid and the row register is empty, the north
strip pops the four together into one 512-bit row register (slice i's 128 bits
are lanes 8i to 8i+7). It sends lanes 0 to 15 and then lanes 16 to 31 as two
egress beats through the egress port register. After a ``res_pop`` pulse the
top waits three cycles before it samples ``res_valid`` again, because the pop
passes the slice's input register and the FIFO's registered head. With the
register that drives ``res_pop`` this allows one pop every four cycles.

The event queue holds 16 records. ``rec_valid`` and ``rec_data`` are
registered once in the north strip and then written at the write pointer.
Three more pointers follow it:

- the egress pointer names the slot being drained, whose record supplies the
  tag, slot and cell count for ``m_axis_tuser`` and ``m_axis_tlast``, and moves
  when the slot's last row enters the row register,
- the sent pointer moves when the slot's last egress beat has been
  transferred,
- the event pointer loads a record into the event port register while it is
  behind the sent pointer.

The cell, beat and half of ``m_axis_tuser`` come from a row counter. The cycle
after an event transfer the top sends ``free_valid`` and ``free_slot`` to the
controller.

APB bridge
~~~~~~~~~~

The registers (listed in the interface note, section Registers) live in the
``clk`` domain. The ``pclk`` side registers the address, write flag and write
data of an access, holds them, and raises a request. The request reaches the
core through an ``inr_sync``. The core takes the held fields, performs the
access, registers the read data and error, and raises an acknowledge, which
reaches the ``pclk`` side through another ``inr_sync``. The ``pclk`` side then
completes the transfer with ``apb_pready``, lowers the request and waits for
the acknowledge to fall before it starts the next access. The held fields in
each direction are stable whenever the other side samples them, so only the
request and acknowledge bits need synchronizers.

Sizes and budgets
-----------------

The counts below are taken from the RTL: the top as added in commit 2a59fba,
the slot controller as added in commit d7619ba, and the slice as it stood in
the working tree when this section was written (see Open points).

Ingress credit loop and input queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is taken at the edge where a beat is accepted, and can be taken
again at the first edge after its entry's ``in_credit`` has reached
``s_axis_tready``. With D credits and a loop of L cycles the port sustains
min(1, D / L) beats per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - register
     - note
   * - 0
     - ingress port register, credit count
     - the beat is accepted and its credit taken
   * - 1
     - controller input register
     - the slice's data input register captures the quarter at the same edge
   * - 2
     - controller decide register
     - the lookup of all 16 slots is behind it
   * - 3
     - controller output register
     - drop, row and init decided
   * - 4
     - top command register
     - south strip
   * - 5
     - slice input register
     -
   * - 6
     - input queue entry and head register
     - the beat issues at S0 in this cycle and its entry leaves
   * - 7
     - slice ``in_credit`` register
     -
   * - 8
     - top credit register
     -
   * - 9
     - credit count and ``s_axis_tready``
     - updated at the same edge
   * - 10
     - next acceptance on this credit
     -

L is 10 cycles, so 16 credits give one beat per cycle and leave six spare
entries. The spare entries absorb stalls, the cycles in which a beat waits
for its step (see Bank parity), holds under the drain priority revision and
the first six credits held by the ingress pacer, without lowering
``s_axis_tready``. The 8-entry queue of the first plan gave
8 / 11 = 0.73 beats per cycle with a loop that waited for beat 3.

Drain queue and drain credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot has at most 4C = 32 rows, so the 32-entry drain queue holds one whole
slot, and the controller sends a drain field only with a credit. The queue
therefore never overflows, whatever egress does. The drain credit loop runs
from the drain issue through the slice's ``drain_credit`` register, the top's
register, the controller's input register and its credit count, out through
the controller's output register, the top's command register and the slice's
input register into the drain queue, and the entry is eligible one cycle
later: about nine cycles. In steady state drains issue at most once every
four cycles (the pop rate below), so three credits would keep pace, and 32
never hold the drain stream back.

Result FIFO
~~~~~~~~~~~

The top pops at most once every four cycles, and a pop gives two egress beats,
so egress carries at most one row every four cycles. A drain that issues in
cycle c gives ``res_valid`` in cycle c + 9 (Drain path and result FIFO). The
top sees it and raises ``res_pop`` in cycle c + 10, the slice takes the pop
in cycle c + 11, and the freed credit can be counted by a drain in cycle
c + 12. To keep a steady stream at one row every four cycles the FIFO needs
ceil(12 / 4) = 3 entries. We keep eight, so that the burst of drains in the
four init cycles of a new slot's first cell (see Throughput) can issue
without waiting for egress, and so that 16 egress beats are buffered when
``m_axis_tready`` falls.

The scaler keeps up with that rate. When a pop takes staging at the end of
cycle e and the next row's first products are waiting, lane pair 0 is
written into staging at the same edge and lane pair 3 at the end of e + 3,
so staging is full again for a pop at e + 4. With rows waiting in the FIFO,
as after ``m_axis_tready`` has been low, the pops therefore come every four
cycles and egress runs without gaps. A scaler that filled ``res_data``
itself would have to wait for the pop before it starts the next row, and
would finish its last lane pair four cycles after the pop at the earliest.
The top would then pop every six or seven cycles, which cuts a stream of
three peers from 0.75 to 0.50 beats per cycle.

Request queue and the open promise
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller takes a request from the queue head at most once every four
cycles. After a transfer at edge e, the pending register is loaded at e + 1,
the registered tag check is valid at e + 2, the chosen slot is loaded at
e + 4, and ``open_ready`` is 1 again from e + 3, so the next transfer is at
e + 4 at the earliest. A request accepted into a full queue has three
requests ahead of it and one pending in the controller, so its own transfer
comes no later than about 16 cycles after its acceptance and its slot is
loaded about four cycles after that. The worst case, about 20 cycles plus the request port register, stays
under the 32 cycles promised in the interface note, section Normal operation,
which leaves about ten cycles for the descriptor of the first cell to reach
the controller's lookup. A request waiting on a tag conflict is outside the
promise.

Four entries let the scheduler open four slots back to back after a burst of
completions, while ``req_ready`` stays a plain register.

Event queue
~~~~~~~~~~~

A record is written when a slot starts draining and leaves when its event has
been sent, and the slot is not freed before that. At most 16 slots are in
use, so 16 records are the most the queue can hold, and it needs no flow
control of its own.

Throughput
~~~~~~~~~~

With eight peers each row receives eight beats and one drain.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - operation
     - issue cycles
     - SRAM reads
     - SRAM writes
   * - one init beat
     - 1
     - 0
     - 1
   * - seven read-modify-write beats
     - 7
     - 7
     - 7
   * - one drain, in the init beat's idle cycle
     - 0
     - 1
     - 0
   * - total
     - 8
     - 8
     - 8

Eight beats at full rate give 16 bank cycles, and the row needs exactly 16
SRAM operations. The drain fits only because the init beat keeps its read
slot but leaves the SRAM idle, so whether drains keep up depends on where the
init beats fall in the stream:

- Under a random interleave the init beats are spread over the slot, and
  drains that miss those of their own slot take those of a later one.
- In cell-major order (every peer's cell c before any cell c + 1) the first
  copy of each cell brings four init beats on banks 0, 1, 0, 1, like the rows
  of a slot being drained, so every 32 beats carry up to four drains (three
  when the head drain is on the other bank).
- In peer-major order (each peer's eight cells together) the 32 init beats
  come in one burst, and the ingress pacer makes the idle cycles for the
  drains that the burst cannot carry.

A two-cycle gap at S0 leaves each bank idle once in the gap and again five
cycles later, when no write falls due, so it gives four drain cycles.

Against the 0.85 floor, for a slot of eight peers and eight cells (256 beats,
32 rows):

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - cause
     - cycles per slot
     - note
   * - beats
     - 256
     -
   * - credit loop
     - 0
     - L = 10 is below 16 credits
   * - row recurrence
     - 0
     - cells are four beats, copies recur at four and forward
   * - odd gaps
     - 1 issue cycle each
     - hidden while the input queue has spare entries
   * - drains, random interleave and cell-major order
     - 0
     - init cycles carry them
   * - drains, peer-major order
     - 8 or more
     - at least 16 drains in paced two-cycle gaps
   * - egress back-pressure
     - 0 while slots are free
     - closed slots wait, ingress goes on
   * - allowed at 0.85
     - 301
     - 256 / 0.85

In peer-major order the burst can carry at most 16 drains: eight for the
free entries of the result FIFO and one for each pop in its 32 cycles. At
least 16 drains are left for pacing. Every two credits held beyond the spare
entries give a two-cycle gap and four drain cycles, so pacing costs at least
8 port cycles per slot, and peer-major order runs at 256 / 264 = 0.97 at
best. The bench measures 0.97, because pacing starts only once the lag has
reached its limit, and a paced pause can find the result FIFO without room
for all four drain cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - eight peers, order of cells
     - beats per cycle
   * - random interleave
     - 0.9993
   * - cell-major
     - 1.0000
   * - peer-major
     - 0.9688

The bench prints the rate of each order, and the eight-peer figure that
sign-off reads is the least of the three. At 0.97, peer-major order takes
about 8 of the 45 cycles of loss that the floor allows per slot. The rest
covers odd gaps from the source beyond the spare entries, and slots that wait
for a free slot when egress has been held back until all 16 are closed.

With four slots in flight the init beats of cell-major order carry the
drains too. ``fullrate_dr1`` sends 60 slots in that order, the next cell from
the four oldest slots with cells left, in turn and at random, and checks that
the port refuses no beat and the source never waits. A third order starts
each group of four slots together, so that their 16 init beats come in one
cluster every 128 beats. The result FIFO takes about 12 of them, the drains
fall behind by four rows in 128 beats, and the lag, which gains only about
eight in that time, paces too little. That order reads 0.93 over the run's
window and 0.83 over 160 and 400 slots, below the 0.85 floor, and the run
checks only the floor over its own window.

The random interleave of the workload run loses a few drains to init beats
on the wrong bank or without result room. On its 24 slots they catch up, but
over 400 slots the backlog grows until, from slot 86 on, cells reach slots
that open only as they arrive. The lag, which rises only about as fast as it
decays there, does not pace that stream.

With fewer peers the margin shrinks, because each row still needs one drain
cycle and two egress beats. The pop rate limits n peers to n / 4 beats per
cycle (0.25 with one peer, which the bench measures, 0.5 with two and 0.75
with three). Only eight-peer traffic has a throughput target.

Cell count and slot count
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan estimated about 116,000 placed cells: 22,000 per slice, 18,000 for
the slot controller and 10,000 for the top. Release 1.1's routed layouts
held 34,676 cells per slice, 15,031 in the slot controller and 16,322 in the
top, 170,057 in all and 47% over. The slices carried the difference: their
eight 24 x 24 multipliers of the drain path alone took about 9,700 cells.

The derivative scales with two multipliers (Drain path and result FIFO) and
lets hold repair use the kit's hold buffers. Its routed slice holds 29,173
cells (21,236 from synthesis, the rest clock tree, repair and 6,154 hold
buffers, most of them on scan inputs and in front of the SRAM inputs), the
controller 14,926 and the top 16,290, so 147,908 in all, 28% over the
estimate. The figures are the sign-off command's placed cells, without taps
and end caps, on the layouts of commit 32b37f1 (derivative sign-off runs).

The slot count is allowed from 8 to 16. It sizes only the slot controller's
per-slot tables (bitmaps, row-written bits, tags, deadlines), which hold
2,304 of its 3,005 flops. Scaling the controller's 13,225 logic cells by that
share, 8 slots would remove about 5,000 cells, 3% of the total, and leave the
total far above the estimate either way.
The two SRAM banks hold 512 rows, exactly 16 slots of 32 rows, so 8 slots
would leave half of every SRAM unused. We keep 16 slots and take the measured
count as the corrected estimate.

Number rules
------------

The interface note, section Number format, gives the rules. The
implementation facts are these:

- S2 widens the BF16 operand, flushes denormal inputs, orders the two
  operands by magnitude and aligns the smaller with guard, round and sticky
  bits. S3 adds or subtracts, larger magnitude first. S4 normalizes, rounds
  to FP32 to nearest even, flushes results below 2^-126 and saturates to
  infinity. Every addition is rounded once.
- The scale factor is a table of n/k rounded to FP32 for 1 <= k <= n <= 8 (36
  pairs, 22 values, such as 0x3FAAAAAB for 4/3 and 8/6, and 0x3F924925 for
  8/7). n/n is exactly 1.0. Other pairs never reach a slice, and k = 0 selects
  +0.0.
- The drain multiplies the 24-bit significands exactly and rounds the product
  once to BF16. There is no FP32 product in between. The sticky bit comes
  from the trailing zeros of the two significands.
- The factor is at least 1.0 and a stored sum is never denormal, so no product
  is flushed.

Resets
------

``rst_n`` passes ``inr_reset_sync`` (asynchronous assertion, release through
two flip-flops) and then a synchronous pipeline of three stages. Stages 1 and
2 carry the reset from the west strip to the die centre, and stage 3, beside
the slot controller, resets all five partitions and the top's own control
state. Every partition registers its reset pin once more, so all five enter
and leave reset one cycle after stage 3, at the same depth. ``test_mode``
forces every synchronized reset inactive. ``presetn`` has its own
``inr_reset_sync`` in the ``pclk`` domain. The reset synchronizers are the
only flops without scan and the only ones with an asynchronous reset, because
ASAP7's scan flops have no reset pin. Only control state (valid bits,
pointers, counters, state machines) is reset. Wide data registers are not.

Port handshake registers
~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready``, ``req_ready``, ``m_axis_tvalid``, ``m_axis_tlast``,
``evt_valid`` and the core side of the APB handshake are reset while stage 1
or stage 4 is asserted. Stage 4 follows stage 3 and stands for the
partitions' own reset register. The handshakes fall at the edge after stage 1
falls, two cycles before the partitions enter reset, and they are released
with stage 4, in the cycle in which the partitions leave reset, so they can
rise one edge later. With the last stage alone, a beat or request could be
accepted in the cycle in which the partitions enter reset and before the port
register follows, and it would then be seen by some of the logic behind the
port and not by the rest.

A beat accepted before ``s_axis_tready`` falls reaches at most the
partitions' input registers before the partitions enter reset, so it is
discarded everywhere alike.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset discards every slot, queued request, partial sum, result and
event, and returns the registers to their reset values. ``m_axis_tvalid`` and
``evt_valid`` fall even in the middle of a slot or before a transfer. The SRAM
is not cleared and does not need to be, because every row of a slot is first
written by an init beat.

The ``pclk`` side runs on. An access that has raised its request waits,
because the core's acknowledge is held low. When the core leaves reset it sees
the request still high, performs the access on the reset values and
acknowledges it. The core runs on behind its reset synchronizer and
pipeline, so its acknowledge can still rise at the first ``clk`` edge after
``rst_n`` falls, and the registers take their reset values at the fourth. If
the acknowledge rose by then, the ``pclk`` side can still take it from its
synchronizer. It then completes the access with the data read before the
registers were reset, up to four ``pclk`` edges after the reset began, and
lowers the request. The minimum length below makes sure that the core sees the request
low before it leaves reset, so it does not repeat the access.

APB reset alone
~~~~~~~~~~~~~~~

``apb_pready`` and the request are 0 from the first ``pclk`` edge after
``presetn`` falls, and an access whose ``apb_pready`` was already 1 completes
at that edge. The core runs on. An access that the core has already taken
completes in the core (a write lands), and the core's acknowledge falls once
it sees the request low. The slave leaves reset waiting for the acknowledge to
be low, so a stale acknowledge can never complete a new access.

Minimum lengths
~~~~~~~~~~~~~~~

Every flop in the core sees its reset for any length of ``rst_n``, because the
synchronizer's output falls at once and stays low for two edges after
``rst_n`` rises, and the pipeline shifts that pulse to every stage without
shortening it. The length that matters is that of the APB crossing.

After a reset of N cycles the core's handshake leaves reset N + 5 cycles
after ``rst_n`` fell (two for the synchronizer, three stages). It captures a
request at the next edge and rewrites the read data held for the ``pclk``
side two edges later. The ``pclk`` side may take a stale acknowledge, and
sample that read data, up to four ``pclk`` edges (40 ns) after the reset
began, and it lowers the request at the same edge. The core's request
synchronizer shows the fall up to three ``clk`` edges later. The core must
therefore not capture before 40 ns + 3 x 1.111 ns = 43.3 ns, so
(N + 6) x 1.111 ns > 43.3 ns, which gives N >= 34. The same bound keeps the
read data stable while the ``pclk`` side samples it (that alone needs
N >= 29). We require ``rst_n`` low for at least 40 cycles of ``clk``
(44.4 ns), which leaves six cycles of margin.

For ``presetn`` the request falls at the first ``pclk`` edge in reset. Even an
access that the core had just begun is then acknowledged and released within
about six ``clk`` cycles, before the second ``pclk`` edge. The slave acts
first at the third edge after ``presetn`` rises, and by then its
synchronizer reads the acknowledge low. Two cycles of ``pclk`` would suffice,
and the interface note's four cycles leave margin.

Clocking and modes
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - func
     - shift
     - note
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - core, every partition
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB, asynchronous to ``clk``

In shift both clocks run at 10 ns on their own ports, ``test_mode`` and
``scan_en`` are 1, and every clock gate is open through its SE pin. There is
no scan clock port and no clock mux.

The test method is slow scan for stuck-at faults. Shift and capture both run
on the 10 ns clocks, and the test program changes ``scan_en`` only while the
clocks are stopped, at least one shift period before the next edge. There is
no at-speed capture, so ``scan_en`` carries no timing in either mode. The
functional mode holds it at 0 by case analysis, as it holds ``test_mode``, and
the shift mode holds both at 1. The flow leaves ``scan_en`` free in its own
reading of the constraints, so that repair builds its buffer tree and the
shift paths into the SI pins get hold repair. Hold repair also sees the
paths from ``scan_en`` itself, timed against the ideal clock with no input
delay, and buffers them. No mode times those paths, so the flow's stage
reports leave them out.

With ``scan_en`` at 0 no flop captures its SI pin, so the scan data ports carry
nothing in the functional mode. Their budgets are those of the shift mode,
4 ns each way. In the functional mode their setup is false and their hold is
still timed. The equivalence proofs hold ``scan_en`` at 0 and find every
register of each netlist equal to the RTL, which does not read ``scan_in``, so
no functional register depends on those ports.

Setup uncertainty is 33 ps and hold 8 ps. Cells and nets take a 5% early and
late derate. The SRAM has only a typical Liberty view, so it takes 10%, and
every figure that rests on it is an estimate. Setup is closed at SS (0.63 V,
100 C), hold at SS and FF.

The SRAMs are clocked ahead of the registers around them. Each SRAM has a
clock buffer of its own beside the leaf buffer of the nearest ungated
register net, fed from the tree four buffers above that leaf. Its edge then
comes 10 to 30 ps ahead of the write register's at FF. Every SRAM input needs
50 ps of hold, and clocked level with the write register the 512 write data
bits of a slice took 865 hold buffers, which toggle with the sums. The read
path from the SRAM into the read register gains the same time. The SRAM's
inputs come from registers beside it with several hundred picoseconds of
setup to spare.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - from
   * - ``s_axis_*`` inputs and ``s_axis_tready``
     - 500 ps
     - ingress
   * - ``req_*``
     - 555 ps
     - slot requests
   * - ``m_axis_*``
     - 610 ps
     - egress, whose receiver is across the die
   * - ``evt_*``
     - 555 ps
     - events
   * - ``apb_*``
     - 4 ns each way
     - APB

Every top port is driven by or captured in a register of the top.

The budgets count from the mean clock arrival at the registers. The top's own
sign-off sees only the top's registers, because the partitions are abstracts
there, while flat timing across the hierarchy counts every register of the
engine. Four fifths of them lie in the partitions, whose trees end about
20 ps later than the top's at FF, so the flat reference is later too (18.4 ps
at FF on the layouts of commit 1de3500). Inputs gain hold and lose setup by as
much, and their setup has hundreds of picoseconds to spare. Outputs lose hold,
so the top's hold repair holds its ``clk`` output ports against a reference
47 ps after its own, and both views pass. Since each slice's SRAMs hang four
buffers up its tree (Clocking and modes), its registers end later against the
top's, and with 30 ps the event port missed hold by 12.1 ps in flat timing
at FF.

Partition ports are registered inside the partition, and the top drives or
takes each from a register of its own. A path between partitions is therefore
one register to register path that crosses the channel once, and we give each
side half the period, 555 ps, with the channel wire counted in that half.

Crossings
~~~~~~~~~

The only data crossing between ``clk`` and ``pclk`` is the APB bridge above.
The request and acknowledge each pass an ``inr_sync``, and the held fields are
qualified by them. ``rst_n`` and ``presetn`` enter through
``inr_reset_sync``.

Scan
~~~~

Every flop except the reset synchronizers' is a scan flop. Chains never mix
clocks, stay under about 1,200 flops, and are stitched by location after the
first global placement. The top has 40 chains.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - level
     - chains
     - top ports
     - planned flops per chain
   * - each slice
     - 8
     - 8i to 8i+7
     - 788 (6,298 flops)
   * - slot controller
     - 4
     - 32 to 35
     - 749 (2,994 flops)
   * - top level
     - 4
     - 36 to 39
     - about 750

The partition counts are from the first synthesis. The top's count is an
estimate from its storage (ingress register, request and event queues, row
register and egress register). The scan ports exist in the RTL with ``scan_out`` tied to 0.

Clock gates
~~~~~~~~~~~

``inr_clock_gate`` (an ICG cell whose SE pin is ``scan_en``) gates the
registers that load only on a valid bit or a write enable:

- in a slice, the read register, the adder stages S2 to S4, the write
  register and the two drain path stages,
- in the slot controller, the request fields, bitmaps and deadline counts of
  each slot,
- in the top, the request queue, the row register, the egress port register
  and the event queue.

Floorplan
---------

Outline
~~~~~~~

The die is a 2.5:1 rectangle. Its width is the row of partitions and its
height is a partition plus the two strips. Each partition core is its area
over the common core height h, so W = 2.5 H gives one quadratic in h::

   W = F_w + (4 x A_slice + A_ctrl) / h
   H = F_h + h
   A_slice = (slice cells + 4 x SRAM) / 0.44
   A_ctrl = controller cells / 0.58

F_w = 65.48 um is the fixed width: the 15 um west strip, four 10 um channels,
a 4 um east margin, 1.08 um top margins on both sides and a 0.432 um
partition margin on both sides of each of the five partitions. F_h = 20.32 um
is the fixed height: the 10 um north strip, the 6 um south strip, the top
margins and a 1.08 um partition margin at top and bottom. An SRAM is
16.72 x 84 um (1,404.5 um2). The height is rounded up to two rows (0.54 um),
and partition edges to a 0.432 x 0.192 um grid common to the site and the M4
to M6 tracks.

The strips were first 8 um each. Routed that way, the north strip's middle
used up to 471 of its 601 horizontal tracks (M2, M4 and M6 between the
partitions and the die edge), because all 256 egress bits cross it, while
the south strip used at most 224 of 572. Moving 2 um from south to north
keeps F_h and so the partitions. The die height follows from the width,
which leaves 0.72 um over the strips, and that goes to the north strip. From
the partitions to the die edge the north strip is then 11.80 um and the
south strip 7.10 um.

With the plan's estimates (slice cells 3,622 um2, controller cells
2,320 um2, so A_slice = 21,000 um2 and A_ctrl = 4,000 um2) the quadratic is
2.5 h^2 - 14.68 h - 88,000 = 0, which gives h = 190.6 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - width (um)
     - height (um)
   * - slice
     - 111.456
     - 192.78
   * - slot controller
     - 22.032
     - 192.78
   * - die
     - 531.225
     - 212.49

The first synthesis gave 4,725.6 um2 and 6,298 flops for the slice, and
1,930.8 um2 and 2,994 flops for the controller. We add 0.0729 um2 per flop for
the scan flop, about 64 um2 of taps and end caps per partition, and 3% for
placement repair, which gives slice cells of 5,406 um2 and controller cells of
2,279 um2. Then A_slice = 25,055 um2, A_ctrl = 3,930 um2, the quadratic is
2.5 h^2 - 14.68 h - 104,149 = 0, and h = 207.1 um, rounded to 207.36 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item (first synthesis)
     - width (um)
     - height (um)
   * - slice
     - 121.824
     - 209.52
   * - slot controller
     - 19.872
     - 209.52
   * - die
     - 571.05
     - 228.42

The slices grew by about a fifth over the plan, mostly in the input queue and
pipeline flops, and the die with them.

The first routed controller held 2,397 um2 of cells, 8.3% over its scan
netlist rather than 3%, because its tables shift flop to flop with little
logic between and took many hold buffers. At that area the outline above gave
61.3%. The controller's outline is therefore sized from its routed area,
A_ctrl = 2,397 / 0.58 = 4,133 um2, and its width takes the nearest grid step
of 0.432 um rather than the next one up, because one step is 1.3 points of its
utilization. The core height stays at 207.36 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item (routed controller area)
     - width (um)
     - height (um)
   * - slice
     - 121.824
     - 209.52
   * - slot controller
     - 20.736
     - 209.52
   * - die
     - 571.725
     - 228.69

Derivative outline
~~~~~~~~~~~~~~~~~~

The derivative changes only the slice's drain path, so the outline is solved
again from the derivative slice's first synthesis: 3,689.2 um2 and 7,222
flops, or 4,279.7 um2 with scan flops, taps and end caps. The first routed
derivative slice held 5,015.2 um2, 17.2% over that netlist, mostly hold
buffers in front of the SRAM inputs and on the scan paths, and the clock
tree. Like the controller, the slice is therefore sized from its routed
area. Then A_slice = (5,015.8 + 4 x 1,404.5) / 0.44 = 24,168 um2 and
A_ctrl = 4,133 um2 as before.

Release 1.1's top, routed again by the margin run (Floorplan, Routing
margin) with two tracks taken from every gcell of its own area, overflowed
in the north strip above the controller and at the north ends of the two
channels beside it. The egress bits all cross there, and the controller's
north pins and the event and ``m_axis_tuser`` pins leave there. The
derivative gives that area room:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - release 1.1
     - without margin
     - with margin
   * - channels (um, on the grid)
     - 10.368
     - 10.368
     - 11.664
   * - north and south strips (um)
     - 10 and 6
     - 10 and 6
     - 14 and 7
   * - F_w and F_h (um)
     - 65.48 and 20.32
     - 65.48 and 20.32
     - 71.48 and 25.32
   * - quadratic
     - 2.5 h^2 - 14.68 h - 104,149 = 0
     - 2.5 h^2 - 14.68 h - 100,803 = 0
     - 2.5 h^2 - 8.18 h - 100,803 = 0
   * - core height h (um, on two rows)
     - 207.36
     - 204.12 (203.8 solved)
     - 202.50 (202.4 solved)
   * - slice (um)
     - 121.824 x 209.52
     - 119.664 x 206.28
     - 120.528 x 204.66
   * - slot controller (um)
     - 20.736 x 209.52
     - 21.168 x 206.28
     - 21.168 x 204.66
   * - die (um)
     - 571.725 x 228.69
     - 563.625 x 225.45
     - 571.725 x 228.69
   * - die area (um2)
     - 130,748
     - 127,069
     - 130,748

The margin costs 3,679 um2 of die, which the smaller slices pay for, so the
die stays at release 1.1's area. The two tiers of macros (168.5 um on the
row grid) and the 12.15 um input queue band leave about 22 um at the north
of the slice core for the result FIFO and the scaler.

Routing margin
~~~~~~~~~~~~~~

The margin run (``make margin-bodrum_inr`` and ``make
margin-eco-<revision>``) global-routes the top with two tracks taken from
every gcell edge of its own area: both strips, the west strip, the east
margin and every channel. Each such edge may carry at most max(free - 2, 0)
wires, where free is what the router had on it before the cut, and no edge
may carry more than its capacity. The cut is made exact on every edge, by
blockages and, where they cannot, by the edge's gcell capacity, and the run
fails if it is not. Congestion markers that an earlier route stored in the
database are removed before the route, since the router would otherwise
report them as its own. The run must pass on the base top and on every
revision top.
The method and its results are in the margin run record.

The strips' own straps are laid on the router's 0.57 um gcells, so that each
takes a whole gcell column (M5, a pair of 0.216 um straps every nine
columns) or row (M6, 0.544 um straps, VDD and VSS alternating every seven
rows) and leaves its neighbours whole. Straps that straddled two gcells left
thousands of strip edges with one or two free tracks. The rail vias up to the
M5 pair have two cuts, so that a strap column keeps M3 tracks for the nets
that cross it.

The two channels beside the controller are kept clear of cells for 20 um
below the north strip. The event queue otherwise fills their ends, and its
wires climb into the strip through the gcell column at the controller's
corner, which is half over the controller. The egress handshake registers'
region takes only the strip's top six rows, since the placer keeps every
other cell out of a region.

The partitions' north and south pins alternate between M3 and M5, and the
slice's middle pin group (command word, clock, reset, scan enable and
credits) spans 24 um. With every pin on M5 the cut left one track too few
below a slice's command pins and beside the controller's record pins.

Partitions
~~~~~~~~~~

From west to east the row is: the top's west strip, slice 0, slice 1, the slot
controller, slice 2 and slice 3, with a channel between neighbours. The
controller sits in the middle so that the command stream fans out two slices
each way. The north strip holds the row register, egress merge and event
queue. The south strip holds the ingress register, credit count and command
register.

In a slice the lanes 0 to 3 macros (bank 0 above bank 1) stack on the west
edge and the lanes 4 to 7 macros on the east edge, with their pins facing the
datapath between them. The macro's pins are on its west edge, so the west pair
is mirrored. Two 84 um macros take 168 um of the 202.5 um core height, which leaves
bands for the input queue at the south and the result FIFO at the north.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - die south
     - ``s_axis_tdata`` quarter i under slice i; ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready`` and ``clk``
       under the controller
   * - die north
     - ``m_axis_tdata[127:0]`` over slice 1, ``m_axis_tdata[255:128]`` over
       slice 2, and the other ``m_axis_*`` and ``evt_*`` over the controller
       and its two channels
   * - die west
     - ``req_*``, ``apb_*``, ``pclk``, ``presetn``, ``rst_n``, ``test_mode``,
       ``scan_*``
   * - slice south
     - ``in_*``, ``cmd_*``, ``in_credit``, ``drain_credit``, clock, reset and
       scan
   * - slice north
     - ``res_*``
   * - controller south
     - ``desc_*``, ``cmd_*``, ``drain_credit``, ``open_*``, ``cfg_tick_div``,
       clock, reset and scan
   * - controller north
     - ``rec_*``, ``free_*``, ``stat_*``

Each north pin has a slot of its own, in bit order, and the slots divide
their span evenly (0.94 um for the data, 0.40 um for the rest). Egress bit j
joins bit j of slices 0 and 2 for j < 128, and bit j - 128 of slices 1 and 3
above that, so each bit already runs along the north strip past the middle of
the row, and a pin anywhere between its two slices adds no wire along the
strip. At every x from 236 to 351 um all 256 bits cross, wherever the pins
stand. Packed together at the 0.096 um pin pitch, the 357 pins took 34 um of
the edge, and the strip beside them overflowed.

Layers
~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical with a
64 nm pitch, and every third M7 track over the whole die belongs to the NIC's
transmit bus and stays empty. Two free tracks lie between reserved ones, so
the top's M7 straps are single minimum-width wires on free tracks.

Power
~~~~~

Partitions carry M1 and M2 rails and M5 and M6 straps, which are their supply
pins. Each SRAM gets a macro grid from M5 down to its M4 pins. The top adds M7
straps on free tracks, joined to the partitions' M6 straps and to its strips'
grid. The static IR drop limit of 3% is split as 1.0% for the top and 2.0% for
each partition, since the drops add, with 4 mW per SRAM.

Utilization is standard cells with taps plus macros over the partition's core,
measured on the final routed layout.

Revisions
---------

The revisions ship as late changes on the signed-off base: its RTL and
scripts stay as they are, each revision is a set of patches in ``eco/`` that
make applies to a copy, and its layout is an ECO on a routed database.
``min_contributors`` is built on ``drain_priority``, so the shipped design
carries both, and ``timeout_status`` (release 2.1) is built on
``min_contributors`` in metal alone. Neither adds a partition pin. Under ``drain_priority``
the top keeps every cell of the base. Its database is timed again on the
revised slice's views, written out as the revision's own and signed off with
the revised slice's GDS merged in.

Drain priority
~~~~~~~~~~~~~~

The bank arbiter of each slice keeps a 2-bit count per bank of the cycles in
which that bank refused the pending drain. A drain is pending when it is at
the head of the drain queue, no beat of its row is queued or in flight, and
the result FIFO has room for two rows (``drain_ready``). After three refusals
the bank holds for the drain. It refuses every beat that reads it, but not an
init beat, until the drain issues. The refused beat then waits one more cycle
for its bank's step (see Bank parity), which leaves the other bank idle, and
the next drain takes it. Forced drains therefore come in pairs on adjacent
cycles, one on each bank, and the room for two rows lets the second follow.
A hold that refuses a beat costs exactly two beat cycles, whatever the stream
did before.

A pending drain waits at most four cycles, on either bank. Let it become
pending on bank b in cycle 0. It is refused in cycles 0 to 2, and bank b
holds from cycle 3, so from then on no beat reads bank b. A write of bank b
can be due only in a cycle in which ``step_bank`` names the other bank. If
one is due in cycle 3, the stream cannot start afresh in that cycle, so
``step_bank`` names bank b in cycle 4 and no write of bank b is due then. The
held bank therefore takes at most one more write, and the drain issues in
cycle 3 or 4. Nothing else stops it there, because its row takes no new beat
and only a drain issue takes a result credit. An assertion in the arbiter
holds the bound of four. The worst case is a drain that becomes pending under
an unbroken stream, in a cycle in which a beat reads its bank:

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - cycle
     - bank b
     - count
     - drain on bank b
   * - 0
     - read by a beat
     - 0
     - refused
   * - 1
     - write due
     - 1
     - refused
   * - 2
     - read by a beat
     - 2
     - refused
   * - 3
     - write due
     - 3
     - refused, the bank holds
   * - 4
     - read by the drain, and the head beat of bank b refused by the hold
     - 3
     - issues
   * - 5
     - write due, and the refused beat waits for its step
     - 0
     - the next drain takes the other bank
   * - 6
     - read by the refused beat
     - 0
     -

A drain that becomes pending one cycle later, in cycle 1, holds from cycle 4
and issues at once, after three cycles.

- A hold costs two beat cycles for a forced pair. Those two cycles issue no
  beat, so five and six cycles later neither bank has a write due from them
  and both are free for two more drains. A forced drain therefore costs half
  to one beat cycle. That is at most 32 cycles for a slot of eight peers and
  eight cells, and 256 / 288 = 0.889 beats per cycle while slots close, above
  the 0.85 floor.
- Because a ready drain waits at most four cycles, the drain lag of the
  ingress pacer never exceeds four, and the pacer holds back no credit under
  the revision.
- The revision adds four flops per slice. Its bench run ``drain_priority``
  measures 0.933 beats per cycle under eight-peer traffic with slots closing
  (``FIGURE eight_peer_beats_per_cycle``), and ``workload`` measures 0.955.
  Under the revision ``fullrate_dr1`` checks one beat per cycle only where no
  drain is pending, and at least 256 / 288 while slots close.

The run ``drain_priority`` measures the wait behind four kinds of stream. In
the first, a slot of one peer and one cell closes, and its row 0 is its first
drain, on bank 0. One-beat cells of a slot whose rows are already written
follow the closing cell after a gap. They all read bank 0, at most every
other cycle, and their writes fall in the cycles between, so while they run
bank 0 is busy in every cycle and the drain waits for its hold. The slot's
first egress beat leaves as many cycles later than with no other traffic as
the drain waited, so the wait is read at the ports, as the netlist runs
need. The gap grows one
cycle a trial until the drain issues before the stream reaches its bank. For
short gaps the stream keeps the closing cell's step, so those trials wait
alike, four cycles here and three under ``min_contributors``, whose drain
stage delays the drain by a cycle. The run prints the longest wait as
``FIGURE drain_wait_longest_cycles`` and fails on a wait above four.

A drain of bank 1 is never its slot's first, so the rows ahead of it reach
egress first and hide its wait there. The run reads it at the ingress port
instead. With egress held, a slot of one peer and three cells closes. Its row
0 is popped into the egress row register and eight more rows issue, so row 9,
on bank 1, waits at the head with no result credit. One-beat cells of one row
of another slot then fill the input queue, since they issue once every four
cycles, and behind them come whole cells whose rows are already written.
These keep each bank read or written in every cycle, and the port takes a
beat only when the input queue has issued one. When egress resumes, the
second row's pop gives row 9 one credit and the third row's pop a second one.
The credit count rises in the cycle in which the third row's first beat is at
the egress port, and row 9 is pending from then. It is refused until its bank
holds and waits three or four cycles, by the parity of that cycle against the
stream. In the cycle in which it issues, the held bank refuses the head beat,
and the port refuses a beat three cycles later, when the missing
``in_credit`` has passed the top's credit register and ``s_axis_tready``.
The run reads the wait as the cycles from that egress beat to the refused
ingress beat, less three. Two trials, one cycle apart, give 4 and 3. The run
fails on a wait other than three or four, and on a longest wait other than
four, which it prints as ``FIGURE drain_wait_bank1_longest_cycles``.

Two more parts put a drain of bank 0 behind cells of three beats and behind
whole cells, with a few idle cycles before the closing cell so that the drain
meets the stream at both parities. Each prints its longest wait
(``FIGURE drain_wait_three_beat_longest_cycles`` and
``FIGURE drain_wait_whole_cell_longest_cycles``) and fails on a wait above
four or on a longest wait other than four.

The same run checks a stream with holes, in which no hold may meet a beat.
It has four rounds, and each sends eight whole cells of peer 0 of a slot of
five peers, eight whole cells of a slot of one peer, which then closes and
drains 32 rows, and 32 cells of peers 1 to 4 of the first slot with a hole
of one cycle after beat 0. The whole cells are init beats, which alternate
banks at one beat per cycle and which no hold refuses. The holed cells fall
at once into a pattern of ten cycles for two cells, A and B, in which a beat
that reads in cycle t writes in cycle t + 5:

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - cycle
     - beat at S0
     - bank 0
     - bank 1
   * - 0
     - A0
     - read
     - write
   * - 1
     - none (hole)
     - write
     - free
   * - 2
     - A1 waits for its step
     - free
     - write
   * - 3
     - A1
     - write
     - read
   * - 4
     - A2
     - read
     - write
   * - 5
     - A3
     - write
     - read
   * - 6
     - B0
     - read
     - free
   * - 7
     - B1
     - free
     - read
   * - 8
     - B2
     - read
     - write
   * - 9
     - B3
     - write
     - read

After the hole A1 arrives out of step and waits one cycle. A1 to A3 and B0
then issue one cycle after the port could deliver them, and B's hole brings
the stream back to the port, so B1 to B3 issue on time. The input queue
holds at most one beat more than at full rate, and the port takes every beat
as it is offered. A round takes 64 + 32 x 5 = 224 cycles and the four rounds
896 (``FIGURE holed_stream_cycles``), which the run checks exactly.

Each bank is free in two cycles of the ten, five apart, and never both in
one cycle. A hold in a free cycle refuses nothing, so a hold meets a beat
only when the drain became pending in the cycle after its bank was free and
a beat reads that bank four cycles later. That is a drain of bank 1 pending
from cycle 2 (the hold in cycle 5 refuses A3) or of bank 0 from cycle 3 (the
hold in cycle 6 refuses B0). No beat is queued for the rows being drained,
and the fields arrive one a cycle, faster than drains issue. A drain that
stayed at the head in its bank's free cycle therefore had no room in the
result FIFO then, and one cycle later it cannot have room for two rows.
Drains alternate banks, and a drain that reached the head in the cycle after
its bank's free one follows a drain of the other bank that issued in that
free cycle, in which the other bank is never free. Only a drain whose field
arrives at an empty queue can meet a beat. In rounds two to four the
one-peer slot's first drain queues behind the five-peer slot of the round
before, whose 32 rows need at least 24 pops after their first eight, so 96
cycles or more, against the 64 cycles of whole cells. Each five-peer slot's
first drain arrives during whole cells, which no hold refuses. That leaves
the first round's one-peer slot, whose row 0 is on bank 0. Its closing beat
meets an empty input queue, since the whole cells before it run at one beat
a cycle from an idle start, and the registers from the port to its first
drain are these, by the edge at which each is loaded after the port takes
the closing beat:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - edge
     - closing beat
     - close and first drain
   * - 0
     - ingress port register
     -
   * - 1
     - controller input register
     -
   * - 2
     - controller decide register
     -
   * - 3
     - controller output register
     - contributor bitmap, row-written bits and hold register written
   * - 4
     - top command register
     - hold register cleared with the slot's completion register set, so
       the slot requests its close after this edge
   * - 5
     - slice input register
     - close order queue written
   * - 6
     - input queue entry and head register, at S0 after this edge
     - drain sequencer leaves IDLE and loads the slot number
   * - 7
     -
     - head slot registers (FETCH)
   * - 8
     -
     - contributor counts (COUNT)
   * - 9
     -
     - row count cleared and record sent (RECORD), first field issued
       after this edge
   * - 10
     -
     - controller's drain output register
   * - 11
     -
     - top command register
   * - 12
     -
     - slice input register, pushed into the drain queue after this edge
   * - 13
     -
     - drain queue head register, pending after this edge

The drain is at the head seven cycles after the closing beat is at S0. The
first A0 is at S0 in the cycle after the closing beat, so the drain is
pending from cycle 6 of the pattern, is refused by B0 and issues in cycle
7, where bank 0 is free. Under ``min_contributors`` the extra drain stage
makes it pending from cycle 7, and it issues at once. Were it pending from
cycle 3, B0 would be refused and the cells behind it would fall behind the
port, so the count rests on this alignment as well.

Every figure of the run rests on what happens up to a drain's issue, on the
arbiter's result credits and on egress pops read at the port. A drain's row
reaches ``res_valid`` 9 cycles after issue, and its freed credit reaches the
arbiter 12 cycles after issue (see Drain path and result FIFO, and Result
FIFO). The wait parts read each wait against a reference span of their own,
a drain alone, to which the path after issue adds the same cycles. In the
holed stream the pops only delay drains that are already queued.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``drain_priority``
     - ``min_contributors``
   * - eight-peer rate with slots closing
     - 0.9326
     - 0.9326
   * - holed stream
     - 896 cycles
     - 896 cycles
   * - closing beat to the slot's first egress beat, drained alone
     - 26 cycles
     - 27 cycles
   * - drain waits behind one-beat cells, gap 0 on
     - 4, 4, 4, 1, 1, 0
     - 3, 3, 3, 0
   * - drain waits of bank 1 behind whole cells
     - 4, 3
     - 4, 3
   * - drain waits of bank 0 behind three-beat cells
     - 3, 4, 3, 4, 3, 4
     - 4, 3, 4, 3, 4, 3
   * - drain waits of bank 0 behind whole cells
     - 4, 3
     - 3, 4

Minimum contributors
~~~~~~~~~~~~~~~~~~~~

MIN_K (0x008) becomes a read-write 3-bit field, reset to 0, which behaves as
the base. The top copies it into the south strip. The drain field from the
controller first enters a register stage of its own, so that every partition
output still meets a top register directly, and the compare and the mux work
on those registers in front of the command register. On row 0 of a slot's
drain field the strip compares the slot's k with the copy and keeps the
result in a register for the rest of the slot. Row 0 uses its own compare, so a slot
whose drain follows the previous one directly is judged on its own value.
While the result is set, a cell's k is replaced by n before the command
register, so the row drains unscaled, except where the cell's k is 0, so that
a cell nobody sent still drains as +0.0 (SR-1).

The result and a first-row pulse are carried to the north strip, where a
16-entry flag queue with its own pointer sits beside the completion records.
Slots drain in the order of their records, so the flag is read into the event
register with its record and sets ``below_min`` (event bit 30). A write to
MIN_K therefore acts from the next slot whose drain begins, and a slot's rows
always agree with its flag (SR-6). A complete slot whose n is below MIN_K,
and a slot with an empty mask, are flagged although their rows do not change.
The revision adds 53 flops to the top. The extra drain stage is safe
because a drain field is sent only against one of the controller's 32 drain
credits, which count it while it waits in the stage, and because a later
drain only widens its distance behind the beats of its slot. The drain credit
loop grows by one cycle, to about ten, which three credits cover at one drain
every four cycles.

Timeout status
~~~~~~~~~~~~~~

STATUS bit 1 becomes ``timeout_seen``, and ID reads 0x4252_0002. The event
queue drives ``timeout_written = rec_valid_q & rec_q.timeout`` to the
register file, in the cycle in which a record with its timeout bit enters the
queue. The bit is set by that pulse, cleared by a write of 1 to STATUS bit 1,
and reset by ``rst_n``. A set in the cycle of the clearing write wins. Both
read changes sit behind the unchanged read chain: ID forces bits 1:0 to
``10``, and STATUS takes bit 1 from the new register. The revision is built on
``min_contributors`` and is made in metal alone, on spare cells of that
revision's routed top.

Synthesis merges the load enable of ``access_rdata`` into its D logic, so
that D already equals ``execute ? read_value : access_rdata``. The new bits
are therefore formed behind the old D nets (``D0``, ``D1``), with
``execute = decoded & ~access_ack``:

- bit 0 = ``D0 & (~execute | ~select[0])``
- bit 1 = ``(D1 | execute & (select[0] | select[3])) & (~execute | ~select[3] | timeout_seen)``
- next ``timeout_seen`` = ``rst_n & (timeout_written | timeout_seen & ~clear)``, with
  ``clear = execute & write_q & select[3] & wdata_q[1]``

Each form equals the patched RTL's next state in every state of its inputs,
not only in those that the one-hot select reaches. Scan flops have QN only,
so a true level is taken from an inverter that the base already hangs on QN,
else from a spare inverter. The core reset is any net of the buffer tree
behind ``stage_rst_n[2] | test_mode``. Every net that the patch taps is routed
again on M1 to M4, and the router drops any wire of it above M4, so a source
is the buffered copy nearest its gate that has no wire on M5 or above. Where
every copy runs higher, the source is the output of an inverter that the base
already hangs on it, turned back by a spare inverter. A source whose driver
lies more than 150 um from the cluster is repeated through the BUFx4f of
every cluster that brings it nearer, as ``timeout_written`` is. On the
current layout that holds for the core reset, whose nearest low copy is
driven from the south strip, 310 um away, where an x1 input read 331 ps of
slew at SS.

A register's D net that runs above M4 cannot be routed again at all, so its
pins must stay. Where a base inverter drives it, the patch forms the
complement of the new bit at that inverter's input, which carries the
complement of the old one. On the current layout ``access_rdata[0]`` is such
a case (the ``min_contributors`` inverter's output crosses 1.1 um of M5), and
its bit is formed as ``~D0' = ~D0 | execute & select[0]``, with ``~D0`` the
inverter's input net.

.. list-table::
   :header-rows: 1
   :widths: 18 30 36 16

   * - spare cell
     - function
     - input nets
     - output
   * - NOR2x1 (queue)
     - ``timeout_written``
     - QN of ``rec_valid_q`` and ``rec_q[28]``
     - written_0
   * - BUFx4f of each cluster on the way
     - repeater
     - the stage before
     - written_1 onward, and the core reset's stages where its source is
       far
   * - NOR2x1
     - ``execute``
     - QN of ``decoded``, true ``access_ack``
     - execute
   * - NAND2x1
     - ``~execute``, inputs joined
     - execute
     - execute_n
   * - INVx1
     - true ``write_q``, where the base has none
     - QN of ``write_q``
     - write
   * - AND4x1
     - ``clear``
     - execute, true ``write_q``, ``select[3]``, ``wdata_q[1]``
     - clear
   * - OAI22x1
     - ``timeout_seen & ~clear``, pairs joined
     - flop QN, clear
     - hold
   * - AO22x1
     - next state
     - core reset with written and with hold
     - next
   * - SDFHx1 (clk)
     - ``timeout_seen``
     - next
     - QN, still on its chain
   * - INVx1
     - true ``timeout_seen``
     - flop QN
     - seen
   * - INVx1
     - QN of ``select[0]``, turned back
     - the output of the base's inverter on it
     - level_1
   * - OA332x1, or AO32x1 behind a base inverter
     - bit 0, or its complement
     - execute_n, QN of ``select[0]``; D0 (AO32: execute, true
       ``select[0]``; ~D0)
     - D of ``access_rdata[0]``, or the inverter's input
   * - AOI21x1
     - ``execute & (select[0] | select[3])``
     - QN of ``select[0]`` and ``select[3]``, execute_n
     - select
   * - OA332x1
     - bit 1
     - D1, select; execute_n, QN of ``select[3]``, seen
     - D of ``access_rdata[1]``

The flop and every gate of the register file go to the west-strip cluster
nearest the APB registers, so the register's own loop and the read paths stay
within a few microns, and the flop hangs on an ungated ``clk`` leaf that
already reaches that corner. It keeps its place in the scan chain, now
carrying ``timeout_seen``. The NOR2 goes to the cluster nearest the event
queue's two registers, to keep the branches on their QN pins short, and the
pulse then crosses the north and west strips, about 440 um. The kit's x1
cells cannot drive such lengths at SS. A NOR2 alone missed setup by 154 ps,
and inverters every 110 um by 260 ps, with transitions over the limit, and
the AND2x2 of each cluster missed by 52 ps over the 142 um steps of the north
strip's four clusters. The BUFx4f of the queue's cluster and of every cluster
in the box between the two ends repeat it, nearest first.

The new paths are those from ``rec_valid_q`` and ``rec_q[28]`` through the
repeaters to the flop (the only long one), the flop's loop through its clear
and hold, the APB handshake registers and selects into both read bits, and
the flop into bit 1. The patch changes no cell, and routes only the nets
whose pins it changed, on M1 to M4, with every other wire held. The
run record Timeout status as a metal-only ECO gives the spares, nets, lengths
and slacks.

Spare cells
-----------

Every level keeps clusters of spare cells, so that a fault found after the
base layers are made can be fixed in metal alone. They serve the block's late
changes and not its function. Every figure that counts cells (placed cells,
utilization, the Vt mix) includes them, and the targets check also gives the
function's cells and the spare cells apart. They stay under 1% of each
level's cells.

Mix
~~~

The mix comes from the changes that this block has needed. Mapped onto the
kit's cells, the two revisions' patches used mostly these (cells added by
each ECO, release 2.0):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - cells
   * - ``drain_priority``, slice
     - 190 OA332x1, 50 INVx1, 39 AND4x1, 32 AO32x1, 30 OA222x2, 22 OR2x2,
       22 AND5x1, 21 OAI22x1 and 176 others, 4 scan flops
   * - ``min_contributors``, top
     - 55 INVx1, 53 SDFHx1, 16 OAI22x1, 9 OA332x1, 7 AO332x1, 7 AND2x2 and
       39 others
   * - a sticky status bit with its read (``timeout_status``)
     - 1 SDFHx1, NOR2, AND4, NAND2, AND2 and 2 OA332

Wide and-or gates, inverters and flops dominate. The kit has no 2:1 mux, so
AO22 stands in for one. The sticky bit's set comes from the event queue over
the controller and meets the APB registers in the west strip, about 440 um
away, which no x1 gate drives at SS: a NOR2 over the whole length missed
setup by 154 ps, and x1 inverters every 110 um by 260 ps. Each cluster
therefore also holds a BUFx4f, so that a net can be repeated from cluster to
cluster. One cluster holds thirteen gates: two INVx1, NAND2x1, NOR2x1,
AND2x2, AND4x1, AO22x1, AO32x1, OAI22x1, two OA332x1, AOI21x1 and BUFx4f,
all RVT to keep their leakage low. It adds one SDFHx1 on each clock of its
area and one TIELOx1, so 15 cells (16 in the top's west strip). Changes of the
size of ``drain_priority`` or ``min_contributors`` are far beyond any spare
budget and stay ECOs with new cells. The spares cover a repair of a few gates
and a register, such as the sticky bit.

Spare inputs are tied to the cluster's tie cell and outputs are left open.
A spare flop is a scan flop with D tied low, its clock pin on the clock
port's net before the tree is built, so that the tree builder gives it an
ungated leaf, and SE on ``scan_en``. The stitcher takes it into a chain of
its clock in place order. A flop used by a change is therefore already on
the tree and on a chain, as new flops must be. Resets are synchronous, so no
flop needs a reset pin. Every clock of a level has spare flops. In the top
the west strip also holds one on ``pclk`` per cluster, in the APB side's
chain, so that a fix on that side never puts a ``pclk`` register on a
``clk`` leaf or into a ``clk`` chain.

Placement and reach
~~~~~~~~~~~~~~~~~~~

A stage script places the clusters after the first global placement, before
stitching. Each cluster goes to the middle of one box of a grid over the
level's standard-cell area, onto the free sites nearest that point, in two
neighbouring rows. Free sites are found among the fixed cells (taps, end
caps, macros, partitions) and the hard blockages, and the clusters are placed
FIRM, so that the placer and the legalizer work round them. The gates and the
tie nets are kept from repair. The flops are not, since the tree builder must
drive them.

The reach is the Manhattan distance from a function cell to the middle of
the nearest cluster. The targets check measures it on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - level
     - grid
     - cells
     - reach
   * - slice
     - 3 x 6 over the datapath band between the macro columns (82.2 x 202.5
       um, boxes 27.4 x 33.75 um)
     - 270 (0.92%)
     - 52 um. Inside the band a box gives 13.7 + 16.9 um. The farthest cells
       are in the input queue band under the macros, up to 19 um west or
       east of the band, so a core corner is 32.4 + 16.9 um from the nearest
       cluster, and a cluster lands up to 2 um from its point.
   * - controller
     - 1 x 7 over the core (20.3 x 202.5 um, boxes 28.9 um high)
     - 105 (0.70%)
     - 27 um: 10.2 + 14.5 um from a core corner, and 2 um for where the
       cluster lands.
   * - top
     - 3 along the south strip, 4 along the north strip (at one, three, five
       and seven eighths of its length, clear of the middle eighth under the
       egress pins), 1 x 2 in the west strip. None in the channels, whose
       tracks the routing margin holds.
     - 137 (0.80%)
     - 165 um. Halfway up the row, the east half of the channel between
       slices 0 and 1 lies up to 168 um from every cluster, and the east
       margin beside slice 3 up to 191 um. Placement blockages keep cells
       out of every stretch of the top's own area beyond 160 um, the reach
       less 5 um for where a cluster lands and for a cell's width. Elsewhere
       the farthest cells are repeaters in the channels halfway up the row,
       about 106 um from the strips' clusters across and up to 52 um along.

RTL freeze
----------

The RTL was frozen at commit 0b871f5 for release 1.0 and 1.1. Later changes
to it need a reason from a report, a review or a failing test. The
derivative changes only the slice's drain path (commit d319397), for the
reason that release 1.1's slice reports gave: the eight drain multipliers
took about 9,700 of its 34,676 placed cells, and every worst setup path at
SS ran through them. The top and the slot controller keep their
RTL. The derivative's outline, from the routed partitions' cell areas and
the routing margin (Floorplan, Derivative outline), is:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - outline
     - width x height (um)
     - utilization target
   * - die
     - 571.725 x 228.69 (2.5:1, 130,748 um2)
     - (top level, no target)
   * - slice, four times
     - 120.528 x 204.66
     - 44%, within one point on the routed layout
   * - slot controller
     - 21.168 x 204.66
     - 58%, within one point on the routed layout
   * - channels
     - 11.664 wide
     - at most 12 um
   * - north and south strips
     - 14 and 7
     - (top level)

One grid step of the partition width moves the controller's utilization by
1.3 points and a slice's by 0.3, so one point is the tolerance that grid
rounding leaves. Release 1.1's outline was 121.824 x 209.52 um per slice,
20.736 x 209.52 um for the controller, with 10.368 um channels and strips
of 10 and 6 um, on the same die. The measured figures are in the README's
table of targets.

Open points
-----------

- The ingress credit loop (10 cycles) was counted on the slice's RTL before
  it was last re-pipelined in its adder and queues (commits 61ad1cb to
  e62c0cb), which moved no stage of the loop, and has not been counted again
  register by register. The bench's ``fullrate_dr1`` run still reaches one
  beat per cycle. The derivative's drain latency is derived register by
  register (Drain path and result FIFO).
- Timing and power figures that rest on the SRAM's typical-only view are
  estimates.
- The bench measures peer-major order over eight slots once the base's
  backlog of drains has settled (slots 28 to 35). A longer stream of 204
  slots, outside the bench, held 0.96 over slots 150 to 200. The bench does
  not measure a stream after egress has been held back until every slot is
  closed.
- The revisions' test of the hold stream found the stall of the earlier
  arbiter only with odd source pauses of 3, 5 or 7 cycles inside the second of
  two groups of interleaved slots, whose windows are one or two cycles wide.
  A change of drain timing could move them and let that part pass with a like
  fault present.
