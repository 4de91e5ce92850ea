Earlier releases
================

Each earlier release's changes, targets and figures, as the README gave them
when that release was current. The run records beside this file hold the
reports behind them.

Release 2.3
-----------

Release 2.3 has the RTL of release 2.2, which mended two throughput faults of
the slice (specification, Bank parity and Ingress pacing), and closes the two
targets that release 2.2 missed. The RTL and the testbench are unchanged.

- Each slice's SRAMs are clocked four buffers above the leaves of the
  registers beside them, so their edge comes 10 to 30 ps ahead of the write
  register's at FF. The write data's 50 ps of hold then takes 95 hold
  buffers in place of 865, which toggled with the sums, and a slice reads
  36.71 mW against 37.05 mW (specification, Clocking and modes).
- Placement blockages keep the top's cells out of every stretch of its own
  area beyond the spares' reach, halfway up the channel between slices 0 and
  1 and in the east margin (specification, Spare cells).
- The top repairs the hold of its output ports against a reference 47 ps
  after its own (30 ps before), because the slices' registers now end later
  against the top's and flat timing missed hold at ``evt_data[7]`` by
  12.1 ps (specification, Port budgets).
- The revisions' ECO routing sizes up from x2 to x4 a buffer whose net gains
  the patch's loads: the ``min_contributors`` flops had taken a ``scan_en``
  net to 331 ps of slew at SS.
- The revision tops' configurations carry the power target, as the base's
  does.
- Proofs settle the credit pacer's three mutation survivors against a model
  of the ingress pacing rules (``make prove-mutants``).

Every ECO and metal-change script in the tree ran in the release build.
The figures come from the release run (``runs/release-2.3.rst``), from the
sign-off command's report of each configuration or from our own checks.
Power, IR drop and every SRAM path rest on the SRAM's typical-only view and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - figure
     - release 2.2 (0c24af9)
     - release 2.3 target
     - release 2.3 (cf1dd28)
   * - sign-off
     - SIGNOFF PASS at six; base top OPEN on power
     - SIGNOFF PASS at seven configurations, own checks passing
     - SIGNOFF PASS at six; ``timeout_status`` FAIL on one pin's slew;
       own checks pass
   * - eight peers, least of three orders
     - base 0.9606; ``drain_priority`` 0.9549, ``min_contributors`` and
       ``timeout_status`` 0.9481
     - at least 0.85
     - the same (RTL unchanged)
   * - eight peers, random interleave
     - base 0.9859 (0.9881 from a zero start); revisions 0.9549
     - base at least 0.98, revisions 0.934; none below release 2.1's (base
       1.00)
     - the same; the base stays below release 2.1's 1.00
   * - eight peers, peer-major order
     - base 0.9606, revisions 0.9624
     - at least 0.85
     - the same
   * - odd gap with beats queued (896 beats); one peer; pending drain's
       longest wait; holed stream
     - 897 cycles; 0.25; 4 cycles (3 under ``min_contributors``); 896
       cycles
     - beats and bubbles; 0.25; at most 8; 896
     - the same
   * - placed cells per slice
     - 29,417 (``drain_priority`` 29,529)
     - at most 30,500 with spares
     - 28,402 (``drain_priority`` 28,500)
   * - setup at SS
     - slice +119.1, controller +209.6, top +95.4 ps
     - no more than 10 ps below release 2.0's (+89.3, +105.1, +91.4)
     - slice +131.6, controller +209.6, top +89.6 ps;
       ``drain_priority`` slice +131.5, ``min_contributors`` +88.1,
       ``timeout_status`` +88.2 ps
   * - hold at FF
     - slice +12.3, controller +11.7, top +9.0 ps
     - positive at every level and revision
     - slice +10.4, controller +11.7, top +9.8 ps; ``drain_priority``
       slice +11.9, ``min_contributors`` +9.7, ``timeout_status``
       +8.1 ps
   * - flat timing, setup at SS and hold at FF
     - base +87.8 and +9.1 ps
     - positive
     - base +89.5 and +9.7 ps, ``drain_priority`` +81.8 and +9.7 ps,
       ``min_contributors`` +76.5 and +8.7 ps, ``timeout_status`` +76.6
       and +8.0 ps
   * - die, utilization
     - 130,748 um2; slice 43.7%, controller 57.9%
     - 130,748 um2; within one point of 44% and 58%
     - 130,748 um2; slice 43.4%, controller 57.9%
   * - total power (estimate)
     - base 155.6 mW, revisions 155.4 to 155.5 mW
     - not above 154.9 mW, at the base and every revision
     - base 154.36 mW, ``drain_priority`` 154.14 mW, ``min_contributors``
       154.23 mW, ``timeout_status`` 154.23 mW; slice 36.71 mW
       (37.05 mW)
   * - hold buffers on the SRAM write data, per slice
     - 865
     - (none set)
     - 95
   * - IR drop
     - top 0.28%, slice 0.32%, controller 0.17%
     - top 1.0%, partitions 2.0%
     - top 0.28%, slice 0.31%, controller 0.17%
   * - SLVT share
     - slice 4.4%, controller 0.1%, top 3.2%
     - at most 35%
     - slice 5.8%, controller 0.1%, top 3.3%
   * - spare reach (farthest function cell)
     - top 166.8 um
     - slice 52, controller 27, top 165 um
     - slice 48.8, controller 24.5, top 158.2 um
   * - hold buffers on paths from ``scan_en``
     - 0
     - 0
     - not counted in this release
   * - margin run, exact rule
     - none over on any top
     - none over on the base top and every revision's top
     - none over on the base and the three revisions' tops
   * - ``timeout_status``
     - 17 spares, 34 nets, metal only
     - metal only, equal to the patched RTL, SIGNOFF PASS
     - 17 spares, 34 nets; frozen and equiv pass; SIGNOFF FAIL on one
       spare inverter's input slew (326 ps, at most 320 ps)

