Release 2.1 runs
================

Release 2.1 adds spare cells at every level, lays the base and both
revisions out again on them, and adds ``timeout_status`` in metal alone.
This record holds the runs of ``make signoff`` that were made for it. The
release is not signed off: the margin run of the ``min_contributors`` top
still fails, and the clean run at one commit that the release needs was not
made (section Still open).

First run, commit 8a8cee6
-------------------------

``make signoff`` was run once from a fresh clone of 8a8cee6, with
``build/`` linked to an empty folder, the specification's limits beside the
clone and ``SIGNOFF_RECORD=--record``, since the top's layout had changed
since the last recorded figures. It ended with exit 2 after 1 h 55 min::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slot_ctrl: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slice-drain_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bodrum_inr-min_contributors (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL bodrum_inr-timeout_status (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

- The two revision tops failed the clock slew limit at TT::

      fail slew/func/TT: 74.399 ps (at most 60), u_event_queue.below_min[7]$_DFFE_PP_/CLK; 11 of 2715 pins over

  The ECO hangs each new flop on the leaf net nearest its first place, and
  then spreads the revision's new cells before legalizing them. The spread
  had carried the four ``below_min`` flops of ``clknet_leaf_27_clk`` 33 um
  west of that leaf's other flops. Since 9236f46, each new flop joins the
  nearest leaf of its own tree again after the spread (four new flops a
  leaf at most), and the changed leaf nets are routed with the patch's. The
  placement does not change. The development check of the rebuilt
  ``min_contributors`` top passed ``clocks`` with 35.4 ps at worst.
- The whole runs of the base top and the ``drain_priority`` top were killed
  by the kernel's out-of-memory killer (exit 137), 70 minutes in, while that
  development check ran beside the four tops' runs. They left no verdict.
- Every own check that did not need those two runs passed, apart from the
  margin run on the ``min_contributors`` top (section Margin runs). The
  targets check of the base and of ``drain_priority`` failed only its
  ``ir_drop`` item, which reads the killed runs' reports.

Second run, commit 2cff06d
--------------------------

The clone was moved to 2cff06d, which changes the ECO placement and
routing scripts and the spare map script, and ``make eco`` made again the
stages whose content stamps changed. The ``drain_priority`` slice's ECO
stages ran again and wrote the same DEF (sha256 cdd9d8f8...), and no base
stage ran, so the partitions' and the revised slice's runs above judge the
same layouts and GDS. The four tops were then signed off again with
``--record``, and the own checks run again on every configuration.

The three tops that were judged again passed, each in about 81 minutes with
four runs side by side::

    SIGNOFF PASS bodrum_inr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-min_contributors: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-timeout_status: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``drain_priority`` top's run was killed by the out-of-memory killer a
second time, 8 minutes in, while the four tops' runs were in their timing
checks together, and was started again with two jobs. It had not ended
when this record was written, so that configuration has no verdict here.

The own checks that read these runs were made again at 2cff06d, and the
revision targets check at 96e40a3, which changes only its make rule (the
spares that ``timeout_status`` uses had been named to every level, and the
controller failed on names that it does not have):

- scan shift through every chain, four-state reset run and flat timing of
  ``min_contributors`` and ``timeout_status``: PASS (flat hold at FF +9.0
  and +9.4 ps, on ``m_axis_tdata[127]``);
- targets of the base and of both top revisions: PASS at every level;
- the margin runs of ``min_contributors`` and ``timeout_status`` (section
  Margin runs).

The first run's own checks on the partitions, the base and
``drain_priority`` stand, since their layouts did not change: scan shift
(40 chains at the top, 8 in a slice, 4 in the controller), the four-state
reset run, flat timing (base setup +96.9 ps at SS, hold +11.1 ps at FF;
``drain_priority`` hold +8.9 ps) and ``check-unchanged-drain_priority``.
``make enable-hold-<level>`` on the clone's databases found 0 hold buffers
on paths from ``scan_en`` at the clock tree and routing stages of all three
levels.

The records of ``runs/signoff.csv`` that the runs wrote were lost in the
clone when the file was checked out again before the pull to 96e40a3. The
tops' figures were written again by runs of the placement, routing, power,
levels, slack, constrained and exceptions checks with ``--record`` on the
same layouts; the partitions' rows are those of the same layouts' earlier
runs.

Figures
-------

Whole runs above; power, drop and every SRAM path rest on the SRAM's
typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - slice
     - controller
     - base top
     - ``drain_priority`` slice
     - ``min_contributors`` top
     - ``timeout_status`` top
   * - setup at SS
     - +133.2 ps
     - +209.6 ps
     - +93.7 ps
     - +133.2 ps
     - +92.8 ps
     - +94.0 ps
   * - hold at FF
     - +12.6 ps
     - +11.7 ps
     - +11.1 ps
     - +13.0 ps
     - +11.3 ps
     - +11.2 ps
   * - placed cells
     - 29,374
     - 15,084
     - 16,257
     - 29,401
     - 16,627
     - 16,627
   * - utilization
     - 43.8%
     - 57.9%
     -
     - 43.8%
     -
     -
   * - IR drop
     - 0.30%
     - 0.17%
     - 0.69%
     - 0.32%
     - 0.69%
     - 0.69%
   * - power
     - 36.3 mW
     - 1.9 mW
     - 152.6 mW
     - 36.7 mW
     - 154.2 mW
     - 154.2 mW
   * - clock slew at TT, worst
     -
     -
     - 31.8 ps
     -
     - 35.4 ps
     - 35.4 ps
   * - ECO changes
     -
     -
     -
     - 670 cells added, 0 moved or resized
     - 378 added, 8 removed, 1,012 nets rerouted
     - 0 cells changed, 33 nets rerouted
   * - eight-peer beats per cycle
     - 1.00
     - 1.00
     - 1.00
     - 0.9549, least run 0.9337
     - 0.9549, least run 0.9337
     - 0.9549

The top's IR drop rose from 0.28% (1de3500) to 0.69%, under its share of
1.0%. The strips' rail vias have two cuts instead of three, which the
margin run needed, and the drop was not traced further.

Margin runs
-----------

::

    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 74.1 s in all      (base, clock tree database)
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 66.2 s in all      (drain_priority top)
    margin: 0 layer overflows, 2 edge overflows with 2 tracks cut, 55.6 s in all      (min_contributors top, 2cff06d)
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 55.3 s in all      (timeout_status top, 2cff06d)

The ``min_contributors`` top has no edge over the exact cut on any layer,
but the router's own report marks two edges of the north strip at x 269 um
(over slice 1's north-east corner, beside the channel west of the
controller), one with usage above capacity and one below it, and the run
counts every such mark. At 8a8cee6, before the ECO clock fix, the same top
had three marks there. The attempts and their results are in the margin run
record, section Closing the revision tops.

Spare cells and the ``timeout_status`` route
--------------------------------------------

The pictures are drawn by ``scripts/spare_map.py`` from the clone's
layouts. Red marks are spare cells. In the third picture, the 16 spares
that ``timeout_status`` connects have blue frames, and its 33 changed nets
are drawn on M2 (green), M3 (orange) and M4 (purple): the set path runs
from the event queue in the middle of the north strip through four cluster
buffers to the west strip, where the sticky bit and its read logic sit in
one cluster.

A slice (``runs/inr_slice_spares.png``, 18 clusters over the datapath band):

.. image:: inr_slice_spares.png
   :width: 260

The base top (``runs/bodrum_inr_spares.png``, 9 clusters in the strips):

.. image:: bodrum_inr_spares.png
   :width: 700

The ``timeout_status`` top (``runs/timeout_status_route.png``):

.. image:: timeout_status_route.png
   :width: 700

Still open
----------

- The margin run of the ``min_contributors`` top (``signoff/pending``).
- One ``make signoff`` from a fresh clone at one commit. The runs above span
  8a8cee6, 2cff06d and 96e40a3, with the layouts that did not change
  carried over, and two of the tops' runs were lost to memory. Four whole
  runs of the tops side by side left no room for anything else on this
  machine.
- ``make handoff`` was not run for release 2.1.
- The partitions' registers sit about 20 ps after the top's at FF, and the
  output hold is padded for it instead of the tree being balanced
  (``runs/flat-port-hold.rst``).
