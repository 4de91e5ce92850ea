Revisions as ECOs
=================

Both revisions are laid onto the base's routed databases by ``make eco``
(``flow/eco/``): synthesis of the patched sources, the functional patch, placement of
the new cells with every base cell locked, repair limited to the patch, incremental
global and detailed routing, finishing and, for the slice, its views. The base layouts
were built from the same inputs as the closing run's, and their flow figures are the same.
The figures below
come from the flow's own reports of ``make eco`` at commit e3f5ab7 and from the
equivalence and scan targets of ``mk/eco_flow.mk``.

drain_priority on the slice
---------------------------

The patched arbiter changes the issue condition of the head beat, so 111 of the slice's
13,508 register and port endpoints changed function, among them the four new phase
flops. The planner copied their cones (511 cells) into the routed slice and removed the
551 cells that fed only the old ones. The new flops hang on one leaf net of the clock
tree, 2.4 um away, and join the nearest chain.

Before repair the patch missed setup at SS by 91 ps, on cells placed where the old cone
had been but not yet sized. Repair added 32 buffers and resized 333 of the patch's own
cells, and routing then matched the base.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base slice
     - drain_priority
   * - setup at SS (flow, extracted)
     - +42.1 ps
     - +42.1 ps
   * - hold at FF (flow, extracted)
     - +10.2 ps
     - +10.2 ps
   * - cells added, removed
     -
     - 543, 551
   * - base cells moved, resized
     -
     - 0, 0 (0.00% of 34,680)
   * - router violations
     - 0
     - 0
   * - equivalence with the patched RTL
     -
     - equivalent, 21 s
   * - scan shift
     - 8 chains
     - 8 chains pass (797 to 801 flops)

The top keeps every cell of the base under this revision. A retiming stage
(``flow/eco/5_retime.tcl``) reads the base's routed top with the revised slice's views,
times it, and writes it out as the revision's own database with the revised slice's GDS
merged in. On the revised views the top reads setup +81.5 ps at SS and hold +8.7 ps at FF,
the same as on the base's views, so nothing needed mending::

    retime: setup 81.5 ps at ss, hold 8.7 ps at ff
    finish: 0 cells added, 0 removed, 0 moved, 0 resized, moved and resized 0.00% of 16327

The first whole run of ``bodrum_inr-drain_priority`` named the base's DEF as both the
layout and the frozen start, and the frozen check stopped with ``frozen.start is the final
layout itself``. The second named the retimed DEF, which is a separate file but equal to
the base's byte for byte, and the check stopped with the same message. The command
compares the files' content and cannot judge a level that a revision leaves as it is. The
item stands in ``signoff/pending`` with a ``tool:`` reason, and ``make
check-unchanged-drain_priority`` stands in: the two DEFs must be equal and the retiming
stage must have counted no changed cell. That check was seen to fail on the changed slice
and on a count of three moved cells planted in the stage's record.

min_contributors on the top
---------------------------

The first run failed. Placement left setup at -314 ps, repair added 1,011 cells, global
routing overflowed by 3,085 and detailed routing ended with 5,404 violations, so
extraction refused the layout::

    route: 5404 violations after detailed routing
    [ERROR RCX-0577] 1095 faults of the layout; no parasitics are kept.

