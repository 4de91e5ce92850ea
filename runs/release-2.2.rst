Release 2.2 runs
================

Release 2.2 mends two throughput faults of the slice (specification, Bank
parity and Ingress pacing), lays every level out again and lays the three
revisions onto the new base.

``make signoff`` was first run from a fresh clone of f15a170, with
``build/`` linked to an empty folder, the specification's limits beside the
clone and ``SIGNOFF_RECORD=--record``. It rebuilt every level to GDS and
laid the revisions onto it. Six configurations gave SIGNOFF PASS, and the
base top failed one goal::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 155.47 (at most 154.9)

The workload run now also streams cell-major and peer-major traffic after
the random interleave, and the whole run's activity had been taken for
power, so from 576862c every configuration counts activity only up to the
end of the random interleave's drain, the stimulus of the earlier releases'
power figures. That hardly moved it: a slice reads 37.05 mW over the window
and 37.06 mW over the whole run. Against release 2.1's 36.30 mW the slice's
wire has grown by 4.4% (207,063 um against 198,421 um) since it was laid out
again, and the total stays at about 155.5 mW, over the 154.9 mW target. It
stands in ``signoff/pending`` (0c24af9) and was not reduced in this release.

The first run was stopped while ``timeout_status`` was being signed off. The
same clone was brought to 576862c, which changes only the bench (one FIGURE
line) and the sign-off configurations, and ``make signoff`` was run again in
it; the pending list of 0c24af9 joined it while the partitions were being
signed off, before any top's run began. Every layout stage was up to date by its
content stamps, so the second run re-ran the sign-off command on the seven
configurations and our own checks on the layouts of the first. It ended
with exit 2 after 91 min::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slot_ctrl: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bodrum_inr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS inr_slice-drain_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bodrum_inr-drain_priority: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-min_contributors: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-timeout_status: 30 passed; not applicable: antenna, rebuilt, faults, record
    check-targets failed
    check-targets-drain_priority failed
    check-targets-min_contributors failed
    check-targets-timeout_status failed
    make signoff exit 2 in 91 min

The layouts are byte for byte those of the development builds: the DEF of
each level has the same sha256 (base top 61e88902..., slice 784ddf2f...,
``min_contributors`` top 047676ce..., ``timeout_status`` top 2667ca11...).

Own checks
----------

Every own check passed on the base and on each revision, except the targets
check of each top:

- scan shift through every chain of each level's final netlist (40 chains
  at the top, 8 in a slice, 4 in the controller, spare flops included);
- the four-state reset run, with the ID read as 0x4252_0001 on the base
  and 0x4252_0002 on ``timeout_status``;
- flat timing, setup at SS and hold at FF: base +87.8 and +9.1 ps,
  ``drain_priority`` +88.5 and +9.1 ps, ``min_contributors`` +80.6 and
  +7.8 ps, ``timeout_status`` +80.6 and +7.9 ps;
- ``check-unchanged-drain_priority``: the ``drain_priority`` top's DEF
  equals the base's, with no cell changed;
- the margin runs of the base, ``drain_priority``, ``min_contributors`` and
  ``timeout_status`` tops: 0 layer and 0 edge overflows with two tracks cut;
- the targets of every level: slice 29,417 placed cells (``drain_priority``
  29,529), utilization 43.7% and 57.9%, SLVT 4.4%, 0.1% and 3.2%, the spare
  counts, mix, flops and shares. Each top failed one line::

    FAIL spare_reach: every function cell within 166.8 um of a cluster (farthest rebuffer1495), at most 165 um

  ``rebuffer1495`` is a buffer of the ``scan_en`` tree that the top's repair
  placed in the channel between slices 0 and 1 at half height, 1.8 um beyond
  the reach of the strips' clusters (165 um, specification, Spare cells). It
  stands in ``signoff/pending`` and was not moved in this release.

``make enable-hold-<level>``, run by hand on the clone's databases after the
second run, found no hold buffer on a path from ``scan_en`` at the clock
tree and routing stages of all three levels.

Hand-off
--------

``make handoff-<revision>`` for each revision, on the same clone once the
second run had signed that revision off, wrote 182 files for each of ``base``, ``drain_priority``, ``min_contributors`` and
``timeout_status``, with the sign-off runs' extraction, and read every
handed-off SDC back clean::

    READBACK PASS inr_slice func: 1 clocks, 956 lines
    READBACK PASS inr_slice shift: 1 clocks, 954 lines
    READBACK PASS inr_slot_ctrl func: 1 clocks, 757 lines
    READBACK PASS inr_slot_ctrl shift: 1 clocks, 755 lines
    READBACK PASS bodrum_inr func: 2 clocks, 4285 lines
    READBACK PASS bodrum_inr shift: 2 clocks, 4282 lines

Figures
-------

