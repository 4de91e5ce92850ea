Placement trial
===============

The three levels were floorplanned, given their power grid and placed with
the flow scripts on the first netlists: the slice (32,181 cells, 6,296 flops,
4,680.8 um2), the slot controller (13,383 cells, 3,005 flops, 1,941.0 um2)
and the top (6,728 cells, 2,650 flops, 1,146.1 um2). The top was placed with
the partitions as blocks, from the LEF abstracts and SS and FF timing views
written from the placed partitions. Timing is setup at SS against the
functional constraints, with ideal clocks and placement wire estimates.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 12 12 26

   * - level
     - outline (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - global route estimate
   * - ``inr_slice``
     - 121.824 x 209.52
     - 44.0%
     - +31.4
     - 0
     - no overflow, 1.6% of the die above 100%
   * - ``inr_slot_ctrl``
     - 19.872 x 209.52
     - 58.3%
     - +128.2
     - 0
     - no overflow, 22.6% of the die above 100%
   * - ``bodrum_inr``
     - 571.05 x 228.42
     - (no target)
     - -47.2
     - -47.2
     - no overflow, 0.5% of the die above 100%

Utilization counts standard cells with taps plus macros over the core. The
percentages in the last column are the share of the die whose estimated
demand exceeds what detailed routing fills with ease. Pictures:
``runs/inr_slice_placed.png``, ``runs/inr_slot_ctrl_placed.png`` and
``runs/bodrum_inr_placed.png``.

The floorplan check passed on all three placed layouts (38, 21 and 33 items).
It failed, as it should, on a slice DEF with ``u_bank1_low.u_macro`` turned
from FN to N and ``in_data[5]`` moved to the north edge::

   FAIL macro: u_bank1_low.u_macro at (0.432, 13.230) R0 FIRM, config (0.432, 13.230) MY
   FAIL macro_pins: u_bank1_low.u_macro pins at x 0.44, macro centre 8.79, core centre 60.86
   FAIL pins: 64 ports of {in_data[0:63]} on the bottom edge from 6.00 to 52.91 um, 1 elsewhere {in_data[5] (37.884, 209.478)}

and on a top DEF with one VDD M7 strap moved onto a reserved track::

   FAIL m7_reservation: 988 M7 shapes, 1 on or beside a reserved track {VDD at 568.832}

Outline
-------

The first synthesis made the slices about a fifth larger than the plan's
estimate, so the die grew from 531 x 212 um to 571 x 228 um with the core
height at 207.36 um. The configuration derives it from the cell areas, so a
new synthesis figure redoes it. The channels come out at 10.368 um, since
partition edges snap to a 0.432 um grid.

Slice
-----

The worst paths at SS are the FP32 adders' alignment into the leading-zero
count (+31.4 ps, ``g_lane_add[7].u_add.align_small[0]`` to
``add_leading_zeros[4]``). In earlier runs the scale mantissa, which fans
out to the eight lane multipliers, came next. One of those runs, on an
earlier netlist of the slice, bounded the fanout of every net at 32, which
split the scale mantissa net with a BUFx2 of 112 ps on the worst path::

   112.26  390.12 ^ fanout3194/Y (BUFx2_ASAP7_75t_R)
   104.10  494.22 ^ _42990_/Y (OA222x2_ASAP7_75t_R)
   -38.82   slack (VIOLATED)

The bound now applies to the test and reset ports only, where it builds the
``scan_en`` tree (375 buffers and inverters to 6,302 pins).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - slice run (earlier netlist)
     - WNS (ps)
     - TNS (ps)
   * - fanout bound 32 on every net
     - -38.8
     - -1,226
   * - fanout bound on ``scan_en`` and ``rst_n`` only
     - +45.5
     - 0

The tightest global route areas lie beside the macros' pin edges, where each
macro's 128 read and 128 write bits leave on M4.

Slot controller
---------------

The controller meets timing with 128 ps to spare. Its requests and tick
divider enter from the south, as the specification places them, because the
north strip gathers the 512 result bits towards the egress pins. It is the
most crowded level for routing: 127 pins on a 19.9 um south edge, and a
fifth of the die above the easy fill in the estimate, though without
overflow.

Top
---

The reset pipeline decided most of the top's placement. In the first run all
three stages sat in the west strip beside the synchronizer, and the last
stage reached ``u_slice3/rst_n`` 550 um away at 846 ps. Holding stage 2 to a
box at the slice 0 to slice 1 channel and stage 3 to a box under the
controller, as the specification has it, moved the failure to the west
strip's own registers, driven through a chain of small slew buffers::

   100.33  549.23 ^ load_slew4165/Y (BUFx2_ASAP7_75t_R)
   115.82  665.05 ^ load_slew4166/Y (BUFx2_ASAP7_75t_R)
  -239.93   slack (VIOLATED)

A setup repair after the design rule repair, before legalization, removed
those paths.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - top run
     - WNS (ps)
     - TNS (ps)
   * - first placement (abstracts of an earlier slice netlist)
     - -105.3
     - -337
   * - reset stages 2 and 3 held in the south strip
     - -289.8
     - -14,434
   * - and setup repair before legalization
     - -104.4
     - -192
   * - the same flow, abstracts of the placed first-synthesis partitions
     - -47.2
     - -47.2

The one failing endpoint is ``scan_en`` into ``u_slice3``. The functional
constraints give ``scan_en`` a 250 ps input delay, and the slice's view asks
for 331 ps of setup at its ``scan_en`` pin, which leaves 497 ps for 550 um
from the west edge to the far slice. This is a functional-mode path of a
test input, and it belongs with the constraints rather than the placement.

Every third M7 track is blocked over the whole die (2,974 blockages). Each
blockage is one grid step narrower on either side than a wire, because the
power grid drops a strap that stands exactly at the least spacing from a
blockage. The top's straps are 32 nm wires on free tracks, VDD and VSS on
neighbouring tracks every 2.304 um.

Open points
-----------

- The global router does not derate M7 for the NIC blockages (0% reduction
  in its table). M7 use at the top is 0.05%, but the routing stage should
  take a third of M7 off in its layer adjustments.
- The utilization tolerance in the check is 4 points, because the clock tree
  and the later repairs still add cells. The figures above are at placement,
  not on the routed layout that the target names.
- Hold, slew at the slice's scan outputs (no limit on outputs yet), IR drop
  and the Vt mix were not looked at in this trial.
- The controller's routability, the top's ``scan_en`` path and the widest
  net of the top's ``scan_en`` tree (64 loads) remain to be settled.
