Sign-off of the top
===================

The top was rebuilt on the routed partitions' views (slot controller with
its output slew limit) and taken through a whole run of the sign-off command
at commit 2853c3c, beside the partitions' own whole runs. It routed with no
violation and met setup and hold at every corner. Four checks failed:

- ``structure``: 28 constant outputs (the reserved bits of the event and the
  egress descriptor) and 81 unread inputs (the reserved bits of the
  descriptor and the request, the APB byte offset and the upper half of APB
  write data) were not listed. They are listed now with that reason, and a
  run of ``structure`` alone passes (7 of 7).
- ``crossings``: the 62 crossings of the APB bridge were not listed. The
  request and acknowledge are now listed as synchronizers and the held
  address, data and response as qualified by them, and a run of
  ``crossings`` alone passes (6 of 6).
- ``levels``: the partitions' own whole runs had failed ``record``.
- ``record``: the top had no recorded figures. A run of the placement,
  slack, power, routing, bench, constraint, exception, crossing and
  equivalence checks with ``--record`` (all passing) has written 15 since.

The top's DRC took 74 minutes over 267 windows with three whole runs side by
side.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 50 s
   FAIL  structure    4 of 6 items passed, 55 s
           fail constant_output: 28 constant outputs not listed under [[allow]] what = "constant_output": evt_data[30], evt_data[31], evt_data[44], evt_d
           fail unread_input: 81 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[16], apb_pwdata[1
   PASS  design       14 of 14 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   FAIL  crossings    2 of 3 items passed, 142 s
           fail unlisted/func: 62 crossings with no [[crossing]] entry: u_apb_regs.access_ack (clk) to u_apb_slave.u_ack_sync.meta (pclk), u_apb_regs.acc
   PASS  placement    4 of 4 items passed, 187 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  rtl          6 of 6 items passed, 551 s
   PASS  parasitics   3 of 3 items passed, 715 s
   PASS  electrical   13 of 13 items passed, 726 s
   PASS  slack        39 of 39 items passed, 728 s
   PASS  corners      11 of 11 items passed, 731 s
   PASS  routing      6 of 6 items passed, 890 s
   PASS  coverage     3 of 3 items passed, 912 s
   PASS  bench        15 of 15 items passed, 916 s
   PASS  macros       11 of 11 items passed, 938 s
   PASS  power        4 of 4 items passed, 985 s
   PASS  lvs          7 of 7 items passed, 1026 s
   PASS  clocks       16 of 16 items passed, 1051 s
   PASS  constrained  19 of 19 items passed, 1051 s
   PASS  exceptions   3 of 3 items passed, 1051 s
   PASS  sdc          21 of 21 items passed, 1052 s
   PASS  gatesim      22 of 22 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 2753 s
   PASS  drc          3 of 3 items passed, 4417 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail inr_slice: no run of its own has judged this GDS; see 'signoff help levels'
           fail inr_slot_ctrl: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bodrum_inr (not signed off): 26 passed; failed: structure, crossings, levels, record; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - top
   * - placed cells of the top's own logic
     - 16,497
   * - setup slack (func, SS)
     - +44.8 ps
   * - hold slack (FF)
     - +13.2 ps
   * - clock skew, port skew
     - 36 ps, 24 ps
   * - clock pin slew, TT
     - 26 ps
   * - power of the top's own cells (workload)
     - 5.4 mW
   * - static IR drop
     - 0.30% (share 1.0%)
   * - router violations, DRC
     - 0, 0
   * - lines, branches covered (whole design)
     - 100%, 99.7%
   * - mutants caught (all, control)
     - 100%, 90%
   * - eight-peer throughput
     - 1.00 beats per cycle

Flat timing across the hierarchy (``make check-flat-timing``, from the three
runs' netlists and parasitics) gives +44.6 ps setup at SS and +10.5 ps hold
at FF in ``func``, and +4.5 ns setup and +10.5 ps hold in ``shift``. No path
among the 2,000 worst crosses a partition's edge with less slack.