From the second run's sign-off reports and our own checks. Power, drop and
every SRAM path rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - configuration
     - setup at SS
     - hold at FF
     - power
     - IR drop
     - cell area
   * - ``inr_slice``
     - +119.1 ps
     - +12.3 ps
     - 37.05 mW
     - 0.32%
     - 4,874.7 um2
   * - ``inr_slot_ctrl``
     - +209.6 ps
     - +11.7 ps
     - 1.88 mW
     - 0.17%
     - 2,335.8 um2
   * - ``inr_slice-drain_priority``
     - +119.5 ps
     - +12.3 ps
     - 37.00 mW
     - 0.31%
     - 4,883.8 um2
   * - ``bodrum_inr``
     - +95.4 ps
     - +9.0 ps
     - 155.65 mW
     - 0.28%
     - 2,141.1 um2
   * - ``bodrum_inr-drain_priority``
     - +95.4 ps
     - +9.0 ps
     - 155.42 mW
     - 0.28%
     - 2,141.1 um2
   * - ``bodrum_inr-min_contributors``
     - +96.4 ps
     - +7.7 ps
     - 155.51 mW
     - 0.28%
     - 2,180.6 um2
   * - ``bodrum_inr-timeout_status``
     - +95.3 ps
     - +7.8 ps
     - 155.51 mW
     - 0.28%
     - 2,180.6 um2

The two throughput faults
-------------------------

Both sat in the slice.

After a one-cycle shift with beats queued, the ingress locked at two beats in
three cycles. The bank arbiter issued the head beat in the first cycle in
which its bank had no write due. A beat one cycle late then issued out of the
stream's alternation, and a beat that issued five cycles before it on the
same bank refused the next one, and so on, until a pause of the source
emptied the input queue. The specification's claim that a late beat is
refused once held only after five cycles of unbroken stream. The arbiter now
keeps ``step_bank``, the bank in step with the stream, and issues a beat only
in step, or afresh when the pipeline is empty (specification, Bank parity). A
beat out of step waits one cycle, so an odd gap costs one issue cycle once.

Eight peers that send their cells peer by peer held the base to 0.77 beats
per cycle. A slot's 32 init beats came in one burst, in which the result
FIFO, popped once every four cycles, took only 8 to 16 of the previous slot's
drains, and the rest waited for a stall with all 16 slots closed. The base
still drains only in idle bank cycles, so the new credit pacer
(``rtl/inr_credit_pacer.sv``) makes such cycles at the port: while the drains
lag the ingress, it holds back input credits (specification, Ingress
pacing).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - bench figure (zero start)
     - 79d3fb2
     - target
     - CHECK
   * - odd gap, bubble before beat 1, 2 or 3 (cycles for 896 beats)
     - 1329
     - 897
     - 897
   * - odd gap, bubble before beat 5, 9 or 200
     - 897
     - 897
     - 897
   * - three-beat first cell (cycles for 895 beats)
     - 1326
     - 895
     - 895
   * - dropped one-beat cell, then a bubble
     - 1330
     - 898
     - 898
   * - peer-major order, slots 28 to 35
     - 0.7699
     - 0.85
     - 0.9606
   * - eight peers, random interleave
     - 1.0000
     - 0.98
     - 0.9881
   * - eight peers, cell-major
     - 1.0000
     - 0.85
     - 1.0000
   * - one peer, egress bound
     - 0.2500
     - 0.25
     - 0.2500
   * - ``drain_priority``: hold stream with odd pauses (least trial)
     - 0.6765
     - 0.85
     - 0.9595
   * - ``drain_priority``: longest drain wait, one-beat / three-beat / whole
       cells / bank 1
     - 8 / 5 / 4 / 4
     - at most 4
     - 4 / 4 / 4 / 4
   * - ``drain_priority``: holed stream
     - 896
     - 896
     - 896

The figures before the change are from the new tests run on 79d3fb2. The
random interleave falls from 1.0000 to 0.9881 because pacing also starts
where drains would have caught up on the init beats of a later slot; it stays
above the 0.98 that the derivative's target asks of it.

The pacer's rule
----------------

The first pacer counted eight beats of lag per drain and began at 192. The
bench's peer-major stream reached 0.91 over slots 40 to 100, but an
independent reading of the plan showed that this only held the backlog of
drains where it stood when pacing began, and a stream of 204 slots, run
outside the bench on a copy of its scheduler, fell to 0.80 over slots 150 to
200 as the closed slots took up all 16. Each drain now pays off six beats,
so paced drains run ahead of the ingress by a third, and pacing starts at
240. The same long stream then held 0.96 over slots 40 to 100 and 150 to
200. The variants tried on that stream, before the bench's tests existed:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - lag rule
     - slots 40 to 100
     - slots 150 to 200
     - random, 24 slots
     - random, slots 60 to 110
   * - ready beats, -8, from 192
     - 0.913
     - 0.800
     - 0.997
     -
   * - every beat, -8, from 128
     - 0.962
     - 0.933
     - 0.991
     -
   * - ready beats, -6, from 192
     - 0.960
     - 0.960
     - 0.987
     - 0.985
   * - ready beats, -6, from 240 (kept)
     - 0.960
     - 0.960
     - 0.988
     - 0.984
   * - no pacing
     - 0.776
     -
     - 1.000
     - 1.000

