Bodrum-INR interface
====================

Bodrum-INR is the in-network reduction receive engine of one 400G port. It
takes BF16 tensor cells from up to eight peers on a 512-bit AXI4-Stream,
sums them in FP32 per slot, and returns each finished slot as BF16 on a
256-bit AXI4-Stream, followed by a 64-bit completion event. This note gives
everything that can be seen at the ports and registers. The design behind it
is in the specification.

All data ports are synchronous to ``clk``. The APB port is synchronous to
``pclk``, which is asynchronous to ``clk``. Every AXI4-Stream and valid/ready
port follows the AXI4-Stream handshake: a transfer happens on a rising edge of
``clk`` where valid and ready are both 1, and a source never withdraws valid
or changes its payload before the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously, released through a synchronizer
   * - ``s_axis_tdata``
     - in
     - 512
     - ingress beat, 32 BF16 lanes, lane i in bits 16i+15 to 16i
   * - ``s_axis_tuser``
     - in
     - 64
     - cell descriptor, held for every beat of the cell
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a cell, expected on the fourth
   * - ``s_axis_tvalid``
     - in
     - 1
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ingress ready, driven by a register
   * - ``req_data``
     - in
     - 64
     - slot request
   * - ``req_valid``
     - in
     - 1
     - slot request valid
   * - ``req_ready``
     - out
     - 1
     - slot request ready, driven by a register
   * - ``m_axis_tdata``
     - out
     - 256
     - egress beat, 16 BF16 lanes, lane i of the beat in bits 16i+15 to 16i
       (the first beat of a row holds row lanes 0 to 15, the second lanes
       16 to 31)
   * - ``m_axis_tuser``
     - out
     - 32
     - egress row descriptor
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a slot
   * - ``m_axis_tvalid``
     - out
     - 1
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - egress ready
   * - ``evt_data``
     - out
     - 64
     - completion event
   * - ``evt_valid``
     - out
     - 1
     - completion event valid
   * - ``evt_ready``
     - in
     - 1
     - completion event ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - APB byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - APB read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - APB transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - APB error, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift; holds every synchronized reset inactive
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also opens every clock gate
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

In functional operation ``test_mode``, ``scan_en`` and ``scan_in`` must be 0.
Scan chain 8i to 8i+7 belong to slice i, chains 32 to 35 to the slot
controller and chains 36 to 39 to the top level.

Word layouts
------------

Bits that a table does not name are reserved. Inputs ignore them and outputs
drive them to 0.

Cell descriptor, ``s_axis_tuser``:

========  ======  =============================================================
bits      field   meaning
========  ======  =============================================================
15:0      tag     reduction tag of the slot that the cell belongs to
18:16     peer    index of the sending peer, 0 to 7
21:19     cell    index of the cell within the slot, 0 to 7
========  ======  =============================================================

Slot request, ``req_data``:

========  ==========  =========================================================
bits      field       meaning
========  ==========  =========================================================
15:0      tag         reduction tag
23:16     peer_mask   expected peers; n is its population count
26:24     cells_m1    cell count C minus 1 (C is 1 to 8)
47:32     deadline    deadline in timer ticks, counted from the slot's opening
========  ==========  =========================================================

Egress row descriptor, ``m_axis_tuser``:

========  ======  =============================================================
bits      field   meaning
========  ======  =============================================================
15:0      tag     tag of the slot
18:16     cell    cell index
20:19     beat    beat index within the cell
21        half    0 for lanes 0 to 15 (slices 0 and 1), 1 for lanes 16 to 31
25:22     slot    slot number, 0 to 15
========  ======  =============================================================

Completion event, ``evt_data``:

========  ==============  =====================================================
bits      field           meaning
========  ==============  =====================================================
15:0      tag             tag of the slot
19:16     n               expected contributors (population count of the mask)
23:20     k               contributors that delivered every cell of the slot
27:24     cells           cell count C, 1 to 8
28        timeout         the slot closed at its deadline
29        framing_error   a framing error hit one of the slot's cells
30        below_min       0 in the base. In the ``min_contributors`` revision:
                          the slot's k was below MIN_K when its drain began,
                          so every cell with k above 0 was scaled by 1 and a
                          cell with k = 0 drained as +0.0
39:32     complete_peers  bitmap of the peers counted in k
43:40     slot            slot number, 0 to 15
========  ==============  =====================================================

Normal operation
----------------

