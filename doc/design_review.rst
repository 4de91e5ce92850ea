Bodrum-INR design review
========================

The plan was reviewed before design work began, by readers who worked
concrete cases through it. Each finding below was shown with a failing case,
and the plan was changed. The second group (SR) comes from a later review of
the changed design. Section names refer to the specification. "Not yet
covered" means that no committed testbench run, model or run record covers
the case yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Beat 0's command waited for beat 3 to check the cell length, so a
       credit was out for about 11 cycles. With 8 queue entries ingress ran
       at 8 / 11 = 0.73 beats per cycle.
     - high
     - Framing counts four beats and restarts after every TLAST, so every
       drop decision is made at beat 0. The input queue has 16 entries,
       derived in Sizes and budgets.
     - not yet covered
   * - DR-2
     - Drain commands took issue cycles on the in-order stream, and a lone
       drain pushed the next beat onto its bank's write cycle, so a slot of
       eight peers and cells ran at 256 / 320 = 0.80.
     - high
     - The command word has a beat field and a drain field, and drains wait
       in their own queue for idle bank cycles.
     - not yet covered
   * - DR-3
     - An init beat needs no read, so it could issue in its bank's write
       cycle and flip the parity of the stream behind it. One init beat in
       eight gave 0.735 beats per cycle.
     - high
     - Init beats are arbitrated as reads without enabling the SRAM.
     - not yet covered
   * - DR-4
     - With egress held low the result FIFO and drain queue fill, and further
       drain commands have nowhere to go. Rows are lost and the slot's TLAST,
       event and free go wrong.
     - high
     - The drain queue holds a whole slot (32 rows), and the controller
       sends a drain field only with a drain credit from slice 0.
     - not yet covered
   * - DR-5
     - Egress ready for one cycle between the two beats of a row let slices 0
       and 1 pop while slices 2 and 3 did not, breaking lockstep and
       overflowing the lagging queues.
     - high
     - The north strip pops all four FIFOs together into one 512-bit row
       register that sends both beats. The top RTL asserts lockstep.
     - not yet covered
   * - DR-6
     - The credit count left reset full, so a beat was taken in the first
       cycle while slices 0 and 3 were still in reset. Their quarter was lost
       and their commands paired one beat off from then on.
     - high
     - All five partitions take the same reset stage, and the port handshake
       registers are held low past it (see SR-5 for the final rule).
     - not yet covered
   * - DR-7
     - With tag 5 open the scheduler sent tag 5 again. The tag check needed
       two or three cycles to lower ``req_ready``, so up to three requests
       were taken and lost.
     - medium
     - A 4-entry request queue drives ``req_ready``. Its head waits until no
       open slot holds its tag.
     - not yet covered
   * - DR-8
     - n = 8, C = 2, minimum k = 7. Peers 0 to 5 send both cells, peer 6
       only cell 0 and peer 7 only cell 1. Each cell's k is 7 but the slot's
       k is 6, and a change that saw only the cell's k would rescale.
     - medium
     - The drain field carries the slot's k from the first netlist.
     - not yet covered (revision)
   * - DR-9
     - In the drain-priority revision a lone forced grant refuses the head
       beat, whose retry meets its bank's write, so it costs two cycles.
       Cycle models gave 0.82 to 0.84 beats per cycle.
     - medium
     - Forced drains are granted in pairs on adjacent cycles, one per bank.
     - not yet covered (revision)
   * - DR-10
     - Four 114 um slices, a 22 um controller and four 12 um channels made
       526 um against a 525 um die, with no room for the west strip or
       margins.
     - medium
     - The partition height is solved from W = 2.5 H (specification,
       section Floorplan), with 10 um channels.
     - the floorplan check, scripts/check_floorplan.tcl (not yet run on a
       placed design)
   * - DR-11
     - The kit's SRAM model ORs each write into the old word, so a row left
       at 1.0 and overwritten with 2.0 reads back as infinity in the
       project's simulations.
     - medium
     - The project simulates the macro with its own model, which overwrites.
     - the model tb/fakeram_256x128.sv; no bench case yet
   * - SR-1
     - In the minimum-contributors revision, a slot with k below the minimum
       replaced every cell's k by n, so a cell that nobody sent drained the
       stale SRAM data of an older slot.
     - high, because it sends wrong data without a flag
     - The cell's k is replaced by n only where it is not zero.
     - not yet covered (revision not built)
   * - SR-2
     - A deadline in the middle of a cell drained the cell's rows with
       different contributor counts, and its late beats were summed after
       the drain, possibly into the slot's next use.
     - high, because it corrupts a later slot
     - At the deadline new cells are refused, and the slot closes after the
       cell in progress ends.
     - not yet covered
   * - SR-3
     - An accepted request could find no free slot, so its cells were
       dropped or matched to an older slot with the same tag.
     - high, because sums go to the wrong slot
     - ``req_ready`` reserves a slot for every accepted request, a request
       opens within 32 cycles, and a tag is not reused before its event.
     - not yet covered
   * - SR-4
     - Drain-only command words took input queue entries that the ingress
       credits did not count, so one-beat cells backing up the queue while a
       slot closed overflowed it.
     - high, because commands are lost
     - Drain fields enter the drain queue on arrival, and the head drain
       waits while a queued or in-flight beat has its row.
     - not yet covered
   * - SR-5
     - Port handshake registers on the last reset stage alone accepted a
       transfer in the cycle after the partitions had entered reset.
     - medium, because it needs a reset during traffic
     - The port handshake registers are reset by the OR of the first and last
       pipeline stages.
     - not yet covered
   * - SR-6
     - Writing the minimum-contributors field while a slot drains left the
       slot partly scaled, with an event flag that matched neither part.
     - medium, because it needs a register write during a drain
     - The compare is made once per slot at its first drain word, and the
       result is kept for its rows and its event.
     - not yet covered (revision not built)
