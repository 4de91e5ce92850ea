Runs
====

Each run that decided something has a record beside this table. Slack is
setup WNS and TNS at SS and hold WNS at FF, in ps. Overflow is global-route
overflow before detailed routing. DRC counts the sign-off deck's markers that
count against the design (markers in rules that a stock block also breaks are
left out, as the sign-off command does). Area is standard-cell area without
fill, in um2. Commits are those whose files built the run.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 9 9 8 8 6 9 15

   * - level
     - stage reached
     - commit
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - slot controller
     - synthesis
     - 81100d9
     - +184.5
     - 0
     -
     -
     -
     - 1,941
     - Synthesis
   * - slice
     - synthesis
     - 0b871f5
     - +46.2
     - 0
     -
     -
     -
     - 4,232
     - Synthesis
   * - top
     - synthesis
     - fc4ed3b
     - +181.2
     - 0
     -
     -
     -
     - 1,146
     - Synthesis
   * - slice
     - placement
     - b1fede5
     - +31.4
     - 0
     -
     -
     -
     - 4,681
     - Placement trial
   * - slot controller
     - placement
     - 81100d9
     - +128.2
     - 0
     -
     -
     -
     - 1,941
     - Placement trial
   * - top
     - placement
     - 986fe65
     - -47.2
     - -47.2
     -
     -
     -
     - 1,146
     - Placement trial
   * - slot controller
     - routed, GDS
     - 4b1f30d
     - +101.3
     - 0
     - +11.8
     - 0
     - 0
     - 2,353
     - Routing trial
   * - slice
     - routed, GDS
     - 35f20bf
     - +45.8
     - 0
     - +11.6
     - 0
     - 0
     - 5,392
     - Routing trial
   * - top
     - routed, GDS (8 um north strip)
     - 83275d8
     - -155.4
     - -5,062.6
     - +8.8
     - 0
     - not run
     -
     - Routing trial
   * - slot controller
     - whole sign-off run
     - b733b41
     - +112.0
     - 0
     - +10.5
     - 0
     - 0
     - 2,353
     - Sign-off of the partitions
   * - slice
     - whole sign-off run
     - 002c91a
     - +56.4
     - 0
     - +9.5
     - 0
     - 0
     - 5,392
     - Sign-off of the partitions
   * - slot controller
     - whole sign-off run, output slew limit
     - 2853c3c
     - +105.9
     - 0
     - +10.5
     - 0
     - 0
     - 2,365
     - Sign-off of the partitions
   * - slice
     - whole sign-off run, new bench
     - 2853c3c
     - +56.4
     - 0
     - +9.5
     - 0
     - 0
     - 5,392
     - Sign-off of the partitions
   * - top
     - whole sign-off run, routed partition views
     - 2853c3c
     - +44.8
     - 0
     - +13.2
     - 0
     - 0
     - 1,150 (synthesis)
     - Sign-off of the top

   * - slot controller
     - closing run, ``make signoff`` from a clean clone
     - d4b3503
     - +177.0
     - 0
     - +12.1
     - 0
     - 0
     - 2,336
     - Closing run
   * - slice
     - closing run, ``make signoff`` from a clean clone
     - d4b3503
     - +54.3
     - 0
     - +7.9
     - 0
     - 0
     - 5,431
     - Closing run
   * - top
     - closing run, ``make signoff`` from a clean clone
     - d4b3503
     - +70.3
     - 0
     - +8.7
     - 0
     - 0
     - 2,150
     - Closing run
   * - slice, ``drain_priority``
     - ECO routed and finished (flow figures)
     - e3f5ab7
     - +42.1
     - 0
     - +10.2
     - 0
     - 0 (router)
     -
     - Revisions as ECOs
   * - top, ``min_contributors``
     - ECO routed, failed (5,404 router violations)
     - 60ca622
     -
     -
     -
     - 3,085
     - 5,404 (router)
     -
     - Revisions as ECOs
   * - top, ``min_contributors``
     - ECO routed and finished (flow figures)
     - e3f5ab7
     - +85.4
     - 0
     - +8.4
     - 19
     - 0 (router)
     -
     - Revisions as ECOs
   * - top, ``drain_priority``
     - whole sign-off run, failed on frozen and its goal (tool, pending)
     - e77c5d2
     - +70.3
     - 0
     - +8.7
     - 0
     - 0
     - 2,150
     - Revisions as ECOs
   * - top, ``min_contributors``
     - whole sign-off run, SIGNOFF PASS
     - e77c5d2
     - +66.8
     - 0
     - +8.2
     - 19
     - 0
     - 2,198
     - Revisions as ECOs
   * - slot controller
     - release 1.0, ``make signoff`` from a clean clone
     - e77c5d2
     - +177.0
     - 0
     - +12.1
     - 0
     - 0
     - 2,336
     - Release 1.0
   * - slice
     - release 1.0, ``make signoff`` from a clean clone
     - e77c5d2
     - +54.3
     - 0
     - +7.9
     - 0
     - 0
     - 5,431
     - Release 1.0
   * - top
     - release 1.0, ``make signoff`` from a clean clone
     - e77c5d2
     - +70.3
     - 0
     - +8.7
     - 0
     - 0
     - 2,150
     - Release 1.0
   * - slice, ``drain_priority``
     - release 1.0, ``make signoff`` from a clean clone
     - e77c5d2
     - +54.2
     - 0
     - +7.4
     - 0
     - 0
     - 5,432
     - Release 1.0
   * - top, ``drain_priority`` (SIGNOFF OPEN)
     - release 1.0, ``make signoff`` from a clean clone
     - e77c5d2
     - +70.3
     - 0
     - +8.7
     - 0
     - 0
     - 2,150
     - Release 1.0
   * - top, ``min_contributors``
     - release 1.0, ``make signoff`` from a clean clone
     - e77c5d2
     - +66.8
     - 0
     - +8.2
     - 19
     - 0
     - 2,198
     - Release 1.0
   * - slice
     - routed, flow's figures, enable paths false
     - aa73396
     - +51.4
     - 0
     - +11.1
     - 0
     - 0
     - -
     - Scan enable paths
   * - slot controller
     - routed, flow's figures, enable paths false
     - aa73396
     - +121.7
     - 0
     - +12.5
     - 0
     - 0
     - -
     - Scan enable paths
   * - top (stopped)
     - first global route, enable paths false
     - aa73396
     - +52.7 (tree)
     - 0
     - +13.2 (tree)
     - 1 edge
     - -
     - -
     - Scan enable paths
   * - slice
     - routed, flow's figures, pins at eight tracks
     - 326c7df
     - +29.4
     - 0
     - +11.4
     - 0
     - 0
     - -
     - Scan enable paths
   * - top (stopped)
     - first global route, pins at eight tracks
     - 326c7df
     - +58.4 (tree)
     - 0
     - +13.7 (tree)
     - 2 edges
     - -
     - -
     - Scan enable paths
   * - slot controller
     - release 1.1, ``make signoff`` from a clean clone
     - ef367fc
     - +177.0
     - 0
     - +12.1
     - 0
     - 0
     - 2,336
     - Release 1.1
   * - slice
     - release 1.1, ``make signoff`` from a clean clone
     - ef367fc
     - +54.3
     - 0
     - +7.9
     - 0
     - 0
     - 5,431
     - Release 1.1
   * - top
     - release 1.1, ``make signoff`` from a clean clone
     - ef367fc
     - +70.3
     - 0
     - +8.7
     - 0
     - 0
     - 2,150
     - Release 1.1
   * - slice, ``drain_priority``
     - release 1.1, ``make signoff`` from a clean clone
     - ef367fc
     - +54.2
     - 0
     - +7.4
     - 0
     - 0
     - 5,432
     - Release 1.1
   * - top, ``drain_priority``
     - release 1.1, ``make signoff`` from a clean clone
     - ef367fc
     - +70.3
     - 0
     - +8.7
     - 0
     - 0
     - 2,150
     - Release 1.1
   * - top, ``min_contributors``
     - release 1.1, ``make signoff`` from a clean clone
     - ef367fc
     - +66.8
     - 0
     - +8.2
     - 19
     - 0
     - 2,198
     - Release 1.1
   * - slice, drain register
     - route, release 1.1 outline
     - uncommitted
     - +59.4
     - 0
     - +10.3
     - 0
     - 0
     - 5,184
     - Derivative layout
   * - slice, direct FIFO write
     - route, release 1.1 outline
     - d319397
     - +30.1
     - 0
     - +6.8
     - 0
     - 0
     - 5,034
     - Derivative layout
   * - slice
     - route, setup margin 60 ps
     - 5e54f5e
     - +73.5
     - 0
     - +11.8
     - 0
     - 0
     - 5,015
     - Derivative layout
   * - slice
     - route, derivative outline
     - c988a75
     - +83.7
     - 0
     - +11.8
     - 0
     - 0
     - 5,181
     - Derivative layout
   * - slice
     - route, hold buffers allowed
     - f3faa18
     - +82.6
     - 0
     - +11.1
     - 0
     - 0
     - 4,932
     - Derivative layout
   * - top
     - route, derivative outline, 60%
     - f3faa18
     - +67.1
     - 0
     - +14.6
     - 0
     - 0
     -
     - Derivative layout
   * - top (stopped)
     - global route, 30% screen
     - b5128e7
     - +36.2
     - 0
     - +2.4
     - 393
     -
     -
     - Derivative layout
   * - top
     - route, 45% density
     - 2bdd84b
     - +94.4
     - 0
     - +9.1
     - 0
     - 0
     - 2,370
     - Derivative layout
   * - slice
     - sign-off run, derivative
     - 32b37f1
     - +89.3
     - 0
     - +8.0
     - 0
     - 0
     - 4,854
     - Derivative sign-off runs
   * - slot controller
     - sign-off run, derivative
     - 32b37f1
     - +105.1
     - 0
     - +5.7
     - 0
     - 0
     - 2,322
     - Derivative sign-off runs
   * - top
     - sign-off run, derivative
     - 32b37f1
     - +91.4
     - 0
     - +12.2
     - 0
     - 0
     - 2,073
     - Derivative sign-off runs
   * - slice, ``drain_priority``
     - sign-off run, derivative
     - 32b37f1
     - +89.0
     - 0
     - +7.3
     - 0
     - 0
     - 4,856
     - Derivative sign-off runs
   * - top, ``drain_priority``
     - sign-off run, derivative
     - 32b37f1
     - +91.4
     - 0
     - +12.2
     - 0
     - 0
     - 2,073
     - Derivative sign-off runs
   * - top, ``min_contributors``
     - sign-off run, derivative
     - 32b37f1
     - +90.9
     - 0
     - +11.9
     - 0
     - 0
     - 2,111
     - Derivative sign-off runs
   * - slot controller
     - release 2.0, ``make signoff`` from a clean clone
     - ba9d047
     - +105.1
     - 0
     - +5.7
     - 0
     - 0
     - 2,322
     - Release 2.0
   * - slice
     - release 2.0, ``make signoff`` from a clean clone
     - ba9d047
     - +89.3
     - 0
     - +8.0
     - 0
     - 0
     - 4,854
     - Release 2.0
   * - top
     - release 2.0, ``make signoff`` from a clean clone
     - ba9d047
     - +91.4
     - 0
     - +12.2
     - 0
     - 0
     - 2,073
     - Release 2.0
   * - slice, ``drain_priority``
     - release 2.0, ``make signoff`` from a clean clone
     - ba9d047
     - +89.0
     - 0
     - +7.3
     - 0
     - 0
     - 4,856
     - Release 2.0
   * - top, ``drain_priority``
     - release 2.0, ``make signoff`` from a clean clone
     - ba9d047
     - +91.4
     - 0
     - +12.2
     - 0
     - 0
     - 2,073
     - Release 2.0
   * - top, ``min_contributors``
     - release 2.0, ``make signoff`` from a clean clone
     - ba9d047
     - +90.9
     - 0
     - +11.9
     - 0
     - 0
     - 2,111
     - Release 2.0
   * - slice
     - release 2.1 development, whole sign-off run (PASS)
     - 1de3500
     - +133.2
     - 0
     - +12.6
     - 0
     - 0
     - 4,886
     - Release 2.1 base layout with spare cells
   * - slot controller
     - release 2.1 development, whole sign-off run (PASS)
     - 1de3500
     - +209.6
     - 0
     - +11.7
     - 0
     - 0
     - 2,336
     - Release 2.1 base layout with spare cells
   * - slice, ``drain_priority``
     - release 2.1 development, whole sign-off run (PASS)
     - 1de3500
     - +133.2
     - 0
     - +13.0
     - 0
     - 0
     - 4,889
     - Release 2.1 base layout with spare cells
   * - top, ``drain_priority``
     - release 2.1 development, whole sign-off run (PASS)
     - 1de3500
     - +99.1
     - 0
     - +9.2
     - 0
     - 0
     - 2,028
     - Release 2.1 base layout with spare cells
   * - top, ``min_contributors``
     - release 2.1 development, whole sign-off run (PASS)
     - 1de3500
     - +95.2
     - 0
     - +4.6
     - 0
     - 0
     - 2,067
     - Release 2.1 base layout with spare cells
   * - top, ``timeout_status``
     - release 2.1 development, whole sign-off run (FAIL: no synthesis reference; size and equiv then PASS)
     - 1de3500
     - +95.5
     - 0
     - +5.9
     - 0
     - 0
     - 2,067
     - Timeout status as a metal-only ECO
   * - slice
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - 8a8cee6
     - +133.2
     - 0
     - +12.6
     - 0
     - 0
     - 4,886
     - Release 2.1 runs
   * - slot controller
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - 8a8cee6
     - +209.6
     - 0
     - +11.7
     - 0
     - 0
     - 2,336
     - Release 2.1 runs
   * - slice, ``drain_priority``
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - 8a8cee6
     - +133.2
     - 0
     - +13.0
     - 0
     - 0
     - 4,889
     - Release 2.1 runs
   * - top, ``min_contributors``
     - release 2.1, ``make signoff`` of a fresh clone (FAIL: clock slew at TT, 74.4 ps)
     - 8a8cee6
     -
     -
     -
     - 0
     - 0
     - 2,135
     - Release 2.1 runs
   * - top
     - release 2.1, whole sign-off run (SIGNOFF PASS)
     - 2cff06d
     - +93.7
     - 0
     - +11.1
     - 0
     - 0
     - 2,091
     - Release 2.1 runs
   * - top, ``min_contributors``
     - release 2.1, whole sign-off run (SIGNOFF PASS)
     - 2cff06d
     - +92.8
     - 0
     - +11.3
     - 0
     - 0
     - 2,135
     - Release 2.1 runs
   * - top, ``timeout_status``
     - release 2.1, whole sign-off run (SIGNOFF PASS)
     - 2cff06d
     - +94.0
     - 0
     - +11.2
     - 0
     - 0
     - 2,135
     - Release 2.1 runs
   * - top, ``min_contributors``
     - ECO trial: new cells kept out of the slice corners (margin run FAIL, 3 marks)
     - 982d892 and a trial change
     - +88.0
     - 0
     - +11.0
     - 0
     - 0
     - -
     - Margin run
   * - top, ``min_contributors``
     - ECO trial: new cells legalized with one free site a side (margin run FAIL, 2 stale marks)
     - 982d892 and a trial change
     - +86.8
     - 0
     - +10.9
     - 0
     - 0
     - -
     - Margin run
   * - all seven configurations
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS at seven; margin run of ``min_contributors`` FAIL on stale marks)
     - 982d892
     - as a97ef6a
     - 0
     - as a97ef6a
     - 0
     - 0
     - as a97ef6a
     - Release 2.1 runs
   * - slot controller
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - a97ef6a
     - +209.6
     - 0
     - +11.7
     - 0
     - 0
     - 2,336
     - Release 2.1 runs
   * - slice
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - a97ef6a
     - +133.2
     - 0
     - +12.6
     - 0
     - 0
     - 4,886
     - Release 2.1 runs
   * - top
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - a97ef6a
     - +93.7
     - 0
     - +11.1
     - 0
     - 0
     - 2,091
     - Release 2.1 runs
   * - slice, ``drain_priority``
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - a97ef6a
     - +133.2
     - 0
     - +13.0
     - 0
     - 0
     - 4,889
     - Release 2.1 runs
   * - top, ``drain_priority``
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - a97ef6a
     - +93.7
     - 0
     - +11.1
     - 0
     - 0
     - 2,091
     - Release 2.1 runs
   * - top, ``min_contributors``
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - a97ef6a
     - +92.8
     - 0
     - +11.3
     - 0
     - 0
     - 2,135
     - Release 2.1 runs
   * - top, ``timeout_status``
     - release 2.1, ``make signoff`` of a fresh clone (SIGNOFF PASS)
     - a97ef6a
     - +94.0
     - 0
     - +11.2
     - 0
     - 0
     - 2,135
     - Release 2.1 runs
   * - top
     - release 2.2 development, route (FAIL: 1 gcell edge over its adjusted capacity after repair, below slice 0's control pins)
     - d6eb061
     -
     -
     -
     - 1
     -
     -
     - Release 2.2 runs
   * - top
     - release 2.2 development, ``clk`` of each slice alone on M5 (routed; margin run FAIL, 4 layers and 4 edges over)
     - d6eb061
     -
     -
     -
     - 0
     -
     -
     - Release 2.2 runs
   * - top
     - release 2.2 development, partition clock nets without the spacing rule (routed; margin runs 0)
     - 0f79763
     - +94.5
     - 0
     - +7.6
     - 0
     -
     -
     - Release 2.2 runs
   * - top, ``timeout_status``
     - release 2.2 development, metal-only patch (FAIL: a tapped net above M4; passes from d00671c)
     - 0f79763
     -
     -
     -
     -
     -
     -
     - Release 2.2 runs
   * - slice
     - release 2.2, ``make signoff`` of a fresh clone, second run (SIGNOFF PASS)
     - 0c24af9
     - +119.1
     - 0
     - +12.3
     - 0
     - 0
     - 4,875
     - Release 2.2 runs
   * - slot controller
     - release 2.2, ``make signoff`` of a fresh clone, second run (SIGNOFF PASS)
     - 0c24af9
     - +209.6
     - 0
     - +11.7
     - 0
     - 0
     - 2,336
     - Release 2.2 runs
   * - slice, ``drain_priority``
     - release 2.2, ``make signoff`` of a fresh clone, second run (SIGNOFF PASS)
     - 0c24af9
     - +119.5
     - 0
     - +12.3
     - 0
     - 0
     - 4,884
     - Release 2.2 runs
   * - top
     - release 2.2, ``make signoff`` of a fresh clone, second run (SIGNOFF OPEN: power 155.65 mW; targets FAIL: spare reach)
     - 0c24af9
     - +95.4
     - 0
     - +9.0
     - 0
     - 0
     - 2,141
     - Release 2.2 runs
   * - top, ``drain_priority``
     - release 2.2, ``make signoff`` of a fresh clone, second run (SIGNOFF PASS)
     - 0c24af9
     - +95.4
     - 0
     - +9.0
     - 0
     - 0
     - 2,141
     - Release 2.2 runs
   * - top, ``min_contributors``
     - release 2.2, ``make signoff`` of a fresh clone, second run (SIGNOFF PASS)
     - 0c24af9
     - +96.4
     - 0
     - +7.7
     - 0
     - 0
     - 2,181
     - Release 2.2 runs
   * - top, ``timeout_status``
     - release 2.2, ``make signoff`` of a fresh clone, second run (SIGNOFF PASS)
     - 0c24af9
     - +95.3
     - 0
     - +7.8
     - 0
     - 0
     - 2,181
     - Release 2.2 runs
   * - slice
     - release 2.3 development, SRAM clock two buffers above the leaves (routed)
     - 136ff07 (2 levels)
     - +125.9
     - 0
     - +13.3
     - 0
     -
     -
     - Release 2.3 runs
   * - slice
     - release 2.3 development, SRAM clock four buffers above the leaves, whole sign-off run (FAIL: record only)
     - 136ff07
     - +131.6
     - 0
     - +10.4
     - 0
     - 0
     - 4,798
     - Release 2.3 runs
   * - top
     - release 2.3 development, reach blockages (routed; spare reach 158.2 um)
     - 136ff07
     - +103.7
     - 0
     - +8.6
     - 0
     -
     -
     - Release 2.3 runs
   * - top
     - release 2.3, first ``make signoff`` of a fresh clone (FAIL: goals, the pending power row at 154.35 mW)
     - b9c8d99
     - +92.5
     - 0
     - +10.4
     - 0
     - 0
     - 2,155
     - Release 2.3 runs
   * - top
     - release 2.3, second ``make signoff`` (SIGNOFF PASS; flat hold FAIL, -12.1 ps at ``evt_data[7]``)
     - 737fe50
     - +92.5
     - 0
     - +10.4
     - 0
     - 0
     - 2,155
     - Release 2.3 runs
   * - top
     - release 2.3 development, output hold offset 40 ps (routed; flat hold at the event port +14.8 ps)
     - 737fe50 (40 ps)
     - +96.8
     - 0
     - +9.6
     - 0
     -
     -
     - Release 2.3 runs
   * - top
     - release 2.3 development, output hold offset 55 ps (routed)
     - 737fe50 (55 ps)
     - +77.3
     - 0
     - +9.3
     - 0
     -
     -
     - Release 2.3 runs
   * - top
     - release 2.3, third ``make signoff`` (SIGNOFF PASS; flat hold +9.7 ps by hand)
     - 6e4674f
     - +89.6
     - 0
     - +9.8
     - 0
     - 0
     - 2,168
     - Release 2.3 runs
   * - top, ``min_contributors``
     - release 2.3, third ``make signoff`` (FAIL: electrical, SE slew 331 ps at SS)
     - 6e4674f
     - +88.2
     - 0
     - +9.7
     - 0
     - 0
     - 2,209
     - Release 2.3 runs
   * - slice
     - release 2.3, fourth ``make signoff`` (SIGNOFF PASS)
     - cf1dd28
     - +131.6
     - 0
     - +10.4
     - 0
     - 0
     - 4,798
     - Release 2.3 runs
   * - slot controller
     - release 2.3, fourth ``make signoff`` (SIGNOFF PASS)
     - cf1dd28
     - +209.6
     - 0
     - +11.7
     - 0
     - 0
     - 2,336
     - Release 2.3 runs
   * - slice, ``drain_priority``
     - release 2.3, fourth ``make signoff`` (SIGNOFF PASS)
     - cf1dd28
     - +131.5
     - 0
     - +11.9
     - 0
     - 0
     - 4,808
     - Release 2.3 runs
   * - top
     - release 2.3, fourth ``make signoff`` (SIGNOFF PASS)
     - cf1dd28
     - +89.6
     - 0
     - +9.8
     - 0
     - 0
     - 2,168
     - Release 2.3 runs
   * - top, ``drain_priority``
     - release 2.3, fourth ``make signoff`` (SIGNOFF PASS)
     - cf1dd28
     - +89.6
     - 0
     - +9.8
     - 0
     - 0
     - 2,168
     - Release 2.3 runs
   * - top, ``min_contributors``
     - release 2.3, fourth ``make signoff`` (SIGNOFF PASS)
     - cf1dd28
     - +88.1
     - 0
     - +9.7
     - 0
     - 0
     - 2,209
     - Release 2.3 runs
   * - top, ``timeout_status``
     - release 2.3, fourth ``make signoff`` (FAIL: electrical, one spare inverter input at 326 ps)
     - cf1dd28
     - +88.2
     - 0
     - +8.1
     - 0
     - 0
     - 2,209
     - Release 2.3 runs

   * - slice
     - credit pacer with the eighth-beat decrement, ``make signoff-run-inr_slice`` of a fresh clone (SIGNOFF PASS)
     - 534a188
     - +141.7
     - 0
     - +12.0
     - 0
     - 0
     - 4,775
     - Ingress pacing after release 2.3
   * - top, ``timeout_status``
     - release 2.4 development, metal-only patch (FAIL: a D net above M4 in the routing stage)
     - 26d7a1a
     -
     -
     -
     -
     -
     -
     - Release 2.4 runs
   * - top, ``timeout_status``
     - release 2.4 development, bit 0 through two spare inverters of cluster 08 (finish, setup miss)
     - 26d7a1a with a trial patch script, not committed
     - -235.6
     - -235.6
     - +10.0
     -
     - 0
     -
     - Release 2.4 runs
   * - slice
     - release 2.4, first ``make signoff`` (SIGNOFF PASS)
     - ee0f2bd
     - +141.7
     - 0
     - +12.0
     - 0
     - 0
     - 4,775
     - Release 2.4 runs
   * - slot controller
     - release 2.4, first ``make signoff`` (SIGNOFF PASS)
     - ee0f2bd
     - +209.6
     - 0
     - +11.7
     - 0
     - 0
     - 2,336
     - Release 2.4 runs
   * - slice, ``drain_priority``
     - release 2.4, first ``make signoff`` (SIGNOFF PASS)
     - ee0f2bd
     - +141.6
     - 0
     - +11.9
     - 0
     - 0
     - 4,774
     - Release 2.4 runs
   * - top
     - release 2.4, first ``make signoff`` (SIGNOFF PASS)
     - ee0f2bd
     - +97.6
     - 0
     - +13.3
     - 0
     - 0
     - 2,102
     - Release 2.4 runs
   * - top, ``drain_priority``
     - release 2.4, first ``make signoff`` (SIGNOFF PASS)
     - ee0f2bd
     - +97.6
     - 0
     - +13.3
     - 0
     - 0
     - 2,102
     - Release 2.4 runs
   * - top, ``min_contributors``
     - release 2.4, first ``make signoff`` (SIGNOFF PASS)
     - ee0f2bd
     - +97.1
     - 0
     - +13.3
     - 0
     - 0
     - 2,143
     - Release 2.4 runs
   * - top, ``timeout_status``
     - release 2.4, first ``make signoff`` (FAIL: its pending slew row, nothing over)
     - ee0f2bd
     - +97.7
     - 0
     - +12.6
     - 0
     - 0
     - 2,143
     - Release 2.4 runs
   * - slice
     - release 2.4, second ``make signoff`` (SIGNOFF PASS)
     - 7210541
     - +141.7
     - 0
     - +12.0
     - 0
     - 0
     - 4,775
     - Release 2.4 runs
   * - slot controller
     - release 2.4, second ``make signoff`` (SIGNOFF PASS)
     - 7210541
     - +209.6
     - 0
     - +11.7
     - 0
     - 0
     - 2,336
     - Release 2.4 runs
   * - slice, ``drain_priority``
     - release 2.4, second ``make signoff`` (SIGNOFF PASS)
     - 7210541
     - +141.6
     - 0
     - +11.9
     - 0
     - 0
     - 4,774
     - Release 2.4 runs
   * - top
     - release 2.4, second ``make signoff`` (SIGNOFF PASS)
     - 7210541
     - +97.6
     - 0
     - +13.3
     - 0
     - 0
     - 2,102
     - Release 2.4 runs
   * - top, ``drain_priority``
     - release 2.4, second ``make signoff`` (SIGNOFF PASS; margin run over on one edge)
     - 7210541
     - +97.6
     - 0
     - +13.3
     - 0
     - 0
     - 2,102
     - Release 2.4 runs
   * - top, ``min_contributors``
     - release 2.4, second ``make signoff`` (SIGNOFF PASS)
     - 7210541
     - +97.1
     - 0
     - +13.3
     - 0
     - 0
     - 2,143
     - Release 2.4 runs
   * - top, ``timeout_status``
     - release 2.4, second ``make signoff`` (SIGNOFF PASS; margin run over on one edge)
     - 7210541
     - +97.7
     - 0
     - +12.6
     - 0
     - 0
     - 2,143
     - Release 2.4 runs

Records
-------

- ``synthesis.rst``: first synthesis of each level, cell counts and slack.
- ``placement-trial.rst``: floorplan, grid and placement of every level.
- ``route-trial.rst``: clock tree, routing and finishing of every level.
- ``signoff-partitions.rst``: the whole sign-off runs of the two partitions.
- ``signoff-top.rst``: the whole sign-off run of the top.
- ``own-checks.rst``: the project's own sign-off checks.
- ``closing-run.rst``: the closing runs of ``make signoff`` from clean clones.
- ``eco-revisions.rst``: both revisions laid onto the routed base as ECOs.
- ``release-2.0.rst``: release 2.0, ``make signoff`` of the derivative and
  both revisions from a clean clone at ba9d047, every configuration signed
  off, and its hand-off.
- ``release-1.1.rst``: release 1.1, the same run at ef367fc with every
  configuration signed off and the hand-off constraints read back.
- ``release.rst``: release 1.0, one ``make signoff`` of the base and both
  revisions from a clean clone.
- ``drain-queue-survivor.rst``: the proofs that the slice's surviving drain
  queue mutant changes no output on the drain stream that the slices receive.
- ``scan-enable-paths.rst``: the enable paths in the flow's reports, two
  attempts to free them from hold repair that left the top's first global
  route over, and the report-time rule kept.
- ``handoff-sdc.rst``: the hand-off constraints written back in standard
  commands and read back in a fresh timer.
- ``drain-wait.rst``: the ``drain_priority`` wait bound and holed stream,
  derived and checked at the ports.
- ``derivative-layout.rst``: the derivative's layout decisions, from the
  direct FIFO write to the top's placement trials against the margin run.
- ``margin-run.rst``: the top's global route with two tracks cut from its
  own area, on release 1.1 and on the derivative's tops.
- ``derivative-signoff.rst``: the derivative's development runs of the
  sign-off command and our own checks at every level.
- ``drain-scaler-tests.rst``: the drain path bench of the two-multiplier
  scaler, its figures on release 1.1 and the derivative, and the planted
  faults that it catches and misses.
- ``spare-layout.rst``: release 2.1's base with spare cells, from the first
  build to the top's setup, the pin layers for the exact margin rule and the
  repeaters in the spare mix.
- ``timeout-status-eco.rst``: the ``timeout_status`` revision in metal
  alone, its spares, nets, paths, bench and proofs.
- ``release-2.1.rst``: release 2.1, ``make signoff`` from a fresh clone of
  a97ef6a with every configuration signed off, the earlier runs that found
  the ECO clock slew fault and the stale router markers, the spare maps and
  the ``timeout_status`` route.
- ``flat-port-hold.rst``: the flat hold miss on the egress ports, the
  partitions' later registers as the port budgets' reference, and the top's
  output hold repaired against it.
- ``release-2.2.rst``: release 2.2, the bank step rule and the credit
  pacer, their tests and the pacer's rule, the top's route at the slices'
  clock pins, the metal-only patch's inverted source, and ``make signoff``
  from a fresh clone with the power and spare reach that stay open.
- ``release-2.3.rst``: release 2.3, the slices' SRAMs clocked ahead of the
  write registers to drop the hold buffers on the write data, the top's
  placement kept within the spares' reach, ``make signoff`` from a fresh
  clone with every configuration signed off, and the random interleave's
  figure against the lag limit.
- ``ingress-pacing.rst``: the credit pacer after release 2.3, the three
  measures of drains falling behind that were tried, the eighth-beat
  decrement kept, and the slice laid out on it.
- ``release-2.4.rst``: release 2.4, ``make signoff`` from a fresh clone
  with every configuration signed off, the metal-only patch on the relaid
  top, and the margin runs over on two revision tops.
- ``earlier-releases.rst``: the changes, targets and figures of releases
  1.1 to 2.3 as the README gave them.
- ``signoff.csv``: figures recorded by the sign-off command for its record
  check.
