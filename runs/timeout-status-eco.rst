Timeout status as a metal-only ECO
==================================

The timeout_status revision is laid onto min_contributors' routed top in metal alone
(``make eco-timeout_status``, ``mk/eco_metal.mk``). The patch stage wires spare cells into
the new logic, the routing stage routes only the nets whose pins it changed, on M2 to M4
with every other net held as special wiring, and finishing writes the DEF, GDS, netlist and
SPEF from the spliced DEF without fill or placement. The gates are derived in the
specification, section Timeout status.

Release 2.1 build
-----------------

On the release 2.1 base (spare clusters with a BUFx4f each, built from commit 649caa8 with
the ECO route fix that followed it) ``make eco`` built the revision on the min_contributors top. Sixteen spares were
used, all named in ``spare_patch.spares.txt`` of the ECO folder::

    spare patch: logic in spare_07, timeout_written from spare_05 through spare_05_bufx4f_1 spare_04_bufx4f_1 spare_03_bufx4f_1 spare_08_bufx4f_1
    spare patch: 16 spares used, 33 nets changed
    route: 16716 nets held with 287954 shapes, 33 nets to route
    route: 0 violations after routing
    finish: 0 cells added, 0 removed, 0 moved, 0 resized, moved and resized 0.00% of 15445
    compare: PASS

The flop and eleven gates of cluster 07 (west strip, beside the APB registers) hold the
register, its clear and the two read bits. The NOR2 of cluster 05 (north strip, 61 um
from the event queue's registers) forms ``timeout_written``, which the BUFx4f of
clusters 05, 04, 03 (north strip) and 08 (west strip) carry to cluster 07. The long nets,
from the finished DEF's comparison (lengths in um; every net of the patch stays on M2 to
M4, with vias V1 to V3 only):

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - net
     - length
     - layers
   * - ``eco_timeout_written_1`` (05 to 04)
     - 158.7
     - M2 3.4, M3 15.9, M4 139.4
   * - ``eco_timeout_written_2`` (04 to 03)
     - 143.8
     - M3 1.0, M4 142.7
   * - ``eco_timeout_written_3`` (03 to 08)
     - 122.7
     - M3 58.5, M4 64.2
   * - ``eco_timeout_written`` (08 to 07)
     - 106.9
     - M2 0.1, M3 103.3, M4 3.4
   * - QN of ``rec_q[28]`` (``_01178_``), a reset copy (``net6245``)
     - 73.1, 68.1
     - M2 to M4
   * - the other 27 nets
     - 0.4 to 32.7
     - M2 to M4

Worst path through the new nets, flow timing on the extracted finished top:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - through
     - setup at SS
     - hold at FF
     - endpoint
   * - ``timeout_written`` chain, next state
     - +200.9 ps
     - +50.5 ps
     - flop D
   * - clear and hold
     - +687.6 ps
     - +50.5 ps
     - flop D
   * - ``execute``, read select
     - +696.0 ps
     - +45.9 ps
     - ``access_rdata[1]``
   * - ``timeout_seen``
     - +838.0 ps
     - +62.7 ps
     - ``access_rdata[1]``
   * - read bit 0, read bit 1
     - +485.2, +461.4 ps
     - +64.2, +45.9 ps
     - ``access_rdata[0]``, ``[1]``

The whole top reads setup +91.3 ps at SS and hold +5.3 ps at SS and +2.7 ps at FF in the
flow, as min_contributors' top did before the patch. The sign-off runs of this build are
in the runs table. The sections below record the development builds that led here.

Development builds
------------------

We first ran it on a development copy of min_contributors' top as ``make eco`` wrote it at
08:47, with the drain_priority slice and the base controller that it was built on. That
top still has the first spare grid: three clusters in the south strip, five in the north
strip (05 over the event queue) and two in the west strip (08 beside the APB registers, 09
above it). The stages ran from make with the start database and the partition views
taken as they were (``-o``).

Spares and nets
~~~~~~~~~~~~~~~