Open items of release 2.3:

- ``timeout_status`` is not signed off. Its patch takes the spare flop's
  output (``spare_07_flop_clk``, an SDFHx1) to five loads, one of them a
  spare inverter in the west strip, and that input reads 326 ps at SS against
  320 ps. In metal alone the patch can only choose other spares or repeat the
  net through a cluster's BUFx4f. Its ECO scripts run in the release build.
- The random interleave's figure stays at 0.9859 (0.9881 from a zero
  start), below release 2.1's 1.00, because the pacer also paces that
  traffic. Without pacing the same interleave builds a backlog of drains
  that, on 96 slots, delays the opening of slots from slot 86 on, and a lag
  limit high enough to leave the bench's 24 slots unpaced let peer-major
  traffic of four cells a slot fall to 0.86 (``runs/release-2.3.rst``, The
  random interleave). It stays above the 0.98 target. Release 2.1's 1.00 is
  the figure of the bench's 24 slots; no longer interleave was measured on
  release 2.1.
- ``timeout_status`` may change only M1 to M4. Where a net that it taps runs
  above M4 in the ``min_contributors`` top it takes the net's inverted copy,
  but a net with no low copy at all would still stop it.
- The output hold is padded for the partitions' later registers instead of
  the top's tree being balanced to them (``runs/flat-port-hold.rst``).
- The sign-off command's mutation check still counts the slice's drain queue
  mutant (23 in this draw) as a survivor, and the credit pacer's mutants
  109 (slice), 9 (``drain_priority`` slice) and 22 (revision tops).
  ``make prove-mutants`` proves the first harmless on the drain stream that
  the slices receive, catches 109 and 9 against a model of the ingress
  pacing rules and proves 22 equal to that model under the slice's reset,
  but the testbench cannot assert rules inside the design.
- The one-peer figure sits exactly at its target of 0.25 beats per cycle.
- The kit has no layout of the SRAM, so the merged GDS holds an empty cell
  for it.

Release 2.2
-----------

Release 2.2 mends two throughput faults of the slice and lays every level
out again. The function, ports, clocks, modes, memories, level names and
revisions are those of release 2.1.

- The bank arbiter issues a beat only in step with the bank alternation, or
  afresh when the pipeline is empty, so a beat one cycle late waits one
  cycle and the stream is back in step. Before, a one-cycle shift with beats
  queued locked the ingress at two beats in three cycles (specification,
  Bank parity).
- A credit pacer in each slice holds back input credits while the drains
  lag the ingress, so that eight peers sending their cells peer by peer keep
  the 0.85 floor while the base still drains only in idle bank cycles; they
  ran at 0.77 (specification, Ingress pacing). Under such traffic the port
  refuses beats two cycles at a time (interface note, Normal operation).