A request opens a slot for a tag. The request queue holds four requests, and
``req_ready`` is 1 only while both the queue has room and fewer than 16 slots
are in use or queued, so every accepted request has a slot reserved. A
request with no tag conflict opens its slot at most 32 ``clk`` cycles after
its transfer. The scheduler must wait at least that long before the first cell
of the slot reaches ``s_axis``, because cells of a tag with no open slot are
dropped.

A cell is four beats. Beat j of cell c from any peer adds its 32 BF16 lanes,
widened to FP32, into the 32 FP32 sums of row 4c + j of the slot. A slot
closes when every expected peer has delivered every one of its C cells, or
when its deadline expires. It then drains: 4C rows, in order of cell and beat,
each row as two egress beats (lanes 0 to 15, then lanes 16 to 31), with
``m_axis_tlast`` on the second beat of the last row. Each lane is the FP32 sum
multiplied by n/k of its cell (k is the number of peers whose cell was
summed), rounded to BF16. The slot's completion event follows on ``evt_data``
after its last egress beat, and the slot is free for a new request once the
event has been transferred. Slots drain in the order in which they close.

``s_axis_tready`` is 1 whenever the input queues have room for the beats that
are not yet counted back. It stays 1 with a continuous stream of whole cells
whose rows do not recur within six cycles, so the engine takes one beat per
cycle, with two exceptions. While a slice's drain lag is 240 or more, each
slice holds back up to eight credits, and the port then refuses beats so that
the drains find idle bank cycles, in two cycles at a time and never more than
eight in a row (specification, Slice, Ingress pacing). The lag grows only
while drains miss the init beats, so a stream whose drains ride its init
beats, such as cell-major order with any number of slots in flight, is not
refused. A cell
cut short by TLAST, and a dropped cell of an odd number of beats, costs one
issue cycle, and the input queues hide six such cycles between pauses of the
source. In the ``drain_priority`` revision and the revisions
built on it a drain that holds its bank can refuse beats, at a cost of at most
two beat cycles for each forced pair of drains and 32 cycles for each slot of
eight peers and eight cells (specification, Revisions, Drain priority).

Number format
-------------

- A BF16 lane is widened to FP32 by appending 16 zero bits.
- A denormal input (exponent 0, fraction not 0) is taken as zero of its sign.
- Each addition is exact, then rounded to FP32 to nearest even. A rounded
  result below 2^-126 in magnitude becomes zero of its sign, and one above
  the largest FP32 becomes infinity of its sign.
- The first contribution of a row in a slot is added to +0.0, so a slot never
  needs clearing.
- x + (-x) gives +0.0; -0.0 + -0.0 gives -0.0.
- Infinities add as in IEEE 754. Infinity plus the opposite infinity, and any
  operation on a NaN, gives the canonical NaN 0x7FC00000 (BF16 0x7FC0).
- The scale factor of a cell is n/k rounded to FP32 to nearest even. A lane
  of the result is the exact product of the sum and the scale factor, rounded
  once to BF16 (8 significant bits) to nearest even, then flushed to zero of
  its sign below 2^-126 and taken to infinity of its sign above the largest
  BF16. A NaN sum gives 0x7FC0, an infinite sum infinity of its sign.
- A cell with k = 0, and a row that no accepted beat wrote, drain as +0.0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - a cell whose tag has no slot in use
     - dropped (no beat summed), counted in DROP_COUNT
   * - a cell for a slot that has closed and not yet been freed
     - dropped and counted
   * - a cell from a peer outside the slot's mask
     - dropped and counted
   * - a cell whose index is C or higher
     - dropped and counted
   * - a second cell with the same slot, cell index and peer
     - dropped and counted; the first copy stands
   * - two cells of one slot and cell index from different peers
     - both summed; the order of addition is the order of arrival
   * - a row recurring 1, 2 or 3 beats after its previous beat
     - summed; ingress slows while the earlier sum is in flight
   * - a row recurring 4 or more beats after its previous beat
     - summed at full rate
   * - TLAST before the fourth beat of a cell
     - the cell ends there; its beats already taken are summed, FRAME_COUNT
       counts one, STATUS.framing_error is set and the slot's event has
       framing_error set
   * - no TLAST on the fourth beat of a cell
     - the four beats are summed as a normal cell; the following beats up to
       and including the next TLAST are dropped, counted once in FRAME_COUNT,
       STATUS.framing_error is set, and the event of the slot that the
       summed cell belongs to has framing_error set
   * - a framing error on a cell that was dropped anyway
     - counted in FRAME_COUNT and STATUS; no slot is flagged
   * - the deadline expires while a cell of the slot is in progress
     - no new cell is accepted for the slot; the cell in progress is summed to
       its end (fourth beat or TLAST), and the slot then closes with that cell
       counted
   * - the deadline expires in the same cycle as the last contribution
     - the slot closes as complete; timeout is 0
   * - a request whose tag equals that of a slot in use
     - not an error for the engine: the request waits at the head of the
       queue, blocking later requests, until the older slot is freed. The
       engine takes at most four more requests behind it. The scheduler must
       not reuse a tag before the completion event of its previous slot.
   * - all 16 slots in use or reserved
     - ``req_ready`` is 0
   * - a request with an empty peer mask (n = 0)
     - the slot opens and closes at once with k = 0; it drains 4C rows of
       +0.0 and its event reports n = 0, k = 0
   * - deadline 0
     - the slot closes in the cycle after it opens unless it is already
       complete
   * - egress or event back-pressure
     - results wait in the result FIFOs and the event queue; when the drain
       queues are full, closed slots wait and ingress continues
   * - an APB access while the core is in reset
     - ``apb_pready`` stays 0 until the core has left reset; the access then
       completes on the reset register values
   * - an APB write to a counter register
     - clears that counter; a count in the same cycle is lost
   * - an APB access to an unmapped address
     - completes with ``apb_pslverr`` = 1 and read data 0