Sixteen spares were used: the flop and ten gates of cluster 08, the NOR2 of cluster
05, and the AND2x2 of clusters 05, 04, 03 and 09 as repeaters::

    spare patch: logic in spare_08, timeout_written from spare_05 through spare_05_and2x2_1 spare_04_and2x2_1 spare_03_and2x2_1 spare_09_and2x2_1
    spare patch: 16 spares used, 33 nets changed
    spare_patch: 0 cells added, 0 removed, 0 moved, 0 resized, moved and resized 0.00% of 16721

The base already hangs inverters on the QN of ``access_ack``, ``select[3]`` and
``wdata_q[1]``, so only ``write_q`` took a spare inverter. The core reset is tapped at
``net2599``, the buffer of the reset tree that also serves ``framing_error``, and
``decoded`` at its slew buffer's output ``net7212``.

The 33 changed nets as routed, from the comparison of the finished DEF (lengths in um):

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - net
     - length
     - layers and vias
   * - ``eco_timeout_written_0`` (NOR2 to AND2x2, cluster 05)
     - 0.2
     - M2 0.2; V1 3
   * - ``eco_timeout_written_1`` (05 to 04)
     - 128.2
     - M2 1.3, M3 14.1, M4 112.8; V1 3, V2 10, V3 82
   * - ``eco_timeout_written_2`` (04 to 03)
     - 115.5
     - M2 0.1, M3 1.4, M4 114.0; V1 3, V2 2, V3 12
   * - ``eco_timeout_written_3`` (03 to 09)
     - 107.9
     - M2 0.1, M3 58.6, M4 49.1; V1 3, V2 2, V3 2
   * - ``eco_timeout_written`` (09 to 08)
     - 106.8
     - M2 0.2, M3 103.0, M4 3.7; V1 2, V2 6, V3 6
   * - ``eco_execute``, ``eco_execute_n``
     - 1.0, 1.4
     - M2 to M4
   * - ``eco_timeout_clear``, ``eco_timeout_hold``, ``eco_timeout_next``
     - 2.9, 1.3, 0.9
     - M2 to M4
   * - ``eco_timeout_seen``, ``eco_read_select``
     - 0.2, 0.4
     - M2, M3
   * - ``eco_read_data_0``, ``eco_read_data_1``
     - 8.3, 9.0
     - M2 to M4
   * - ``eco_u_apb_regs_write_q`` (spare inverter)
     - 1.3
     - M4 1.3
   * - old D nets of ``access_rdata[0]``, ``[1]``
     - 8.1, 8.4
     - M2 to M4
   * - QN of ``rec_valid_q`` (``_02625_``), ``rec_q[28]`` (``_01178_``)
     - 33.5, 46.7
     - M2 to M4
   * - QN of ``select[0]``, ``select[3]``, ``write_q`` and the flop's QN
     - 13.8, 9.3, 7.8, 2.4
     - M2 to M4
   * - true ``access_ack``, ``select[3]``, ``wdata_q[1]``; ``net7212``
     - 11.2, 9.4, 12.7; 14.6
     - M2 to M4
   * - core reset ``net2599``
     - 14.0
     - M2 1.1, M3 8.8, M4 4.1; V1 17, V2 17, V3 18
   * - tie nets of clusters 03, 04, 05, 08, 09
     - 3.9 to 5.7
     - M2 to M4

No net of the patch uses M1 for more than pin access, and none has wire or a via above
M4.

New paths
~~~~~~~~~

Worst path through each new net, flow timing on the extracted finished top:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - through
     - setup at SS
     - hold at FF
     - endpoint
   * - ``timeout_written`` chain
     - +80.8 ps
     - +259.6 ps
     - flop D
   * - ``eco_timeout_next``
     - +80.8 ps
     - +49.8 ps
     - flop D
   * - ``eco_timeout_clear``, ``eco_u_apb_regs_write_q``
     - +716.6 ps
     - +79.7 ps
     - flop D
   * - ``eco_timeout_hold``
     - +716.6 ps
     - +49.8 ps
     - flop D
   * - ``eco_execute``, ``eco_execute_n``
     - +682.6 ps
     - +74.6 ps
     - ``access_rdata[1]``
   * - ``eco_read_select``
     - +682.6 ps
     - +60.3 ps
     - ``access_rdata[1]``
   * - ``eco_timeout_seen``
     - +835.5 ps
     - +64.5 ps
     - ``access_rdata[1]``
   * - ``eco_read_data_0``
     - +492.4 ps
     - +63.9 ps
     - ``access_rdata[0]``
   * - ``eco_read_data_1``
     - +475.6 ps
     - +60.3 ps
     - ``access_rdata[1]``

