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
(enable 0) leaves without arbitration. Every departure pulses ``in_credit``,
which the top counts as one more free entry. The depth is derived under Sizes
and budgets.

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
only if every cycle has a read on one bank and a write on the other. A read on
bank b is refused in a cycle where a write of bank b is due. Whole cells
alternate banks (beats 0 to 3 are banks 0, 1, 0, 1), and a beat read on bank b
in cycle t writes bank b in cycle t + 5, when the stream is reading bank
1 - b. Because the read-to-write distance is odd, an alternating stream
never meets its own writes. An even distance would put every write on the
bank being read.

After a bubble of one cycle the next beat is one cycle late and meets the
write of the beat five cycles ahead of it on its own bank. It is refused once,
so an odd gap costs one extra cycle and an even gap costs nothing.

Init beats
~~~~~~~~~~

An init beat takes +0.0 as its operand and does not enable the SRAM for a
read, but it is arbitrated as a read and is refused when its bank's write
falls due. If it were allowed to issue in its bank's write cycle, the stream
behind it would shift by one cycle onto the wrong parity and every following
beat would be refused once. The cost is one read slot per row in which the
SRAM stays idle.

Bank arbiter
~~~~~~~~~~~~

Each cycle the arbiter looks at both banks. A due write always has its bank.
The head beat (enabled, command present, no stall) gets its bank if no write
of that bank is due. The head drain then gets a bank that has neither a beat
read nor a due write, under the conditions below. The drain never delays a
beat in the base design.

Drain queue
~~~~~~~~~~~

Drain fields enter the slice's 32-entry drain queue in the cycle they arrive,
and take no input queue entry. The head drain issues when all of these hold:

- its bank has no beat read and no write due in this cycle,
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

Drain path and result FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

A drain reads its row at S1 like a beat. The drain path multiplies the eight
FP32 sums by the FP32 constant n/k of the row, rounds each product once to
BF16 and writes the 128-bit result into the result FIFO. The FIFO has eight
entries, and ``res_valid`` and ``res_data`` are its registered head. A drain
with k = 0 writes +0.0 in every lane without looking at the SRAM data.

Slot controller
---------------

Requests
~~~~~~~~

The controller has a one-entry pending register behind ``open_ready``. The
pending request opens when no slot in use holds its tag. A free slot then
always exists, because the top reserves one for every accepted request (see
Request queue under Top). The controller opens at least one request every
four cycles.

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
``drain_credit`` pulse from slice 0. A drain field carries n, the slot's k,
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
by one on slice 0's ``in_credit``. ``s_axis_tready`` is a register that is 1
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
takes that long to reach the slices' registered FIFO heads.

The event queue holds 16 records and is pushed on ``rec_valid``. Two pointers
run over it. The egress pointer names the slot being drained, and its record
supplies ``m_axis_tuser`` (tag, slot, and the cell, beat and half from a row
counter) and ``m_axis_tlast`` on the second beat of the slot's last row. The
event pointer sends its record on ``evt_data`` once that slot's last egress
beat has been transferred. After the event transfer the top sends
``free_valid`` and ``free_slot`` to the controller.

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

The registers counted here are those of the plan. The counts are to be
repeated on the RTL as it lands.

Ingress credit loop and input queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is taken at the edge where a beat is accepted and can be taken again
at the first edge after its entry's ``in_credit`` has reached
``s_axis_tready``. With D credits and a loop of L cycles, the port sustains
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
     - ``desc_*``
   * - 2
     - controller match stage
     - tag compare against 16 slots
   * - 3
     - controller decision stage
     - drop, row, init
   * - 4
     - controller output register
     - command word
   * - 5
     - top command register
     - south strip
   * - 6
     - slice input register
     - command joins its data in the queue
   * - 7
     - S0 issue
     - the entry leaves the queue
   * - 8
     - slice ``in_credit`` output register
     -
   * - 9
     - top credit count and ``s_axis_tready`` register
     - updated together
   * - 10
     - next acceptance on this credit
     -

L is about 10 cycles, so D = 16 leaves six spare entries. Those spare entries
let the queue absorb refusals and short stalls without lowering
``s_axis_tready``. The 8-entry queue of the first plan gave 8 / 11 = 0.73 beats
per cycle with a loop that waited for beat 3.

Drain queue and drain credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot has at most 4C = 32 rows, so the 32-entry drain queue holds one whole
slot. The controller sends a drain field only with a credit, so the queue
never overflows whatever egress does. The credit loop (drain issue, slice
output register, top, controller input register, credit counter) is about
four cycles. Drains issue at most once per three cycles in steady state
(limited by the pop loop below), so 32 credits never hold back the drain
stream, and a whole slot's drain commands leave the controller in 32 cycles
when the queue is empty.

Result FIFO
~~~~~~~~~~~