Registers
---------

The registers live in the ``clk`` domain. An APB access is carried across by
a four-phase request and acknowledge handshake, so it takes about eight
``pclk`` cycles. Addresses are byte addresses, and only word accesses are
defined.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4252_0001
     - design identifier and revision. The ``timeout_status`` revision reads
       0x4252_0002. Writes are ignored and complete without an error.
   * - 0x004
     - TICK_DIV
     - RW
     - 899
     - bits 15:0: the deadline timer ticks once every TICK_DIV + 1 cycles of
       ``clk`` (1 us at reset). A write acts on the tick period in progress,
       which ends when the prescaler's count reaches the new value, or at the
       second ``clk`` edge after the register takes the write if the count is
       already past it.
   * - 0x008
     - MIN_K
     - RO
     - 0
     - reserved in the base, where it reads 0 and writes are ignored. In
       the ``min_contributors`` revision it is RW, reset 0: bits 2:0 give
       the least slot k that is rescaled. A slot whose k is below MIN_K
       when its drain begins drains unscaled and has ``below_min`` set in
       its event, and the value in force then holds for all of the slot's
       rows and its event. At 0 every slot is scaled.
   * - 0x00C
     - STATUS
     - RW1C
     - 0
     - bit 0: framing_error, sticky, cleared by writing 1; bits 12:8: slots in
       use (read only). A framing error in the cycle of a clearing write leaves
       bit 0 set. Bit 1 reads 0 in the base. In the ``timeout_status``
       revision bit 1 is timeout_seen (see below)
   * - 0x010
     - DROP_COUNT
     - RO, write clears
     - 0
     - dropped cells, saturating at 2^32 - 1
   * - 0x014
     - FRAME_COUNT
     - RO, write clears
     - 0
     - framing errors, saturating at 2^32 - 1

The ``timeout_status`` revision is built on ``min_contributors`` and keeps
its MIN_K register and ``below_min`` flag. In it STATUS bit 1 is
timeout_seen, so that software can poll one bit for deadline closures
instead of reading every event:

- It is set in the cycle after a completion event whose ``timeout`` bit is 1
  is written into the event queue. The write into the queue sets it, not the
  event's transfer on ``evt_data``, so a full queue or a low ``evt_ready``
  delays the event but not the bit.
- It is cleared by a write to STATUS with bit 1 of the write data at 1. Bit 0
  of the same write clears framing_error as before, and either bit may be
  written alone.
- An event write that sets it in the same cycle as a clearing write wins, and
  the bit stays 1.
- It is 0 after ``rst_n`` and keeps its value through a ``presetn`` reset.
- Every other STATUS bit reads as in the base, and ID reads 0x4252_0002.

Resets
------

``rst_n`` and ``presetn`` are independent. The minimum length of ``rst_n`` is
40 cycles of ``clk`` and of ``presetn`` 4 cycles of ``pclk``. The
specification derives both. The length of ``rst_n`` is set by the APB
handshake, whose acknowledge must have crossed back to ``pclk`` before the
core leaves reset.

- While the core is in reset, ``s_axis_tready`` and ``req_ready`` are 0,
  ``m_axis_tvalid`` and ``evt_valid`` are 0, and an APB access waits with
  ``apb_pready`` at 0. ``s_axis_tready`` and ``req_ready`` fall no later than
  the cycle in which the partitions enter reset, and rise only after every
  partition has left it.
- A core reset discards every slot, queued request, partial sum, result and
  event. The APB registers in the ``clk`` domain return to their reset values.