The whole top reads setup +66.7 ps at SS and hold +8.0 ps at FF, against +67.3 and +8.0 ps
on min_contributors' top, with no transition, load or fanout over its limit.

The repeaters came from two failed trials on the base top of the same grid. A NOR2x1 that
drove the whole 440 um missed setup at SS by 154 ps, with 606 ps from the NOR2's output to the AO22's.
Inverters of clusters 04, 03 and 09 in steps of about 110 um missed by 260 ps, and three
of their inputs were over the 320 ps transition limit (513 ps at the first). The x1 cells
cannot drive such steps at SS. The AND2x2, the strongest cell of a cluster, can.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - router, scratch session and the spliced DEF
     - 0 violations, 0 violations
   * - own comparison (``flow/eco/spare_compare.py``)
     - PASS: 723,554 components, 1,171 pins, special nets and vias unchanged; 0 nets
       changed on M5 to M7 and V4 to V6; 33 nets changed below, all of the patch
   * - sign-off frozen
     - PASS, 11 of 11 items (base_layers, pins, pin_order, outline, ports, M5, M6, M7,
       V4, V5, V6 with 0 changes); cells added, removed, resized, moved 0; nets rerouted 33
   * - sign-off equiv against the patched synthesis
     - PASS, 6 of 6 items; 2,715 of 2,715 registers' next states
   * - sign-off slack
     - PASS, 39 of 39 items; setup +63.4 ps, hold +10.2 ps
   * - own equivalence against the patched RTL
     - equivalent, 6 s
   * - scan shift
     - 40 chains pass

The sign-off lines (``--only frozen,equiv,slack -j 3``)::

    PASS  frozen       11 of 11 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  slack        39 of 39 items passed, 418 s

The comparison was seen to fail on a copy of the finished DEF with one spare inverter
moved by one site and one M5 segment moved by 36 nm (``compare: FAIL (components differ;
wiring changed on held layers)``). The own equivalence first ended undecided after 330 s
(exit 2): the spare flop keeps its name, and the checker found no partner for it. The
checker's copy of the netlist now renames it to the register that synthesis made for
``timeout_seen`` (``spare_08_flop_clk u_apb_regs.timeout_seen$_DFFE_PP_``), and the proof
then took 6 s. The renaming step fails on a register that synthesis did not make and on a
spare that the netlist lacks.

On the rebuilt top
~~~~~~~~~~~~~~~~~~

Since the development copy was made, the top's north strip takes four clusters clear of its
middle eighth, so the numbers change (west strip 07 and 08, north strip 03 to 06). The
stages find registers, clusters and the reset by query, and we ran them unchanged on the
rebuilt base top of 09:07 as a stand-in. Three causes came out, of which two are mended:

- Tapping a net with wire on M5 loses that wire. Routing every tapped net again on M2 to
  M4 stopped on the reset net ``net8464``, and keeping such nets' wires for the router to
  add a branch failed the comparison, because the router dropped their M5 segments. A
  source is now the nearest of its buffered copies with no wire above M4.
- The queue's cluster was chosen by a weighted distance, which took cluster 04, 98 um from
  the event queue. The router left 57 violations there, 56 of them shorts on M4 in the north strip, and the QN
  of ``rec_q[28]`` reached 435 ps of transition. The cluster nearest the two registers
  (05, 61 um) routes clean.
- Not mended: no net of the reset tree near the APB registers stays below M5 there, so
  the reset is tapped at the tree's root net ``_03304_`` beside the controller. Routed
  again with the branch, that net is 302 um long, and the transition reaches 719 ps at
  the AO22's reset pins and 358 to 410 ps at the root's own four loads, against 320.