Two causes were found. The revision's compare and mux stood between the controller's
drain outputs and the top's command register, so a partition output that arrives about
600 ps after the clock met logic before its register (worst path
``u_slot_ctrl/cmd_drain_row[4]`` to ``u_cmd_pipe.cmd_drain_k[3]``). The drain field now
enters a register stage of its own first (specification, section Minimum contributors).
Second, the patched synthesis had named two one-bit registers with each other's kind tag
(``$_SDFF_PP0_`` against ``$_DFF_P_``), so the planner took them for one removed and one
new register and marked 164 endpoints as changed, 129 of them in the request queue. The
planner now pairs registers whose names differ only in that tag. With the MIN_K read moved
first in the read mux, 22 endpoints changed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base top
     - first run
     - final run
   * - endpoints changed
     -
     - 164
     - 22
   * - patch cells added, removed
     -
     - 343, 410
     - 186 (53 flops), 8
   * - repair cells added
     -
     - 1,011
     - 200
   * - setup at SS before repair
     -
     - -314 ps
     - -547 ps
   * - global-route overflow
     - 0
     - 3,085
     - 19
   * - router violations
     - 0
     - 5,404
     - 0
   * - setup at SS, routed
     - +81.5 ps
     - not extracted
     - +85.4 ps
   * - hold at FF, routed
     - +8.7 ps
     - not extracted
     - +8.4 ps
   * - base cells moved, resized
     -
     -
     - 0, 0 (0.00% of 16,327)
   * - equivalence with the patched RTL
     -
     -
     - equivalent
   * - scan shift
     - 40 chains
     -
     - 40 chains pass

The -547 ps before repair is on the long nets between the strips, which are unbuffered
until repair. About 160 of the 200 repair cells are slew buffers on those nets.

Sign-off of the revisions
-------------------------

``inr_slice-drain_priority`` (commit e3f5ab7 and the layouts above) gave SIGNOFF PASS,
29 checks passed, with the frozen check finding no change to ports, pins, pin order,
outline or clock tree, and the goal on moved and resized cells at 0.00%::

    SIGNOFF PASS inr_slice-drain_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - base slice
     - drain_priority
   * - setup at SS, hold at FF
     - +54.3 ps, +7.9 ps
     - +54.2 ps, +7.4 ps
   * - cells added, removed, moved, resized
     -
     - 543, 551, 0, 0
   * - utilization, IR drop
     - 44.4%, 0.36%
     - 44.4%, 0.36%
   * - eight-peer throughput (workload, least run)
     - 1.00
     - 0.954, 0.933
   * - mutants caught (all, control)
     - 96.7%, 100%
     - 96.7%, 95%

The revision's mutants left a new survivor, the arbiter's ``drain_phase[2]`` flop
inverted, which makes bank 1 hold after one refusal instead of three. Data stay right and
every throughput bound held, so the ``drain_priority`` run gained a second part: a one-peer
slot drains while a five-peer slot's cells arrive with a one-cycle hole after their first
beat, and the port must take all 768 beats in 896 cycles (beats plus holes). The revision
passes from both starts. The mutant, planted by hand in a copy, fails from both::

    BENCH FAIL cycle 5037: stream with holes took 768 beats in 1106 cycles, expected 768 in 896

The expected count rests partly on simulation: that no drain is forced follows from the
rule of three refusals, but that the slices keep pace with this stream with its odd holes
was seen in the run, not derived cycle by cycle. The drain queue bit that also survives on
the base remains.

The revised tops were then signed off whole, on the layouts above and the bench before
that second part (commit e77c5d2 holds the configurations as run)::

    SIGNOFF PASS bodrum_inr-min_contributors: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL bodrum_inr-drain_priority (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - ``drain_priority`` top
     - ``min_contributors`` top
   * - setup at SS, hold at FF
     - +70.3 ps, +8.7 ps
     - +66.8 ps, +8.2 ps
   * - frozen check
     - stops: start equal to the final layout
     - 6 of 6, 53 added flops on clock leaves allowed by ``except``
   * - moved and resized cells (goal at most 2%)
     - no figure (see above); 0 by the retiming stage
     - 0.00%
   * - power
     - 155.6 mW
     - 155.7 mW
   * - mutants
     - pass; survivors 90 and 97 are the adder's, proved equivalent
     - the same

The failures of the ``drain_priority`` top are the frozen check and the goal that reads its
figures, described above and listed in ``signoff/pending``. Flat timing of
``min_contributors`` across the hierarchy on these runs' netlists gave setup +50.4 ps at
SS and hold +8.2 ps at FF (``make check-flat-timing-min_contributors``). Every figure above
rests on the SRAM's typical-only view.