- The ``drain_priority`` hold is kept. Its refused beat now waits for its
  step, so a pending drain waits at most four cycles (was eight).
- The testbench checks each stream of whole cells against its beats and
  bubbles, and the eight-peer figure is the least of random, cell-major and
  peer-major orders. Power is counted over the random interleave and its
  drain, the stimulus of the earlier releases' power figures.
- The nets from the top's clock tree into the partitions' clock pins carry
  no spacing rule, and the metal-only patch of ``timeout_status`` takes a
  source through an inverter where the ``min_contributors`` top routes it
  above M4 (``runs/release-2.2.rst``, Layout of the mended slice).

Every ECO and metal-change script in the tree runs in the release build;
the new layout left none of them unused.

The figures come from the release run (``runs/release-2.2.rst``), from the
sign-off command's report of each configuration or from our own checks.
Power, IR drop and every SRAM path rest on the SRAM's typical-only view and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - figure
     - release 2.1 (a97ef6a)
     - release 2.2 target
     - release 2.2 (0c24af9)
   * - sign-off
     - SIGNOFF PASS at seven configurations
     - SIGNOFF PASS at seven configurations, own checks passing
     - SIGNOFF PASS at six; base top OPEN on power; own checks pass except
       the top's spare reach
   * - eight peers, least of three orders
     - not measured
     - at least 0.85
     - base 0.9606 (peer-major); ``drain_priority`` 0.9549,
       ``min_contributors`` and ``timeout_status`` 0.9481 (cell-major)
   * - eight peers, random interleave
     - base 1.00; revisions 0.9549
     - base at least 0.98, revisions 0.934; none below release 2.1's
     - base 0.9859 (0.9881 from a zero start), below release 2.1's 1.00;
       revisions 0.9549
   * - eight peers, peer-major order
     - base 0.77, revisions 0.96
     - at least 0.85
     - base 0.9606, revisions 0.9624
   * - odd gap with beats queued (896 beats)
     - 1,329 cycles
     - beats and bubbles, 897
     - 897; three-beat first cell 895 of 895
   * - one peer, egress bound
     - 0.25
     - 0.25
     - 0.25
   * - pending drain's longest wait (revisions)
     - 8 cycles
     - at most 8
     - 4 (3 behind one-beat cells under ``min_contributors``)
   * - holed stream (revisions)
     - 896 cycles
     - 896
     - 896
   * - placed cells per slice
     - 29,374 (``drain_priority`` 29,401)
     - at most 30,500 with spares
     - 29,417 (``drain_priority`` 29,529)
   * - setup at SS
     - slice +133.2, controller +209.6, top +93.7 ps
     - no more than 10 ps below release 2.0's (+89.3, +105.1, +91.4)
     - slice +119.1, controller +209.6, top +95.4 ps;
       ``drain_priority`` slice +119.5, ``min_contributors`` +96.4,
       ``timeout_status`` +95.3 ps
   * - hold at FF
     - slice +12.6, controller +11.7, top +11.1 ps
     - positive at every level and revision
     - slice +12.3, controller +11.7, top +9.0 ps; ``drain_priority``
       slice +12.3, ``min_contributors`` +7.7, ``timeout_status``
       +7.8 ps
   * - flat timing, setup at SS and hold at FF
     - base +96.9 and +11.1 ps
     - positive
     - base +87.8 and +9.1 ps, ``drain_priority`` +88.5 and +9.1 ps, ``min_contributors`` +80.6 and +7.8 ps, ``timeout_status`` +80.6 and +7.9 ps
   * - die, utilization
     - 130,748 um2; 43.8%, 57.9%
     - 130,748 um2; within one point of 44% and 58%
     - 130,748 um2; slice 43.7%, controller 57.9%
   * - total power (estimate)
     - 152.6 mW; revisions 154.1, 154.2 mW
     - not above 154.9 mW
     - base 155.6 mW, ``drain_priority`` 155.4 mW, ``min_contributors``
       155.5 mW, ``timeout_status`` 155.5 mW: missed (pending)
   * - IR drop
     - top 0.69%, slice 0.30%, controller 0.17%
     - top 1.0%, partitions 2.0%
     - top 0.28%, slice 0.32%, controller 0.17%
   * - SLVT share
     - slice 5.2%, controller 0.1%, top 3.3%
     - at most 35%
     - slice 4.4%, controller 0.1%, top 3.2%
   * - hold buffers on paths from ``scan_en``
     - 0
     - 0
     - 0 at the clock tree and routing stages of every level
   * - margin run, exact rule
     - none over on any top
     - none over on the base top and every revision's top
     - none on the base, ``drain_priority``, ``min_contributors`` and ``timeout_status`` tops
   * - ``timeout_status``
     - 16 spares, 33 nets, metal only
     - metal only, equal to the patched RTL, SIGNOFF PASS
     - frozen passes (0 cells added, removed, moved or resized; 17 spares, 34 nets rerouted on M2 to M4); equiv passes; own DEF comparison passes

