Bodrum-INR design review
========================

The plan was reviewed before design work began, by readers who worked
concrete cases through it. Each finding below was shown with a failing case,
and the plan was changed. The second group (SR) comes from a second reading of
the plan, and PM-1 from the slot protocol model. The C group comes from a
reading of the first routed and signed-off layouts, and the R group from a
reading of release 1.0, the DA group from an independent reading of the
derivative's plan against release 1.1, and the DS group from an independent
reading of the release 2.1 plan (spare cells and a metal-only revision)
against release 2.0, and the DT group from an independent reading of the
bank step rule and the ingress pacing of release 2.2, and DP-1 from an
independent reading of a planned change to the ingress pacing after release
2.3. Section names refer to
the specification. Tests are named by their testbench run (``+test=`` name),
model file or make target.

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
     - bench runs ``workload`` (eight peers, 1.00 beats per cycle) and
       ``fullrate_dr1`` (tvalid held high, rows eight beats apart,
       exactly 1.00)
   * - DR-2
     - Drain commands took issue cycles on the in-order stream, and a lone
       drain pushed the next beat onto its bank's write cycle, so a slot of
       eight peers and cells ran at 256 / 320 = 0.80.
     - high
     - The command word has a beat field and a drain field, and drains wait
       in their own queue for idle bank cycles.
     - bench run ``workload``; ``model/slice_pipeline.m``
   * - DR-3
     - An init beat needs no read, so it could issue in its bank's write
       cycle and flip the parity of the stream behind it. One init beat in
       eight gave 0.735 beats per cycle.
     - high
     - Init beats are arbitrated as reads without enabling the SRAM.
     - bench run ``recurrence_dr3`` (one and two peers, one- to three-
       beat cells, so many init beats); ``model/slice_pipeline.m``
   * - DR-4
     - With egress held low the result FIFO and drain queue fill, and further
       drain commands have nowhere to go. Rows are lost and the slot's TLAST,
       event and free go wrong.
     - high
     - The drain queue holds a whole slot (32 rows), and the controller
       sends a drain field only with a drain credit from slice 0.
     - bench run ``backpressure_dr4_dr5`` (long egress and event stalls
       while slots close on deadline and on arrival)
   * - DR-5
     - Egress ready for one cycle between the two beats of a row let slices 0
       and 1 pop while slices 2 and 3 did not, breaking lockstep and
       overflowing the lagging queues.
     - high
     - The north strip pops all four FIFOs together into one 512-bit row
       register that sends both beats. The top RTL asserts lockstep.
     - bench run ``backpressure_dr4_dr5`` (one egress beat every 14
       cycles with full FIFOs) and the lockstep assertion in
       ``bodrum_inr``, armed in every run
   * - DR-6
     - The credit count left reset full, so a beat was taken in the first
       cycle while slices 0 and 3 were still in reset. Their quarter was lost
       and their commands paired one beat off from then on.
     - high
     - All five partitions take the same reset stage, and the port handshake
       registers are held low past it (see SR-5 for the final rule).
     - bench run ``resets_dr6`` (a beat offered in the first cycle
       ``s_axis_tready`` rises, a request in the first cycle
       ``req_ready`` rises)
   * - DR-7
     - With tag 5 open the scheduler sent tag 5 again. The tag check needed
       two or three cycles to lower ``req_ready``, so up to three requests
       were taken and lost.
     - medium
     - A 4-entry request queue drives ``req_ready``. Its head waits until no
       open slot holds its tag.
     - bench run ``slots_dr7_dr11`` (16 slots busy with requests waiting,
       a tag reopened while its old slot drains)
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
     - the floorplan check ``scripts/check_floorplan.tcl`` on every
       placed level (run record Placement trial)
   * - DR-11
     - The kit's SRAM model ORs each write into the old word, so a row left
       at 1.0 and overwritten with 2.0 reads back as infinity in the
       project's simulations.
     - medium
     - The project simulates the macro with its own model, which overwrites.
     - bench run ``slots_dr7_dr11`` (all 16 slots reused with other bit
       patterns); the kit's OR-ing model fails it and ``workload``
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
     - bench run ``drops_framing`` (a deadline inside a cell: the cell in
       progress is summed and counted); ``model/slot_protocol.m`` (a
       planted close at expiry with a cell in progress fails it)
   * - SR-3
     - An accepted request could find no free slot, so its cells were
       dropped or matched to an older slot with the same tag.
     - high, because sums go to the wrong slot
     - ``req_ready`` reserves a slot for every accepted request, a request
       opens within 32 cycles, and a tag is not reused before its event.
     - bench run ``slots_dr7_dr11``; ``model/slot_protocol.m``
       (reservation and the free-slot check)
   * - SR-4
     - Drain-only command words took input queue entries that the ingress
       credits did not count, so one-beat cells backing up the queue while a
       slot closed overflowed it.
     - high, because commands are lost
     - Drain fields enter the drain queue on arrival, and the head drain
       waits while a queued or in-flight beat has its row.
     - bench run ``recurrence_dr3_sr4`` (one-beat cells of one row hold
       the input queue full, ``s_axis_tready`` low in at least 30 of 48
       cycles, while a slot of eight cells closes and sends its 32 drain
       fields); ``model/slice_pipeline.m`` (two planted hazard faults fail
       it)
   * - SR-5
     - Port handshake registers on the last reset stage alone accepted a
       transfer in the cycle after the partitions had entered reset.
     - medium, because it needs a reset during traffic
     - The port handshake registers are reset by the OR of the first and last
       pipeline stages.
     - bench run ``resets_dr6`` (both ready outputs low from the third
       edge after ``rst_n`` falls, in mid-traffic) and the four-state
       check ``make check-xprop``
   * - SR-6
     - Writing the minimum-contributors field while a slot drains left the
       slot partly scaled, with an event flag that matched neither part.
     - medium, because it needs a register write during a drain
     - The compare is made once per slot at its first drain word, and the
       result is kept for its rows and its event.
     - not yet covered (revision not built)
   * - PM-1
     - The top counts a slot as free when it sends ``free_valid``, one or two
       cycles before the controller frees it, so a request accepted in
       between could reach the pending register and open with no free slot.
       Found by the slot protocol model in 18 steps.
     - medium, because it needs a free and a request within two cycles
     - The pending request opens only when a slot is free and no slot in use
       holds its tag.
     - ``model/slot_protocol.m`` (a planted removal of the free-slot check
       fails it)
   * - C-1
     - The routed slot controller sat at 61.3% against its 58% target, and
       the targets check passed it through a 4-point tolerance.
     - medium, because a target was called met that was not
     - The controller's outline is sized from its routed cell area at 58%
       (20.736 um wide), and the check holds every partition within one
       point. It failed once on the 61.3% layout.
     - ``make check-targets`` (utilization item), closing run
   * - C-2
     - The functional mode gave ``scan_en`` a 50 ps input delay and the scan
       data ports 250 ps, budgets that no test method asks for and that an
       integrator cannot meet.
     - medium, because the block could not be integrated as constrained
     - Slow scan is the test method. The functional mode holds ``scan_en``
       at 0 by case analysis and leaves the scan data ports' setup false,
       and the flow frees the enable for its tree and hold repair.
     - ``signoff run --early`` on every level in CI; the closing run's
       ``sdc``, ``exceptions`` and ``slack`` checks; the equivalence
       proofs with ``scan_en`` at 0
   * - C-3
     - SR-4 was covered by the slice model alone, with no bench case.
     - low
     - A directed case was added.
     - bench run ``recurrence_dr3_sr4``
   * - C-4
     - Two mutants in the FP32 adder's leading-zero constants survived with
       an argument, not a proof, that they cannot change an output.
     - low
     - Both are proved equivalent to the adder by PDR on a miter, and the
       same check finds a counterexample for a nearby mutant that does
       change a result.
     - ``make prove-mutants`` (in CI)
   * - C-5
     - ``make signoff`` had never run from a clean checkout, and the rows for
       structure and crossings rested on runs of those checks alone.
     - medium, because nothing was signed off as one run
     - The partitions are built side by side and each level's run keeps its
       own exit status. One clean run signs off every level.
     - ``make signoff`` from a clean clone of d4b3503: SIGNOFF PASS at
       every level and every own check passing (closing run record)
   * - R-1
     - The ``drain_priority`` top had a frozen table and a changed-cells goal,
       although that revision's ECO is the slice's and the top keeps every
       base cell. The sign-off command refused to compare the top with
       itself, and two pending rows called this a fault of the command.
     - medium, because a level stood open on a false reason
     - The top's configuration has no frozen table or goal, and says why.
       ``make check-unchanged-drain_priority`` holds the top to the base (equal
       DEF, no cell changed). The pending rows are gone.
     - release 1.1 run (``bodrum_inr-drain_priority``), and the own check in
       ``make signoff``
   * - R-2
     - The hand-off SDC sourced the sign-off command's procedures from its
       install folder to find the reference register, so it did not read in
       a chip team's timer.
     - medium, because the constraints could not be used as handed off
     - Each level's constraints are read on its routed layout and written
       back by the timer in standard commands, with the port budgets against
       a register clock pin. ``make handoff`` reads every file back in a
       fresh standard timer with only the handed-off netlist, Liberty and
       SPEF, and fails on any message.
     - ``make handoff`` read-back, seen to fail on a planted line (hand-off
       constraints record), and the release 1.1 hand-off
   * - R-3
     - Slice mutant 25 (drain queue entry 1, row bit 1, stuck at 0) survived
       on an argument about the order of drain rows.
     - low
     - k-induction on z3 proves that the mutant leaves every valid queue head
       unchanged while row[1:0] counts the pushes since reset, the rule that
       the interface note now states. PDR proves that the controller's drain
       sequencer, command register and reset pipeline give the slices that
       stream, with the base and the ``min_contributors`` command register.
       A nearby mutant, the rule left out and a lost row each must fail. The
       bench cannot assert the rule, because the sign-off command refuses a
       bench that reaches inside the design.
     - ``make prove-mutants`` (in CI), drain queue survivor record
   * - R-4
     - The arbiter asserts that a pending drain waits at most eight cycles,
       but no bench run waited more than four.
     - low
     - The specification derives the worst case as four cycles on either
       bank, because beats in step read a bank at most every other cycle, so
       a held bank takes one more write at most. The arbiter asserts four. A
       part of the ``drain_priority`` run drives a drain behind one-beat
       cells to four (three under ``min_contributors``, whose drain stage
       moves the drain by a cycle), reads it at the ports and fails above
       four or below three. Directed parts drive bank 1 to four, read at the
       ingress port, and bank 0 to four behind three-beat cells and behind
       whole cells, read at the egress port.
     - bench run ``drain_priority`` (``FIGURE drain_wait_longest_cycles``,
       ``FIGURE drain_wait_bank1_longest_cycles``,
       ``FIGURE drain_wait_three_beat_longest_cycles``,
       ``FIGURE drain_wait_whole_cell_longest_cycles``), drain wait record
   * - R-5
     - The holed stream's expected 896 cycles for 768 beats was partly read
       from simulation.
     - low
     - The specification derives the slices' acceptance of that stream in a
       ten-cycle pattern for two cells, 224 cycles a round, and the run
       checks 896 exactly. The phase mutant still takes 1,106. The seven
       cycles from the close to the first drain are now derived register by
       register, and only the first round depends on them.
     - bench run ``drain_priority`` (``FIGURE holed_stream_cycles``), drain
       wait record
   * - R-6
     - The flow frees ``scan_en`` for its buffer tree and times its hold
       against the ideal clock, so the flow's reports showed hold misses on
       enable paths that no mode times (-188 ps in the slice at the clock
       tree stage).
     - low
     - The stage reports and hold path reports set a hold false path from
       ``scan_en`` around each report. Hold repair still buffers those paths:
       freeing them from it changed the partitions, and the top's first
       global route then stopped one or two gcell edges over in two builds.
       That part stays open.
     - flow stage logs, and the rebuild that gave every release 1.0 DEF
       again (scan enable record)
   * - DA-1
     - A scaler that filled ``res_data`` itself overwrote the unpopped row
       while the row register was full or ``m_axis_tready`` low; one that
       waited for the pop instead gave a pop every six or seven cycles, and
       three peers fell from 0.75 to 0.50 beats per cycle.
     - high
     - The scaler rounds into a 128-bit staging register, ``res_data`` loads
       from it only when popped or empty, and the scaler holds while staging
       is full (Drain path and result FIFO). A take lets the waiting lane
       pair 0 into staging at the same edge, so rows leave every four cycles.
     - drain path bench runs ``stall_release`` (rows at most four cycles
       apart after the release) and ``one_peer_stream`` (``FIGURE
       one_peer_beats_per_cycle`` 0.2500), drain scaler test record
   * - DA-2
     - Scaler operands through an entry select and a lane select, and one
       multiplier reaching both macro columns, in front of a path with only
       +54.3 ps.
     - medium
     - Registered operands, multiplier 0 for lanes 0 to 3 and multiplier 1
       for lanes 4 to 7, multiply and round in separate stages.
     - the slice's routed setup at SS in sign-off, at least +54.3 ps (runs
       table)
   * - DA-3
     - The die target rested on cell count, but multiplier cells are small
       while wider FIFO entries add flops, so the die was likely to grow,
       more so with a routing margin.
     - medium-high
     - Entries hold n and k; the FIFO is written from the bank multiplexer,
       since the placed read cycle takes the load (+363.6 ps into an entry);
       the outline is solved from the derivative's first synthesis and first
       routed area, with and without the margin.
     - Floorplan, Derivative outline (127,069 um2 without the margin,
       130,748 um2 with it), derivative layout record
   * - DA-4
     - A margin run that cut capacity only at pin edges left out the north
       strip, where release 1.1 tipped.
     - medium
     - The margin run cuts two tracks from every gcell edge of the top's own
       area and runs on the base top and both revision tops.
     - ``make margin-bodrum_inr`` and ``make margin-eco-<revision>``: release
       1.1 overflows (19 layers, 14 edges), the derivative's base,
       ``drain_priority`` and ``min_contributors`` tops have none (margin run
       record)
   * - DA-5
     - The scaler moves every pop by its latency, so throughput figures can
       move a little without any fault, and equal figures are not a sound
       pass rule.
     - low
     - Every eight-peer figure at least 0.85 and none more than 0.02 below
       release 1.1's, each change explained.
     - the locked bench's ``FIGURE`` lines on the base and both revisions
       (runs table)
   * - DS-1
     - Thousands of cut edges start with fewer than two free tracks, so the
       margin run's "exactly two fewer" cannot be made there. Judged against
       an exact cut, the three release 2.0 tops had 65, 96 and 98 edges
       over, single wires mostly on M6 beside the north strip's own straps.
     - high
     - Every cut edge is judged against max(free - 2, 0). Blockages stop
       short of the next gcell, edges that must close get one blockage over
       all their tracks, and the rest have their gcell capacity set, so the
       cut is exact on every edge or the run fails. The strips' M5 and M6
       straps sit on the router's gcells and close whole columns and rows.
     - ``make margin-bodrum_inr`` and ``make margin-eco-<revision>``:
       release 2.0's base top clean and each revision one edge over under
       the rule; the release 2.1 base top and all three revision tops
       clean in the release run (margin run record, Release 2.1 runs)
   * - DS-2
     - About 1,480 cells with tied inputs and open outputs, and a revision
       whose only purpose was to prove them, read as cells that serve no
       function.
     - medium
     - The spares serve the block's late changes, stay under 1% of each
       level's cells and are counted apart in every figure. The revision
       has a function of its own: software polls one bit for deadline
       closures.
     - specification, Spare cells; the targets check's ``spare_share``
       line (function cells and spare cells) at every level
   * - DS-3
     - The cluster mix named a 2:1 mux, which the kit lacks, and simple
       gates that the revisions' patches hardly used.
     - low
     - The mix is derived from the cells that both patches and the sticky
       bit map onto, with AO22 for a mux.
     - specification, Spare cells (Mix); the ``timeout_status`` revision,
       built from the clusters' cells alone (its ECO record)
   * - DS-4
     - No spare flop on ``pclk``: a late fix on the APB side would need a
       ``pclk`` register on a ``clk`` leaf and in a ``clk`` chain.
     - low
     - Every clock of a level has spare flops on its own ungated leaves and
       chains, with one ``pclk`` flop in each west strip cluster.
     - the targets check's ``spare_flops`` line (each on an ungated leaf of
       its clock) and the scan shift check's spare flops per clock
   * - DT-1
     - The pacer's lag counted eight beats per drain and left out beats that
       pass a drain without result room, so pacing only held a backlog where
       it stood. Eight peers in peer-major order over 200 slots fell to about
       0.80 beats per cycle once the closed slots took up all 16.
     - high
     - Each drain pays off six beats of lag, so paced drains run ahead of the
       ingress and work the backlog off, and pacing starts at 240.
     - bench runs ``slots_dr7_dr11`` and ``workload`` (peer-major order,
       0.96); a 204-slot stream outside the bench held 0.96 over slots 150
       to 200 (release 2.2 record)
   * - DT-2
     - Pacing lowers ``s_axis_tready`` in a stream whose rows never recur, so
       under peer-major order the base no longer takes one beat in every
       cycle.
     - high
     - None in the design: without holding a bank the base can drain a slot
       of eight peers sent peer by peer only in cycles that the ingress leaves
       idle. The interface note states when the port refuses and for how
       long, and the specification derives the cost per slot.
     - interface note, Normal operation; specification, Ingress pacing and
       Throughput
   * - DT-3
     - A stream that lost issue cycles to odd gaps has fewer than six spare
       entries, so pacing refuses beats in more than two cycles in a row (a
       one-cycle source gap gave three).
     - medium
     - The documents give the true bound, eight cycles in a row.
     - interface note, Normal operation; specification, Ingress pacing
   * - DT-4
     - The bank parity table's odd-gap stream did not say that no slot of it
       closes, without which pacing would add cycles.
     - low
     - The table names the peers and the mask.
     - bench run ``fullrate_dr1`` (``FIGURE odd_gap_beat_1_cycles`` and
       the others, 896 and 897)
   * - DT-5
     - A cell cut short by TLAST, or a dropped cell of an odd number of
       beats, costs one issue cycle, which the promise of one beat per cycle
       left out. Seven such cells between pauses of the source lower
       ``s_axis_tready``.
     - low
     - The interface note states the cost and the six cycles that the input
       queues hide.
     - bench run ``fullrate_dr1`` (``FIGURE three_beat_start_cycles``,
       ``FIGURE dropped_beat_start_cycles``)
   * - DP-1
     - A planned change gated the ingress pacing on a report from the slot
       controller that eleven or more closed slots wait to drain. Peer-major
       traffic with three to eight slots in flight runs out of open slots
       before eleven wait, so it was never paced and fell to 0.74 to 0.81
       beats per cycle.
     - high
     - The change was dropped. The drain lag instead loses one on every
       eighth issued beat (Ingress pacing). Peer-major groups of four and
       eight slots read 0.9522 and 0.9554.
     - bench run ``fullrate_dr1`` (keep-up streams); the lockstep order
       over long windows stays open (``runs/ingress-pacing.rst``)
