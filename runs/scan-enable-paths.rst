Scan enable in the flow
=======================

The functional mode holds ``scan_en`` at 0 by case analysis and the shift
mode at 1, so no mode times a path from it. The flow frees the port in its
own reading of the constraints, so that repair builds its buffer tree, and
gave it a zero input delay on the ideal clock with setup false. Once the
tree stood, its hold showed up in the flow's reports as misses that no mode
has. At the clock tree stage of the release 1.0 layouts::

    inr_slice      [INFO RSZ-0046] Found 109 endpoints with hold violations.
                   worst -188.126 ps at u_drain_queue.head_row\[1\]$_DFF_P_/SE
    inr_slot_ctrl  worst -174.162 ps at u_timer.g_slot\[12\].remaining\[1\]$_DFF_P_/SE
    bodrum_inr     worst -266.822 ps at u_egress.row_data\[0\]$_DFF_P_/SE

First attempt: enable paths false in the flow
---------------------------------------------

Commit aa73396 made every path from ``scan_en`` false in the flow. The
placement did not change (equal DEF), and the ``scan_en`` tree was built as
before (398 buffers and inverters to 6,441 pins in the slice). From the
clock tree on, hold repair no longer buffered the enable paths, so the
routed partitions changed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level, flow's final figures
     - release 1.0 (setup / hold at FF)
     - enable paths false
   * - ``inr_slice``
     - +42.1 / +10.2 ps
     - +51.4 / +11.1 ps
   * - ``inr_slot_ctrl``
     - +167.5 / +12.7 ps
     - +121.7 / +12.5 ps

The top, placed against the new partition views, then stopped at its first
global route with one gcell edge over the adjusted capacity::

    violation type: Vertical congestion
        srcs: net:clknet_leaf_1_clk net:net1479 net:net1765 net:net990
        comment: capacity:5 usage:6 congestion:1
        bbox = (210.9000, 6.2700) - (211.4700, 6.8400) on Layer -

The edge lies in front of slice 1's ``rst_n``, ``scan_en`` and ``clk`` pins.
Over a partition only M7 is free, so a vertical edge at its boundary holds
about five tracks. The four nets are the clock leaf, the ``scan_en`` tree, the
reset net and ``cfg_tick_div[4]``, which ran along that row to the controller.
A probe that halved M2 and M4 in the row in front of every partition sent
the through net one row lower, but the three pin nets alone still filled
the edge (capacity 5, usage 5, reported over).

Second attempt: slice pins spread
---------------------------------

The slice's 36 command and control pins had packed into 3.4 um at the
two-track minimum, about six to a gcell. Commit 326c7df set the slice's
minimum to eight tracks (0.38 um), which spread them over 14 of their 15 um.
The slice's routed setup slack fell from +51.4 to +29.4 ps, and the top
still stopped, now with two edges over: one at slice 0's clock pin
(capacity 4, usage 4) and one in the north strip at (280.44, 216.03) um
(capacity 13, usage 14). Up to 100 rounds of the router, instead of its
early end, stopped after 12 with the same two edges.

Decision
--------

Both commits were reverted. The top's first global route sits within one or
two tracks of the adjusted capacity at the partitions' pin edges and in the
north strip, and the release 1.0 layouts happen to clear it. Any change to
the partitions' hold repair moves the top's placement enough to tip it, and
neither attempt nor the probes found a change that clears it for good.

The flow now keeps the enable paths in hold repair as before, and leaves
them out of its reports. ``report_mode_paths`` (``flow/report_stage.tcl``)
sets a hold false path from ``scan_en`` around each stage report and each
hold path report and takes it back before the repairs that follow. A
rebuild at commit 23240df gave the release 1.0 DEF of every level byte for
byte:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - level
     - ``7_final.def`` sha256, release 1.0 and 23240df
   * - ``inr_slice``
     - ``2b48a5e0824528e8...``
   * - ``inr_slot_ctrl``
     - ``f5425d319b6194e1...``
   * - ``bodrum_inr``
     - ``0df58b9d38ca89a5...``

Still open:

- Hold repair buffers the enable paths against the ideal clock, and its
  progress tables still name their SE pins, although no mode times them.
- The top's first global route has a margin of one or two tracks at the
  partitions' pin edges. A change that moves the partitions' layouts needs
  a fix there first, for example a wider clearance around each partition's
  clock pin.

Release 2.0: enable paths false for hold
----------------------------------------

The flow's reading of the functional constraints still frees ``scan_en``,
so that repair builds its tree and the scan data paths into the SI pins,
which the shift mode times, get hold repair. The paths from ``scan_en``
itself are now false for hold as well as setup. We chose this over giving
the port the shift clock and its 4 ns budget, because the shift mode holds
``scan_en`` at 1 and gives it no budget at all, and the test program changes
it only while the clocks are stopped. No clock edge ever samples it in
transition, so no hold check on it has a meaning. ``report_mode_paths`` is
gone: with the exception in the reading, every report keeps to timed paths
already, and the wrapper would have taken the exception back after each
report.