Open items of release 2.2:

- Total power is 0.5 to 0.7 mW over the 154.9 mW target at the base and
  every revision. The slices, laid out again, have 4.4% more wire and read
  37.05 mW against 36.30 mW; activity is counted over the same random
  interleave as before. It was not reduced in this release.
- The random interleave's figure falls from 1.00 to 0.9859 (0.9881 from a
  zero start), because pacing also starts where drains would have caught up
  on the init beats of a later slot. It stays above the 0.98 target.
- Mutation survivors without a test: the pacer's payoff taken only from a
  lag above 14 (slice, 109), the return of held credits stuck off
  (``drain_priority`` slice, 9) and the lag's own reset lost (revision tops,
  22), which the drain queue's empty state also clears after every reset
  (``runs/release-2.2.rst``, Tests and mutants).
- The top's spare reach is 166.8 um against 165 um at the base and every
  revision: ``rebuffer1495``, a buffer of the ``scan_en`` tree that the top's
  repair placed in the channel between slices 0 and 1, was not moved.
- ``timeout_status`` may change only M1 to M4. Where a net that it taps runs
  above M4 in the ``min_contributors`` top it now takes the net's inverted
  copy, but a net with no low copy at all would still stop it.
- The output hold is padded for the partitions' later registers instead of
  the top's tree being balanced to them (``runs/flat-port-hold.rst``).

Release 2.1
-----------

Release 2.1 puts spare cells into every level, lays the base and both
revisions out again on them, and adds a third revision, ``timeout_status``,
made in metal alone on the ``min_contributors`` top (specification, Spare
cells; Revisions, Timeout status). The function, ports, clocks, modes,
memories and level names are those of release 2.0, and the locked testbench
passes on the base unchanged.

- Spare clusters of thirteen gates (a BUFx4f among them, to repeat a net
  across a strip), a scan flop per clock and a tie cell are placed after
  global placement at every level: 18 in a slice, 7 in the controller and 9
  in the top's strips, with a ``pclk`` flop in each west strip cluster. The
  targets check holds each level to its count, mix, ties, flops on ungated
  leaves and chains, and reach, and fails on release 2.0's layouts, which
  have none. The placed netlists with spares are proved equal to the RTL.
- The margin run judges every gcell edge of the top's own area against
  max(free - 2, 0) and makes the cut exact on every edge. The strips' straps
  sit on the router's gcells with two-cut rail vias, partition pins
  alternate between M3 and M5, and the channel ends beside the controller
  are kept clear of cells. The run removes the congestion markers that an
  earlier route left in the database before it routes (``runs/margin-run.rst``).
- The top's hold repair holds its output ports 30 ps past its own port
  reference, since flat timing counts the partitions' registers, which end
  about 20 ps later (``runs/flat-port-hold.rst``).
- Each new flop of an ECO joins the nearest leaf of its own tree after the
  revision's cells are spread (``runs/release-2.1.rst``).
- ``timeout_status`` is built by ``make eco`` on the ``min_contributors``
  top: 16 spare cells (one flop) connected, 33 nets routed on M2 to M4 with
  every other wire held, no cell added, moved or resized. Its bench run
  reads the new bit at the APB port, and two proofs cover the same-cycle
  rule and the queue's write (``runs/timeout-status-eco.rst``).