The top pops at most once every three cycles, and one pop gives two egress
beats, so egress carries at most one row every three cycles. A drain takes
about five cycles from issue to the FIFO (S0, S1 and the multiply and round
stages), and the space freed by a pop reaches the drain arbiter one cycle
after ``res_pop``. To keep drains flowing at the pop rate the FIFO needs about
(1 + 5 + 3) / 3 + 1 = 4 entries. We use eight, so that the four drains that one
two-cycle ingress gap can issue (see Throughput) land without waiting for
egress, and so that 16 egress beats are buffered when ``m_axis_tready`` falls.

Request queue and the open promise
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request accepted into a full queue has three requests ahead of it and one in
the controller's pending register. With one opening at least every four cycles
and no tag conflict, it opens after at most 5 x 4 = 20 cycles, plus about four
cycles from the port to the queue head and into the pending register. This
stays under the 32 cycles promised in the interface note, section Normal
operation. Four entries also let the scheduler open four slots back to back
after a burst of completions. A request waiting on a tag conflict is outside
the promise.

Event queue
~~~~~~~~~~~

A record is pushed when a slot starts draining and popped when its event
leaves, and the slot is not freed before that. At most 16 slots are in use,
so 16 records are the most the queue can hold, and it needs no flow control
of its own.

Throughput
~~~~~~~~~~

With eight peers each row receives eight beats, which use the two banks as
follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - operation
     - read slots
     - write slots
   * - one init beat (SRAM idle, slot held for parity)
     - 1
     - 1
   * - seven beats with read-modify-write
     - 7
     - 7
   * - one drain read
     - 1
     - 0
   * - total
     - 9
     - 8

Eight beats at full rate give exactly 16 bank cycles, eight read and eight
write. The SRAM does 16 operations per row (seven reads, eight writes and one
drain), but the init beat holds its read slot to keep the parity, so the drain
needs a 17th bank cycle that only an ingress gap can give. A two-cycle gap
leaves both banks idle once in the gap and once more five cycles later, when
no write falls due, so it gives four drain cycles. One gap of two cycles per
four rows (32 beats) is enough.

Against the 0.85 floor, for a slot of eight peers and eight cells (256 beats,
32 rows):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - cause
     - cycles per slot
     - note
   * - beats
     - 256
     -
   * - credit loop
     - 0
     - L of about 10 is below 16 credits
   * - row recurrence
     - 0
     - cells are four beats, copies recur at four and forward
   * - drain bank cycles
     - 16 at most
     - eight two-cycle gaps for 32 drains
   * - odd gaps after source bubbles
     - 1 per lone bubble
     - absorbed while the queue has spare entries
   * - egress back-pressure
     - 0 while slots are free
     - closed slots wait, ingress goes on
   * - allowed at 0.85
     - 301
     - 256 / 0.85

Drains need at most 16 of the 45 cycles of loss that the floor allows per
slot, which gives 256 / 272 = 0.94 beats per cycle. The remaining 29 cycles are
left for odd gaps from the source, and for slots that wait for a free slot when
egress has been held back so long that all 16 are closed. The DR-2 plan, in
which drains took issue cycles and cost two each, gave 256 / 320 = 0.80.

With fewer peers the margin shrinks, because each row still needs one drain
cycle and two egress beats. With two peers the pop loop limits ingress to two
beats per three cycles, and with one peer the 256-bit egress limits it to half
a beat per cycle. Only eight-peer traffic has a throughput target.

Number rules
------------

The interface note, section Number format, gives the rules. The
implementation facts are these:

- Widening and the denormal flush happen on the operand at S1, before the
  adder.
- The adder uses S2 for exponent compare, swap and alignment (with guard and
  sticky bits), S3 for the add, and S4 for normalization, rounding to FP32,
  flush and overflow. One rounding per addition.
- The drain path holds the FP32 constants n/k for 1 <= k <= n <= 8 (36 pairs,
  22 distinct values, such as 0x3FAAAAAB for 4/3 and 8/6, and 0x3F924925 for
  8/7). n/n is exactly 1.0.
- The drain multiplies the 24-bit significands exactly and rounds once, to
  BF16, then flushes or saturates to infinity. There is no intermediate FP32
  product.
- k = 0 selects +0.0 directly.

Resets
------

``rst_n`` passes ``inr_reset_sync`` (asynchronous assertion, release through
two flip-flops) and then a synchronous reset pipeline. All five partitions
take the same pipeline stage, so they enter and leave reset in the same cycle.
``test_mode`` forces every synchronized reset inactive. ``presetn`` has its
own ``inr_reset_sync`` in the ``pclk`` domain. The reset synchronizers are the
only flops without scan and the only ones with an asynchronous reset,
because ASAP7's scan flops have no reset pin. Only control state (valid bits,
pointers, counters, state machines) is reset. Wide data registers are not.