We count the hold buffers on enable paths with ``flow/enable_hold.tcl``,
run for a level and a stage by the make target ``enable-hold-<level>`` (see
the tools folder). The stage's databases before and after and its log are
inputs, by default ``4_place.odb``, ``5_cts.odb`` and ``5_cts.log``. The
script

- sums the repair's ``RSZ-0032`` lines (inserted hold buffers) in the log,
  and fails when there are none,
- takes the instances of the later database that the earlier one lacks,
  picks those that the repair named as hold buffers, and fails unless their
  number equals that sum,
- reads the Liberty views and no constraints, so that no case analysis cuts
  the graph, and counts a hold buffer as on an enable path when its input
  lies in the timing fanout of ``scan_en``; the fanin start points of each
  such buffer tell whether any other path passes it,
- walks the ``scan_en`` tree from the port and counts its buffers and
  inverters, the hold buffers among them, its sinks and its widest net,
- fails when any hold buffer lies on an enable path.

For release 1.1 the inputs were copies of its ``4_place``, ``5_cts`` and
``6_route`` databases and logs. For the new reading we ran the clock tree
stage of the slice and the controller on copies of release 1.1's
``4_place.odb``, with the router at 4 threads. The same stage with the old
reading at 4 threads gave release 1.1's ``5_cts.odb`` of both levels byte
for byte, so the differences below come from the reading alone.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - level, stage
     - hold buffers (repair's count)
     - on enable paths
     - on no other path
     - ``scan_en`` tree: buffers (hold), pins, widest net
   * - slice, cts, release 1.1
     - 4,988
     - 39
     - 39
     - 437 (39), 6,441, 41
   * - slice, route, release 1.1
     - 488
     - 0
     - 0
     - 437 (0), 6,441, 41
   * - controller, cts, release 1.1
     - 314
     - 38
     - 38
     - 214 (38), 3,053, 43
   * - controller, route, release 1.1
     - 207
     - 3
     - 3
     - 219 (3), 3,053, 43
   * - slice, cts, enable paths false
     - 4,929
     - 0
     - 0
     - 398 (0), 6,441, 41
   * - controller, cts, enable paths false
     - 281
     - 0
     - 0
     - 161 (0), 3,053, 46

Of release 1.1's 5,997 hold buffers at the two stages of the two
partitions, 80 lay on enable paths, each on the tree alone. The figures of the clock
tree stage after repair:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - level
     - release 1.1: SS setup / FF hold, area
     - enable paths false
   * - ``inr_slice``
     - +43.8 / +15.0 ps, 11,074 um2
     - +32.6 / +14.9 ps, 11,075 um2
   * - ``inr_slot_ctrl``
     - +163.5 / +10.3 ps, 2,363 um2
     - +184.0 / +10.3 ps, 2,358 um2

Two side effects show in the logs. In the slice, the setup repair kept its
finishing step, which resized 7,536 cells (6,921 of them to another Vt)
where release 1.1 took that step back, and the setup slack after the tree
fell by 11 ps. In the controller, the setup repair now removed 77 buffers
and added 35, and 15 of the removed ones stood in the enable tree, which
went from 176 buffers to 161 and from 43 to 46 loads on its widest net. The
stage reports no slew, capacitance or fanout violator.

The derivative
~~~~~~~~~~~~~~

The derivative's layouts were built on the new reading throughout, with
hold repair allowed the kit's hold buffers (derivative layout record). At
the layouts of commit 32b37f1, which the later commits leave unchanged, at
every stage of every level that repairs hold:

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - level, stage
     - hold buffers kept (repair's count)
     - on enable paths
     - ``scan_en`` tree: buffers (hold), pins, widest net
   * - slice, cts
     - 4,957
     - 0
     - 470 (0), 7,289, 47
   * - slice, route
     - 1,197
     - 0
     - 470 (0), 7,289, 47
   * - controller, cts
     - 133
     - 0
     - 152 (0), 3,053, 45
   * - controller, route
     - 290 (293 inserted, 3 taken back)
     - 0
     - 152 (0), 3,053, 45
   * - top, cts
     - 1,760
     - 0
     - 156 (0), 2,656, 43
   * - top, route
     - 1,909
     - 0
     - 326 (0), 2,656, 21

At the controller's routing stage the count first stopped on its own
check: the repairs reported 293 hold buffers and the database held 290. The
log shows that the other three were inserted by a hold repair that ran
inside the setup repair, and that the setup repair was then taken back as a
whole (its rows marked x), which removed them. The count of kept buffers
now takes off the buffers of a repair that was taken back
(``tools/hold_repairs.tcl``), and the check still holds the database to
that count exactly. With the taken-back line removed from a copy of the
log, it fails::

    hold repairs: 293 kept of 293 inserted by 2 repairs, 0 taken back
    enable hold: 291 instances added, 290 named as hold buffers, 293 kept by the hold repairs
    Error: enable_hold.tcl, 40 enable hold: the database holds 290 new hold buffers where the repairs kept 293

At commit 73ec093, before the top's placement density and the revision
spreading changed (derivative layout record), the top's stages had 1,582
and 1,948 hold buffers and none on enable paths.
Hold buffers that only the shift mode's or the functional mode's hold needs
stay, and none of them lies on a path from ``scan_en``.