These runs used a copy of the bench with a longer scheduler and are not part
of the repository; the kept rule's bench figures are those of the table above.

Layout of the mended slice
--------------------------

The slice was laid out again from its RTL; its pins, macros, grid and
outline follow the same scripts. The first layouts of the mended base
stopped in the top's global route, once after the repair and once before
it, with one gcell edge over its adjusted capacity by one track below slice
0's south pin edge::

    violation type: Vertical congestion
        srcs: net:_02887_ net:_02889_ net:clknet_leaf_0_clk net:net1392 net:net7821
        comment: capacity:7 usage:7 congestion:1
        bbox = (73.5300, 7.4100) - (74.1000, 7.9800) on Layer -

The nets are those of slice 0's ``drain_credit``, ``in_credit``,
``scan_en``, ``rst_n`` and ``clk`` pins. A dump of the router's capacity for
the gcell row below the slices showed M3 and M5 taken everywhere but at the
pin tracks and M7 down to three free tracks between the NIC's, and the net
from each partition's own clock buffer, about 2 um long, took three tracks
under the tree's double-spacing rule. Two trials:

- ``clk`` alone on M5, beside the command pins: the top routed, but its
  margin run overflowed at every slice's clock pin (4 layers, 4 edges),
  because the clock net then crossed on M7 beside the NIC's tracks;
- the five partition clock nets without the tree's rule, pins as before
  (kept, 0f79763): the top routes clean, and the margin runs of the base,
  ``drain_priority`` and ``min_contributors`` tops have no overflow.

The ``timeout_status`` patch then stopped on the ``min_contributors`` top::

    Error: spare_patch.tcl, 358 spare patch: _00065_ and its buffered copies all run above M4

``_00065_`` is QN of the APB ID select register, which that top routes on
M5. The patch may not touch M5, so it now takes the output of the inverter
that the base already hangs on that net, where that output stays low, and
turns it back with a spare inverter (d00671c): 17 spares and 34 nets, routed
with no violation, and its comparison with the held layout passes.

Tests and mutants
-----------------

The new tests were written from the specification and the interface note,
without the RTL, and each was seen to fail on 79d3fb2 (table above). The
sign-off command takes at most twelve runs, so they join existing runs:
``fullrate_dr1`` (odd gaps, short-cell starts, one row of result room),
``slots_dr7_dr11`` (peer-major order on a continuous scheduler), ``workload``
(the three arrival orders) and, in the revisions, ``drain_priority`` (the
hold stream with odd pauses).

The mutation check of the development build at f15a170 left these
survivors, within the bars at every configuration:

- top, 90 and 97: the adder's leading-zero count, proved harmless by ``make
  prove-mutants`` as before;
- top, 21 (before f15a170): ``drain_ready``'s result room weakened from two
  rows to one. The ``fullrate_dr1`` part added in f15a170 lets exactly one
  egress row out while 448 beats stream past a waiting drain and requires
  448 cycles; the design takes 448 and the survivor 452;
- slice, 23: the drain queue's entry 1, row bit 1, stuck at 0, the mutant
  that ``make prove-mutants`` proves harmless (25 in the earlier draw);
- slice and ``drain_priority`` slice, 109: the pacer's payoff of six beats
  taken only from a lag above 14 rather than above 6. It moves the start of
  pacing by at most eight beats after a drain that issued at a lag of 7 to
  14, and no figure of the bench moves under it (peer-major 0.9606, random
  0.9881 on the simulator). No test catches it;
- ``drain_priority`` slice, 9: the return of held credits stuck off. Under
  the revision a ready drain waits at most four cycles, so the lag never
  reaches the pacer's limit and no credit is ever held (specification,
  Drain priority); the mutant cannot change an output there, but no proof
  was run for it.

- revision tops, 22: the lag's clear on ``rst_n`` lost. The drain queue is
  empty after every reset, and an empty queue clears the lag too, so the
  mutant changes no output; no proof was run for it.

The release run's mutation checks drew the same survivors at the slice and
the ``drain_priority`` slice, and 90, 97 and 22 at the tops. ``make
prove-mutants`` passes at 95e1273.

Weaknesses
----------

- Total power is over its target at the base and at every revision (above).
- The top's spare reach misses its 165 um by 1.8 um at one buffer of the
  ``scan_en`` tree in a channel (Own checks).
  The slices' extra wire was not traced to a cause, and no attempt to
  reduce it was made.
- The random interleave reads 0.9859, below release 2.1's 1.00, within its
  0.98 target.
- The bench measures peer-major order over eight slots once the base's
  backlog has settled; the 204-slot stream that showed the first pacer's
  decay is not part of the bench.
- The revision's hold-stream test found the earlier arbiter's lock only with
  odd source pauses in windows one or two cycles wide.
- Mutation survivors 109, 9 and 22 have no test (Tests and mutants).
- Where every copy of a net that ``timeout_status`` taps runs above M4 and
  no inverter of it stays low, the metal-only patch stops.