The figures come from the release run at a97ef6a, from the sign-off
command's report of each configuration or from our own checks.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - figure
     - release 2.0 (ba9d047)
     - release 2.1 target
     - release 2.1 (a97ef6a)
   * - sign-off
     - SIGNOFF PASS at six configurations
     - SIGNOFF PASS at seven configurations, own checks passing
     - SIGNOFF PASS at all seven; every own check and margin run passes
   * - spare cells
     - none
     - every level and clock, under 1%, counted apart
     - slice 270 (0.92%, reach 48.8 um), controller 105 (0.70%, 24.5 um),
       top 137 (0.84%, 143.6 um); 88 ``clk`` and 2 ``pclk`` spare flops
       shift through the chains
   * - placed cells per slice
     - 29,173
     - at most 30,500 with spares
     - 29,374 (``drain_priority`` 29,401)
   * - setup at SS
     - slice +89.3, controller +105.1, top +91.4 ps
     - no more than 10 ps below release 2.0's
     - slice +133.2 ps, controller +209.6 ps, top +93.7 ps;
       ``min_contributors`` +92.8 ps, ``timeout_status`` +94.0 ps
   * - hold at FF
     - slice +8.0, controller +5.7, top +12.2 ps
     - positive at every level and revision
     - slice +12.6 ps, controller +11.7 ps, top +11.1 ps,
       ``drain_priority`` slice +13.0 ps, ``min_contributors`` +11.3 ps,
       ``timeout_status`` +11.2 ps
   * - flat timing, setup at SS and hold at FF
     - +88.8 and +10.6 ps
     - positive
     - base +96.9 and +11.1 ps, ``drain_priority`` +93.4 and +8.9 ps,
       ``min_contributors`` +84.8 and +9.0 ps, ``timeout_status`` +84.8
       and +9.4 ps
   * - die, utilization
     - 130,748 um2; 43.6%, 57.5%
     - 130,748 um2; within one point of 44% and 58%
     - 130,748 um2; slice 43.8%, controller 57.9%
   * - total power (estimate)
     - 152.4 mW; revisions 153.9 and 154.0 mW
     - not above 154.9 mW
     - base 152.6 mW, ``drain_priority`` 154.1 mW, ``min_contributors``
       and ``timeout_status`` 154.2 mW
   * - IR drop
     - top 0.32%, slice 0.33%, controller 0.16%
     - top 1.0%, partitions 2.0%
     - top 0.69%, slice 0.30% (``drain_priority`` 0.32%), controller 0.17%
   * - SLVT share
     - slice 4.2%, controller 0.2%, top 3.5%
     - at most 35%
     - slice 5.2%, controller 0.1%, top 3.3%
   * - routing layers
     - no wire on a NIC track
     - top to M7 with a third of M7 kept free
     - no wire on or beside a NIC track among 20,365 M7 shapes (20,466
       with ``timeout_status``)
   * - eight-peer beats per cycle
     - base 1.00; revisions 0.955, least run 0.933
     - at least 0.85, none more than 0.02 below release 2.0's
     - base 1.00; revisions 0.9549, least run 0.9337
   * - hold buffers on paths from ``scan_en``
     - 0
     - 0
     - 0 at the clock tree and routing stages of every level
   * - margin run, exact rule
     - 65, 96 and 98 edges over
     - none on the base top and every revision's top
     - none on the base, ``drain_priority``, ``min_contributors`` and
       ``timeout_status`` tops
   * - ``timeout_status``
     - not built
     - metal only, equal to the patched RTL, SIGNOFF PASS
     - frozen passes (0 cells added, removed, moved or resized; 33 nets
       rerouted, none on M5 to M7); equiv passes; own DEF comparison passes

The same-cycle rule of ``timeout_seen`` and the cycle of its set rest on
proofs (``make prove-timeout-status``), since the bench sees neither from
the ports. Every figure that involves the SRAM rests on its typical-only
view and is an estimate.

Open items of release 2.1:

- ``timeout_status`` may change only M1 to M4, so every net that it taps
  must lie below M5 in the ``min_contributors`` top; two placement trials of
  that revision broke it (``runs/release-2.1.rst``, Weaknesses).
- The output hold is padded for the partitions' later registers instead of
  the top's tree being balanced to them (``runs/flat-port-hold.rst``).

Release 2.0
-----------