Port handshake registers
~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready``, ``req_ready``, ``m_axis_tvalid``, ``evt_valid`` and the
core side of the APB handshake are reset by the OR of the first and the last
pipeline stages. The first stage makes them low before any partition enters
reset. The last stage keeps them low until every partition has left it. With
the last stage alone, a beat or request could be accepted in the cycle in
which the partitions have entered reset and the port register has not yet
followed, and it would be lost in part of the slices.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset discards every slot, queued request, partial sum, result and
event, and returns the registers to their reset values. The partial sums in
the SRAM are not cleared, and do not need to be, because every row is
written first by an init beat.

The ``pclk`` side runs on. An access that has raised its request waits,
because the core's acknowledge is held low. When the core leaves reset it sees
the request still high, performs the access on the reset values and
acknowledges it. If the core had already acknowledged before the reset and
the ``pclk`` side had not yet seen it, the acknowledge falls, the access is
performed a second time after the reset and then acknowledged. A second write
of the same value is harmless for every register.

APB reset alone
~~~~~~~~~~~~~~~

While ``presetn`` is low, ``apb_pready`` is 0, the request is reset low and
the core runs on. An access that the core has already taken completes in the
core and its acknowledge falls when the core sees the request low. Because the
``pclk`` side starts a new access only when it sees the acknowledge low, a
stale acknowledge can never complete a new access.

Minimum lengths
~~~~~~~~~~~~~~~

The interface note gives 8 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``pclk`` for ``presetn``. Since assertion is asynchronous, the synchronizer
output is low for the reset length plus two cycles. The reset pipeline shifts
that pulse to every stage without shortening it, so every flop with a
synchronous reset sees at least one edge in reset even for a one-cycle pulse.
The OR of the first and last stages is continuous as long as the pulse is at
least as long as the pipeline between them. The 8-cycle figure covers a
pipeline of up to six stages between first and last. For ``presetn``, four
cycles cover the two-flop release and leave the request low for at least one
``pclk`` edge before any access can start. These figures are to be checked
against the top RTL's pipeline depth.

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

Setup uncertainty is 33 ps and hold 8 ps. Cells and nets take a 5% early and
late derate. The SRAM has only a typical Liberty view, so it takes 10%, and
every figure that rests on it is an estimate. Setup is closed at SS (0.63 V,
100 C), hold at SS and FF.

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
     - about 810
   * - slot controller
     - 4
     - 32 to 35
     - about 750
   * - top level
     - 4
     - 36 to 39
     - about 750

The flop counts are estimates from the planned storage (a slice holds about
6,500 flops, mostly the input queue, the pipeline registers and the result
FIFO). The scan ports exist in the RTL with ``scan_out`` tied to 0.

Clock gates
~~~~~~~~~~~

``inr_clock_gate`` (an ICG cell whose SE pin is ``scan_en``) gates the adder
stages S2 to S4 on their valid bits, the drain path on its valid bits, and the
slot tables on their write enables.

Floorplan
---------

Outline
~~~~~~~

The die is a 2.5:1 rectangle. Its width is the row of partitions and its
height is a slice plus the two strips::

   W = west + 4 x (A_slice / h) + A_ctrl / h + 4 x channel + 2 x margin
   H = h + north + south + 2 x margin
   W = 2.5 x H

With the plan's estimates (slice outline A_slice = 21,000 um2 at 44%,
controller A_ctrl = 4,000 um2 at 58%, 10 um channels, a 15 um west strip,
8 um north and south strips and 2 um core margins) this gives
2.5 h^2 - 9 h - 88,000 = 0, so h = 189.4 um. We round to 190 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - width (um)
     - height (um)
   * - slice
     - 111
     - 190
   * - slot controller
     - 21
     - 190
   * - die
     - 524
     - 210

To be repeated with the cell areas of the first synthesis.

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
is mirrored. Two 84 um macros take 168 um of the 190 um height, which leaves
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
     - ``m_axis_*`` and ``evt_*``, over the centre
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

Two revisions are designed in and are not part of the base netlist. Neither
adds a partition pin.

Drain priority
~~~~~~~~~~~~~~

The bank arbiter grants a pending drain one bank cycle in four on each bank,
using a small phase count per bank. A lone forced grant would refuse the head
beat, whose retry then meets its bank's write, so it would cost two cycles.
Forced drains are therefore granted in pairs on adjacent cycles, one on each
bank, so one gap serves two drains.

Minimum contributors
~~~~~~~~~~~~~~~~~~~~

A 3-bit field in MIN_K sets the least slot k that is rescaled. The change
lives in the top alone. At the first drain word of a slot the south strip
compares the slot's k with the field once and holds the result for all of the
slot's rows and for its event flag (``below_min``). While it is set, the cell's
k is replaced by n, so the row drains unscaled, but only where the cell's k is
not zero, so that a cell nobody sent still drains as +0.0.

Open points
-----------

- The credit loop, drain latency and reset pipeline depth above are the
  plan's. They are to be recounted on the RTL.
- The floorplan figures rest on the plan's area estimates until the first
  synthesis.