With the first two mended the rebuilt base top patches, routes with 0 violations, passes
the comparison, and reads setup +46.9 ps at SS on the ``timeout_written`` path, but with
those six transitions over the limit. The reset tap must be cured before a sign-off of the
rebuilt top, for example by repeating it through the spare AND2x2 of the south and west
strips, or by a reset copy kept below M5 beside the west-strip clusters. This trial ran on
the base top of 09:07, since min_contributors had not yet been laid out on the new grid,
and a later rerun was void because the partitions' views were rebuilt under it.

A last trial ran on the base top of 09:47 with copies of the partition views that it was
built on. There a reset copy below M5 lies beside the APB registers (``net2546``), so the
reset branch is short, and routing (0 violations) and the comparison pass. The pulse does
not meet timing, however. The north strip's clusters now sit 142 um apart, and the chain
reads::

    finish: ss setup WNS -52.1 TNS -52.1, hold WNS 16.5 TNS 0.0 ps
    new path: eco_timeout_written      ss max slack -52.1 ps from u_event_queue.rec_q[28]$_DFF_P_/QN to spare_07_flop_clk/D
    spare_04_and2x2_1/A                   320.00  359.83  -39.83 (VIOLATED)

The steps from cluster 05 to 04 and from 04 to 03 are routed at 152.8 and 145.7 um,
nearly all on M4, which is more than an AND2x2 drives at SS within the transition limit.
No cell of the present mix can span them. A stronger buffer in each cluster's mix, or a
fifth cluster in the north strip's middle eighth, would be needed before timeout_status can
be signed off on the rebuilt top. This is a limit of the spare grid, not of the patch,
which found the new clusters, tap and route by query unchanged.

On the top of release 2.4
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's credit pacer changed after release 2.3, so the base and
min_contributors' top were laid out again, and the patch met two nets that it
could not use as before.

- The min_contributors inverter that drives ``access_rdata[0]``'s D pin now
  reaches it over 1.1 um of M5. The patch moved that pin onto its new gate, so
  the net lost a pin and had to be routed again, and the routing stage
  stopped::

      Error: spare_route.tcl, 69 route: eco_min_contributors_net142 has wire on M5, which the patch may not change

  A first mend took the old level back through a spare inverter and drove the
  base inverter's input through another. The logic cluster's two inverters
  were taken, so both came from cluster 08, 100 um away, and the read path
  missed setup by 235.6 ps at SS. The patch now leaves that net alone and forms
  the complement of the new bit in cluster 07's AO32 (``~D0 | execute &
  select[0]``), on the base inverter's input net (16.3 um) and a new net to
  that input (14.1 um). The true ``select[0]`` comes from an inverter that the
  base already hangs on its QN.
- The nearest reset copy with no wire above M4 is ``net1290``, driven from
  the south strip 310 um from the cluster, and the AO22's reset pins read
  331 ps of slew against 320 ps. A source driven more than 150 um away now
  passes through the BUFx4f of each cluster that brings it nearer, here
  cluster 00's in the south strip (``net1290`` 191.1 um to it, then
  ``eco_core_reset_1`` 151.3 um to cluster 07).

The patch then used 17 spares and changed 36 nets, and the comparison found 0
nets changed on M5 to M7 and their vias::

    spare: spare_00_bufx4f_1    BUFx4f_ASAP7_75t_R     eco_core_reset_1
    spare: spare_07_ao32x1_1    AO32x1_ASAP7_75t_R     eco_read_data_0_n
    spare patch: 17 spares used, 36 nets changed
    route: 0 violations after routing
    finish: ss setup WNS 96.5 TNS 0.0, hold WNS 10.3 TNS 0.0 ps
    new path: eco_core_reset_1         ss max slack 314.6 ps from u_reset_pipe.stage_rst_n[2]$_DFF_P_/QN to spare_07_flop_clk/D
    new path: eco_read_data_0_n        ss max slack 353.9 ps from u_apb_regs.select[5]$_DFFE_PP_/QN to u_apb_regs.access_rdata[0]$_DFFE_PP_/D

The finish stage reported no transition over its limit, and the sign-off
command's electrical check passed on it in the release 2.4 run, which closes
the slew miss of release 2.3 (``runs/release-2.4.rst``).

Bench and proof
---------------