Release 2.0 recovers the slices' cells and area, stops hold repair on paths
that no mode times, and gives the top's routing a margin, with both
revisions laid again as ECOs on it. The function, ports, clocks, modes,
memories and level names are those of release 1.1, and the locked testbench
of release 1.1 passes on it unchanged.

- Each slice scales its drained rows with two multipliers instead of eight.
  The result FIFO holds FP32 rows with n and k, written straight from the
  bank multiplexer, and a staging register feeds ``res_data`` at the pop
  (specification, Drain path and result FIFO). Drain issue to ``res_valid``
  is 9 cycles.
- The flow's reading of the constraints leaves the paths from ``scan_en``
  false for hold, and hold repair may use the kit's hold buffers
  (``runs/scan-enable-paths.rst``, ``runs/derivative-layout.rst``).
- The outline is solved again from the derivative's first synthesis and
  first routed slice, with 11.664 um channels and 14 and 7 um strips, on
  release 1.1's die. The top places at 45% density, and a revision's new
  top cells are spread before they are legalized (specification, Floorplan).
- The margin run (``make margin-bodrum_inr``, ``make
  margin-eco-<revision>``) global-routes the top with two tracks cut from
  every gcell edge of its own area (``runs/margin-run.rst``).
- The drain path bench in ``tests/bench/`` checks the stall and release of
  full result FIFOs, the one-peer stream and the scaler's rounding
  (``runs/drain-scaler-tests.rst``).

The figures below come from the release run at ba9d047
(``runs/release-2.0.rst``), from the sign-off command's report of each level
or from our own checks.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - figure
     - release 1.1 (ef367fc)
     - release 2.0 target
     - release 2.0 (ba9d047)
   * - placed cells per slice
     - 34,676
     - at most 30,500
     - 29,173
   * - slice setup slack at SS
     - +54.3 ps
     - at least +54.3 ps
     - +89.3 ps (controller +105.1 ps, top +91.4 ps, flat +88.8 ps)
   * - hold at FF
     - slice +7.9, controller +12.1, top +8.7 ps
     - positive
     - slice +8.0, controller +5.7, top +12.2, flat +10.6 ps
   * - die area
     - 130,748 um2
     - not above 130,748 um2, margin inside
     - 130,748 um2 (571.725 x 228.69 um); slices 43.6%, controller 57.5%
   * - total power
     - 154.9 mW
     - not above 154.9 mW
     - 152.4 mW; revisions 153.9 and 154.0 mW (estimates, SRAMs at 4 mW)
   * - eight-peer throughput
     - base 1.00; ``drain_priority`` 0.954, least run 0.933
     - at least 0.85, none more than 0.02 below release 1.1's
     - base 1.00; ``drain_priority`` 0.955, least run 0.933
   * - one-peer egress-bound stream
     - not measured
     - 0.25 beats per cycle
     - 0.2500 (``one_peer_stream``), on the base and both revisions
   * - hold buffers on paths from ``scan_en``
     - 80 in the partitions' clock tree and routing stages
     - only those that a mode's hold needs, counted
     - 0 at every stage of every level (``runs/scan-enable-paths.rst``)
   * - margin run, two tracks cut
     - 19 layers and 14 edges over
     - no overflow on the base and both revision tops
     - none on the base, ``drain_priority`` and ``min_contributors`` tops
   * - sign-off at every level
     - SIGNOFF PASS at all six configurations
     - SIGNOFF PASS at all six, own checks passing
     - SIGNOFF PASS at all six configurations; own checks and margin runs
       pass on the base and both revisions
   * - revisions' ECO limits
     - at most 2% moved or resized
     - the same, on the derivative's routed base
     - slice 0% (682 added, 659 removed), ``min_contributors`` top 0% (288
       added, 8 removed), ``drain_priority`` top unchanged


Targets of the requirements at every level of release 2.0, from the same
run:

.. list-table::
   :header-rows: 1
   :widths: 17 19 22 21 21

   * - target
     - specification
     - base
     - ``drain_priority``
     - ``min_contributors``
   * - core clock, setup at SS with OCV
     - 1.111 ns, 33 ps uncertainty, 5% derates
     - slice +89.3 ps, controller +105.1 ps, top +91.4 ps, flat +88.8 ps
     - slice +89.0 ps, top +91.4 ps, flat +88.4 ps
     - top +90.9 ps, flat +88.4 ps
   * - hold at SS and FF
     - 8 ps uncertainty
     - at FF: slice +8.0 ps, controller +5.7 ps, top +12.2 ps, flat +10.6 ps
     - slice +7.3 ps, top +12.2 ps, flat +10.6 ps
     - top +11.9 ps, flat +10.6 ps
   * - APB clock, scan shift
     - 100 MHz, asynchronous; 100 MHz, full scan, clock gating
     - crossings check passes; 40 chains of at most 903 flops shift
     - the same; the revised slice's 8 chains shift
     - the same; 40 chains shift
   * - port budgets
     - s_axis 500 ps, req 555 ps, m_axis 610 ps, evt 555 ps, APB 4 ns
     - held at every level; port register skew at most 17 ps
     - held; slice skew 8 ps
     - held; top skew 18 ps
   * - SLVT share
     - at most 35% of cells
     - slice 4.2%, controller 0.2%, top 3.5%
     - slice 4.2%
     - top 3.5%
   * - outline, pins, channels
     - 2.5:1, at most 131,500 um2; sides as specified; channels at most 12 um
     - 571.725 x 228.69 um (130,748 um2), pins on their sides, 11.664 um
       channels
     - unchanged (frozen outline, pins and pin order)
     - unchanged (frozen outline, pins and pin order)
   * - utilization
     - slices 44%, controller 58%, within one point
     - slice 43.6%, controller 57.5%
     - slice 43.6%
     - as ``drain_priority``
   * - routing layers
     - partitions M1 to M6, top to M7 with a third of M7 kept free
     - no wire on a NIC track among 21,058 M7 shapes; partitions end at M6
     - top unchanged
     - no wire on a NIC track among 21,096
   * - static IR drop
     - 3% per rail: top 1.0%, partitions 2.0%
     - slice 0.33%, controller 0.16%, top 0.32%
     - slice 0.35%, top 0.32%
     - top 0.32%
   * - throughput, eight peers
     - at least 0.85 beats per cycle
     - 1.00 (``workload``)
     - 0.933 (``drain_priority``), 0.955 (``workload``); a pending drain
       waits at most 8 cycles, reached by the bench
     - as ``drain_priority``
   * - ECO limits
     - at most 2% of a level's cells moved or resized; macros, pins, grid
       kept
     -
     - slice 0 of 29,177 moved or resized (682 added, 659 removed); top no
       cell changed (``make check-unchanged-drain_priority``)
     - top 0 of 16,295 moved or resized (288 added, 8 removed)
   * - size
     - about 116,000 placed cells and 16 SRAMs
     - 147,908 (4 x 29,173 + 14,926 + 16,290)
     - 148,000
     - 148,280
   * - sign-off
     - SIGNOFF PASS at every level, own checks passing
     - SIGNOFF PASS at all three levels
     - slice and top SIGNOFF PASS
     - top SIGNOFF PASS (slice and controller as above)

Every figure that involves the SRAM rests on its typical-only view and is an
estimate. The size is 28% over the requirements' estimate (specification,
Cell count and slot count).

Open items
~~~~~~~~~~

