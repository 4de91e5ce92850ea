Release 2.1 base layout with spare cells
========================================

Release 2.1 lays the base out again with spare clusters at every level
(specification, Spare cells), on a top whose strips carry a new grid for the
exact margin rule (margin run record). The revisions then follow as ECOs on
the new routed base. This record follows the development builds of the base,
in order, with the sign-off command's setup and hold (``--only slack``) and
the margin run. Flow figures are the routing stage's own.

First build
-----------

The spare stage placed 18 clusters in each slice, 7 in the controller and 10
in the top, each on the free sites nearest its grid point, and the stitcher
took every spare flop into a chain of its clock. The placed netlists with
spares were proved equal to the RTL at all three levels (``make
equiv-<level>`` on ``4_place``; 20, 8 and 5 s). The spare flops are
registers that the RTL lacks, but their outputs reach only scan inputs, so
the proof with ``scan_en`` held at 0 finds nothing to pair them with.

The controller gained setup (+159.1 ps against release 2.0's +105.1 ps), but
the top lost 26.5 ps, to +64.9 ps, against a target of no more than 10 ps
below release 2.0's +91.4 ps::

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_egress.u_output_gate.u_cell (rising clock gating-check end-point clocked by clk)
      0.6100    1.2275 ^ input external delay
      ...       1.3693 ^ u_egress.u_output_gate.u_cell/ENA (ICGx4_ASAP7_75t_SL)
      1.5066 ^ u_egress.u_output_gate.u_cell/CLK
      0.0649   slack (MET)

The egress output gate is clocked 0.22 ns ahead of the port registers, as in
release 2.0, so its enable has that much less time. The path from the port
had grown from 91 to 142 ps. A spare cluster in the middle of the north
strip sat right under the egress pins, and the enable logic had spread 34 um
west of the port around it.

Top setup
---------

Three changes were made, each judged on a whole sign-off slack run:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - change
     - top setup at SS
     - top hold at FF
     - worst path
   * - first build
     - +64.9 ps
     - +12.8 ps
     - ``m_axis_tready`` to the egress output gate
   * - north clusters clear of the middle eighth; top repair on every path
       under 90 ps
     - +63.8 ps
     - +9.5 ps
     - the same, now behind a 58 ps hold buffer on the port net
   * - hold repair keeps the setup repair's margin
     - +75.2 ps
     - +14.9 ps
     - the same, the enable logic still 35 um west of the port
   * - egress handshake registers in a region under the egress pins
     - +88.2 ps
     - +13.7 ps
     - ``m_axis_tready`` paths, spread over the strip's middle

The second change alone gained nothing, because hold repair had put a hold
buffer on ``m_axis_tready``'s port net, which the gate's enable shares with
a register that needed hold. With ``hold_setup_margin`` the hold buffers go
on the branches that need them. The region pulls the gate's enable logic
next to the port.

Margin run under the exact rule
-------------------------------

The new strip grid made the cut exact on every edge of the base top, but the
top then overflowed by one track twice, both at partition pin edges:

::

    margin: overflow M7 gcells (72.96, 7.41) - (73.53, 8.55) um limit 1 capacity 1 usage 2, south strip,
      nearest pin u_slice0/rst_n on the south pin edge, 0.3 um
    margin: overflow M3 gcells (303.24, 212.61) - (303.81, 213.75) um limit 9 capacity 9 usage 10, north strip,
      nearest pin u_slot_ctrl/stat_slots[4] on the north pin edge, 9.4 um

Every slice pin and controller pin on those edges was on M5, so the vertical
wires into them took M5, or M3 and M7 beside it, in the few gcell columns
under the pins. Spreading the slice's middle pin group from 15 to 24 um moved
the overflow to slice 1's ``scan_en``. With the partitions' north and south
pins alternating between M3 and M5, the base top's margin run is free of
overflow, with the cut exact on every edge.

Repeaters in the clusters, and the slice
----------------------------------------

The ``timeout_status`` patch found that no spare gate of the first mix could
carry the sticky bit's set across the north strip at SS (timeout-status ECO
record), so each cluster gained a BUFx4f. With it the slice's placement came
out differently and its routing stage read +67.1 ps, below the margin that
the slice needs for its target of +79.3 ps. The slice's repair now works on
every path under 90 ps, as the top's does.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - build (flow figures, setup at SS / hold at FF)
     - slice
     - controller
     - top
   * - first build
     - +115.3 / +12.6 ps
     - +140.7 / +12.0 ps
     - +67.8 / +10.3 ps
   * - pins on M3 and M5
     - +100.0 / +11.7 ps
     - +220.3 / +8.8 ps
     - +105.7 / +4.9 ps
   * - BUFx4f in the mix, slice margin 60 ps
     - +67.1 / +11.7 ps
     - +187.3 / +11.8 ps
     - (not built)
   * - slice margin 90 ps
     - +126.8 / +10.9 ps
     - +187.3 / +11.8 ps
     - +97.4 / +11.3 ps

The sign-off command's figures for the build with pins on M3 and M5 were
slice +109.5 / +11.7 ps, controller +230.3 / +10.8 ps and top +95.4 /
+7.4 ps.

Not covered here
----------------

These builds were timed with ``--only slack`` alone. The whole sign-off runs
of the final build are in the runs table.