The bench run ``timeout_status`` reads STATUS and ID at the APB port alone, since the
sign-off design check forbids a bench that reaches inside ``dut``. It checks the reset
value after ``rst_n`` and after a second core reset taken while the bit is 1, that
``presetn`` keeps the bit, the set by a timeout record with egress and events held (the bit
reads 1 while the event waits on ``evt_data``), no set by complete slots, clears by bit 1
alone with framing_error cleared by bit 0 alone, the slot count and the other registers
unchanged, and ID 0x4252_0002.

In the sweep, a timeout slot closes behind 44 rows of two complete slots with egress
stalled, so its record is written a fixed number of cycles after egress resumes. The
clearing write is issued at a fixed pclk edge, and egress resumes 14 to 45 clk cycles
after the same reference, one cycle per trial. Each trial reads STATUS once all has
drained. Bit 1 must read 0 in the early trials and 1 from some trial on, with both
present and no 0 after a 1. In Verilator the step lies at 25 cycles, and in the simulator
at 34, because the clear takes effect about one pclk cycle later there::

    timeout_seen after the clear, egress resumed after 14 to 45 cycles: 00000000000111111111111111111111

The ports show neither the record's write nor the clear's cycle, so the run checks the
order and that the bit holds, but it cannot tell which trial put the two in the same
cycle. The same-cycle rule therefore rests on the proof. ``make prove-timeout-status``
(a prerequisite of ``prove-mutants``) runs four ABC PDR jobs on the patched copy, with
every input free and counterexamples replayed on z3:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - job
     - checks
     - verdict
   * - ``timeout_seen``
     - ``inr_apb_regs``: after a cycle with ``rst_n`` low the bit is 0, with a set and a
       clear it is 1, with a set alone 1, with a clear alone 0, else it holds
     - proved (PDR 0.03 s)
   * - ``timeout_seen_clear_wins``
     - the same, with the clear in front of the set
     - fails on ``set_wins``
   * - ``timeout_seen_queue``
     - ``inr_event_queue``: ``timeout_written`` is high in exactly the cycles whose edge
       stores a record with timeout set
     - proved (PDR 0.11 s)
   * - ``timeout_seen_queue_late``
     - the same, with ``timeout_written`` a cycle late
     - fails on ``not_written``

The whole target takes about 8 s. The hand mutants of the RTL patch were run on the new
run in the simulator from zero and random starts, and on the proofs. The first three
only move the step by a cycle from the patched RTL's 34 (25 in Verilator), which the
bench cannot judge:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - mutant
     - bench run
     - proof
   * - clear wins over set
     - passes (step at 35, Verilator 26)
     - fails, ``set_wins``
   * - set one cycle late
     - passes (step at 33, Verilator 24)
     - fails, ``not_written``
   * - set one cycle early
     - passes (step at 35, Verilator 26)
     - fails, ``not_written``
   * - not sticky; any STATUS write clears; set on the event's transfer; reset value 1;
       set by every record; set on the port register's load; cleared by bit 0; set by
       complete records
     - fails
     - fails
   * - ID unchanged; bit 1 read from bit 0; framing_error cleared by bit 1; bit 1 in
       every register
     - fails
     - passes (outside the proof)

What was run on the revised patch:

- ``make eco-sim-timeout_status`` in Verilator: every base run, the drain path bench,
  ``drain_priority``, ``min_contributors`` and ``timeout_status`` pass from zero and
  random starts (8.4 s for the zero start).
- ``signoff run signoff/bodrum_inr.timeout_status.toml --only lock,design,bench -j 3``::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 10 s
      PASS  bench        16 of 16 items passed, 104 s

- ``make eco-sim-timeout_status-unpatched``: ``timeout_status`` fails from both starts
  without the RTL patch.
- ``make prove-timeout-status`` and ``make prove-mutants`` (all 13 jobs, 1 min 52 s).
- The hand mutants in the simulator, the first three also in Verilator. The proofs cover
  neither the read path nor framing_error, and the mutants were not run at gate level.

Not run
-------

- Gate-level runs of the bench's mutants; the hand mutants ran on RTL only.
- The proofs cover neither the read path nor framing_error, which the bench covers.