- The sign-off command's mutation check still counts the slice's drain queue
  mutant (entry 1, row bit 1; number 25 in release 1.1's draw and 22 in the
  derivative's) as a survivor. ``make prove-mutants`` proves it harmless on
  the drain stream that the interface note states, and proves that stream at
  the slices' ports, but the testbench cannot assert the rule, because the
  sign-off command refuses a bench that reaches inside the design.
- The margin run's blockages cut exactly two tracks on about 97% of the
  gcell edges of the top's own area. The stage judges the route against
  what the router had after the cut, and prints how many edges an exact cut
  would find over (65, 96 and 98 on the derivative's three tops, single
  wires on edges with one or two free tracks beside the strips' straps).
- The eight-cycle drain wait of ``drain_priority`` is reached only with
  one-beat cells, and the five-cycle wait of cells of two or more beats
  only with three-beat cells. Both are framing errors. Whole cells reach
  four (``runs/drain-wait.rst``). These two bench parts came after the
  release commit, so the release run did not include them.
- The one-peer figure sits exactly at its target of 0.25 beats per cycle, so
  one more cycle per slot at egress would miss it.
- The revisions' top power, 154.0 mW at most, is 0.9 mW under the target
  of 154.9 mW, and rests on the SRAM estimate of 4 mW a macro.
- The kit has no layout of the SRAM, so the merged GDS holds an empty cell
  for it.

Targets and results of release 1.1
----------------------------------

Figures come from the release run at ef367fc (``runs/release-1.1.rst``), from
the sign-off command's report of each level or from our own checks (``make
check-targets``, ``make check-flat-timing`` and their ``-<revision>`` forms).
``drain_priority`` changes only the slice and ``min_contributors`` only the
top, so a revision's other levels are those of the base or of the revision
it is built on.

.. list-table::
   :header-rows: 1
   :widths: 17 19 22 21 21

   * - target
     - specification
     - base
     - ``drain_priority``
     - ``min_contributors``
   * - core clock, setup at SS with OCV
     - 1.111 ns, 33 ps uncertainty, 5% derates
     - slice +54.3 ps, controller +177.0 ps, top +70.3 ps, flat +50.3 ps
     - slice +54.2 ps, top +70.3 ps, flat +50.4 ps
     - top +66.8 ps, flat +50.4 ps
   * - hold at SS and FF
     - 8 ps uncertainty
     - at FF: slice +7.9 ps, controller +12.1 ps, top +8.7 ps, flat +8.7 ps
     - slice +7.4 ps, top +8.7 ps, flat +8.7 ps
     - top +8.2 ps, flat +8.2 ps
   * - APB clock, scan shift
     - 100 MHz, asynchronous; 100 MHz, full scan, clock gating
     - crossings check passes; 40 chains of at most 861 flops shift at
       every level
     - the same; the revised slice's 8 chains shift
     - the same; 53 new flops join existing chains, 40 chains shift
   * - port budgets
     - s_axis 500 ps, req 555 ps, m_axis 610 ps, evt 555 ps, APB 4 ns
     - held at every level; port register skew at most 14 ps
     - held; slice skew 8 ps
     - held; top skew 23 ps
   * - SLVT share
     - at most 35% of cells
     - slice 11.1%, controller 0.2%, top 3.4%
     - slice 11.6%
     - top 3.4%
   * - outline, pins, channels
     - 2.5:1, at most 131,500 um2; sides as specified; channels at most 12 um
     - 571.725 x 228.69 um (130,748 um2), pins on their sides, 10.368 um
       channels
     - unchanged (frozen outline, pins and pin order)
     - unchanged (frozen outline, pins and pin order)
   * - utilization
     - slices 44%, controller 58%, within one point
     - slice 44.4%, controller 57.8%
     - slice 44.4%
     - as ``drain_priority``
   * - routing layers
     - partitions M1 to M6, top to M7 with a third of M7 kept free
     - no wire on a NIC track among 21,766 M7 shapes; partitions end at M6
     - top unchanged
     - no wire on a NIC track (``make check-targets-min_contributors``)
   * - static IR drop
     - 3% per rail: top 1.0%, partitions 2.0%
     - slice 0.36%, controller 0.15%, top 0.32%
     - slice 0.36%, top 0.32%
     - top 0.32%
   * - throughput, eight peers
     - at least 0.85 beats per cycle
     - 1.00 (``workload``)
     - 0.933 (``drain_priority``), 0.954 (``workload``); a pending drain
       waits at most 8 cycles, reached by the bench
     - as ``drain_priority``
   * - ECO limits
     - at most 2% of a level's cells moved or resized; macros, pins, grid
       kept
     -
     - slice 0 of 34,680 moved or resized (543 added, 551 removed); top no
       cell changed (``make check-unchanged-drain_priority``)
     - top 0 of 16,327 moved or resized (386 added, 8 removed)
   * - size
     - about 116,000 placed cells and 16 SRAMs
     - 170,057 (4 x 34,676 + 15,031 + 16,322)
     - 170,025
     - 170,403
   * - sign-off
     - SIGNOFF PASS at every level, own checks passing
     - SIGNOFF PASS at all three levels
     - slice and top SIGNOFF PASS
     - top SIGNOFF PASS (slice and controller as above)

Every figure that involves the SRAM rests on its typical-only view and is an
estimate (timing with a 10% derate, power at 4 mW per macro). The size is 47%
over the requirements' estimate, which the specification explains (section
Cell count and slot count); 16 slots are kept.