- An APB access whose acknowledge the core raised up to the first ``clk``
  edge after ``rst_n`` fell may still complete during the reset, with read
  data taken before the registers return to their reset values at the fourth
  such edge.
- ``apb_pready`` is 0 from the first ``pclk`` edge after ``presetn`` falls,
  and an access whose ``apb_pready`` was already 1 completes at that edge.
  The core runs on. An access that the core had already received when
  ``presetn`` fell is completed in the core (a write lands) but is not
  acknowledged.
- In scan shift (``test_mode`` = 1) both resets are held inactive inside the
  design.

Partition ports
---------------

Each partition registers its inputs and outputs, and the top drives or takes
each from a register of its own. ``rst_n`` of a partition is the top's
synchronous reset pipeline, active low. Pulses are one cycle long.

``inr_slice`` (instances ``u_slice0`` to ``u_slice3``):

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan enable, also clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``in_valid``
     - in
     - 1
     - an ingress beat was accepted
   * - ``in_data``
     - in
     - 128
     - the slice's quarter of the beat (``s_axis_tdata`` bits 128i+127 to 128i)
   * - ``cmd_beat_valid``
     - in
     - 1
     - beat command valid, one per accepted ingress beat, in order
   * - ``cmd_beat_row``
     - in
     - 9
     - row = slot x 32 + cell x 4 + beat
   * - ``cmd_beat_enable``
     - in
     - 1
     - 0 drops the beat
   * - ``cmd_beat_init``
     - in
     - 1
     - first write of the row in this slot; its read operand is +0.0
   * - ``cmd_drain_valid``
     - in
     - 1
     - drain command valid
   * - ``cmd_drain_row``
     - in
     - 9
     - row to drain
   * - ``cmd_drain_n``
     - in
     - 4
     - n of the slot
   * - ``cmd_drain_k``
     - in
     - 4
     - k of the row's cell, or 0 for a row that no beat wrote
   * - ``in_credit``
     - out
     - 1
     - pulse: one input queue entry was freed
   * - ``drain_credit``
     - out
     - 1
     - pulse: one drain queue entry was freed
   * - ``res_valid``
     - out
     - 1
     - the result FIFO's head is valid
   * - ``res_data``
     - out
     - 128
     - the head: eight BF16 lanes
   * - ``res_pop``
     - in
     - 1
     - pulse: remove the head; the top samples ``res_valid`` again no earlier
       than three cycles later

A slice takes a drain command when its ``rst_n`` was high at that edge and at
the one before. Every slot drains its 4C rows in order from row 0, and a reset
discards the drain commands in flight, so the drain commands that a slice
takes after a reset have ``cmd_drain_row[1:0]`` = 0, 1, 2, 3, 0, 1 and so on.
The proof that the drain queue's surviving mutant changes no output assumes
this rule.

``inr_slot_ctrl`` (instance ``u_slot_ctrl``):

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan enable, also clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``desc_valid``
     - in
     - 1
     - an ingress beat was accepted
   * - ``desc_last``
     - in
     - 1
     - its TLAST
   * - ``desc_tag``, ``desc_peer``, ``desc_cell``
     - in
     - 16, 3, 3
     - its descriptor fields
   * - ``open_valid``
     - in
     - 1
     - head of the top's request queue
   * - ``open_tag``, ``open_mask``, ``open_cells_m1``, ``open_deadline``
     - in
     - 16, 8, 3, 16
     - its request fields
   * - ``open_ready``
     - out
     - 1
     - the controller takes the head
   * - ``free_valid``, ``free_slot``
     - in
     - 1, 4
     - the slot's event has left; the slot is free
   * - ``cfg_tick_div``
     - in
     - 16
     - TICK_DIV
   * - ``cmd_beat_valid``, ``cmd_beat_row``, ``cmd_beat_enable``,
       ``cmd_beat_init``
     - out
     - 1, 9, 1, 1
     - beat field of the command word
   * - ``cmd_drain_valid``, ``cmd_drain_row``, ``cmd_drain_n``,
       ``cmd_drain_cell_k``, ``cmd_drain_slot_k``
     - out
     - 1, 9, 4, 4, 4
     - drain field of the command word
   * - ``drain_credit``
     - in
     - 1
     - slice 0's drain credit
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - completion record in the event layout (bit 30 is 0), sent before the
       slot's first drain command
   * - ``stat_drop``, ``stat_frame``
     - out
     - 1 each
     - pulse per dropped cell and per framing error
   * - ``stat_slots``
     - out
     - 5
     - slots in use
