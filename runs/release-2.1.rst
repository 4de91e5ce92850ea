Release 2.1 runs
================

Release 2.1 adds spare cells at every level, lays the base and both
revisions out again on them, and adds ``timeout_status`` in metal alone.
``make signoff`` was run from a fresh clone of a97ef6a, with ``build/``
linked to an empty folder, the specification's limits beside the clone and
``SIGNOFF_RECORD=--record``. It rebuilt every level of the base to GDS, laid
the three revisions onto the routed base as ECOs, ran the sign-off command
on the seven configurations, at most three at once, and then our own checks
and the margin runs on the base and on each revision. It ended with exit 0
after 2 h 21 min::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slot_ctrl: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bodrum_inr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS inr_slice-drain_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bodrum_inr-drain_priority: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-min_contributors: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-timeout_status: 30 passed; not applicable: antenna, rebuilt, faults, record
    make signoff exit 0 in 141 min

Every layout of the run is byte for byte that of the run at 982d892 below
and of the development builds: the DEF of each base level and of each
revised level has the same sha256 in all three builds (base top
5beba5b4..., ``min_contributors`` top e13cce4a..., ``timeout_status`` top
da204dff...).

Own checks
----------

Every own check passed on the base and on each revision:

- scan shift through every chain of each level's final netlist: 40 chains
  at the top (34,630 flops in the base, 34,699 with ``min_contributors``),
  8 in a slice, 4 in the controller, the spare flops included;
- the four-state reset run, with the ID read as 0x4252_0001 on the base
  and 0x4252_0002 on ``timeout_status``;
- flat timing, setup at SS and hold at FF: base +96.9 and +11.1 ps,
  ``drain_priority`` +93.4 and +8.9 ps, ``min_contributors`` +84.8 and
  +9.0 ps, ``timeout_status`` +84.8 and +9.4 ps;
- the targets of every level of the base and of each revision, including
  the spare counts, mix, flops per clock, reach and share;
- ``check-unchanged-drain_priority``: the ``drain_priority`` top's DEF
  equals the base's, with no cell changed.

``make enable-hold-<level>``, run by hand on the clone's databases after
the layouts were written, found no hold buffer on a path from ``scan_en``
at the clock tree and routing stages of all three levels (the slice's
repairs kept 4,552 and 1,253 hold buffers, the controller's 151 and 271,
the top's 1,698 and 1,642, none of them on the ``scan_en`` tree).

The margin runs, each on the top database that the run had just built::

    margin: 0 markers of earlier runs removed
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 50.7 s in all      (base, clock tree database)
    margin: 0 markers of earlier runs removed
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 49.7 s in all      (drain_priority top)
    margin: 2 markers of earlier runs removed
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 49.8 s in all      (min_contributors top)
    margin: 0 markers of earlier runs removed
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 49.5 s in all      (timeout_status top)

The sign-off command's lock check, run with ``--only lock`` on checkouts of
ba9d047 (release 2.0) and ef367fc (release 1.1) beside the same limits,
passed at all three levels of each, so both releases still build from their
commits.

Hand-off
--------

``make handoff-<revision>`` for each revision, on the same clone, wrote 182 files for each of ``base``,
``drain_priority``, ``min_contributors`` and ``timeout_status``, with the
sign-off runs' extraction, in 9 minutes, and read every handed-off SDC back
clean. For each revision::

    READBACK PASS inr_slice func: 1 clocks, 956 lines
    READBACK PASS inr_slice shift: 1 clocks, 954 lines
    READBACK PASS inr_slot_ctrl func: 1 clocks, 757 lines
    READBACK PASS inr_slot_ctrl shift: 1 clocks, 755 lines
    READBACK PASS bodrum_inr func: 2 clocks, 4285 lines
    READBACK PASS bodrum_inr shift: 2 clocks, 4282 lines

The first three revisions were written while the ``timeout_status`` top
was still being signed off, and that revision after its run.

First clean run, commit 982d892
-------------------------------

The same run from a fresh clone of 982d892 ended with exit 2 after
2 h 33 min. All seven configurations gave SIGNOFF PASS, with the figures
below, and every own check passed except the margin run of the
``min_contributors`` top::

    margin: 0 layer overflows, 2 edge overflows with 2 tracks cut, 65.6 s in all

Both marks were congestion markers that the ECO's own global route had
stored in the database. The margin route itself ended with no overflow on
any layer. Since ab91513 the margin script removes such markers before it
routes (margin run record, section Stale router markers), and on the same
layout the run then passes. Only the margin script and documents changed
between the two commits, so the layouts and the sign-off verdicts are the
same.

Figures
-------

From the release run's sign-off reports and our own checks. Power, drop and
every SRAM path rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 12 11 11

   * - figure
     - slice
     - controller
     - base top
     - ``drain_priority`` slice
     - ``drain_priority`` top
     - ``min_contributors`` top
     - ``timeout_status`` top
   * - setup at SS
     - +133.2 ps
     - +209.6 ps
     - +93.7 ps
     - +133.2 ps
     - +93.7 ps
     - +92.8 ps
     - +94.0 ps
   * - hold at FF
     - +12.6 ps
     - +11.7 ps
     - +11.1 ps
     - +13.0 ps
     - +11.1 ps
     - +11.3 ps
     - +11.2 ps
   * - placed cells
     - 29,374
     - 15,084
     - 16,257
     - 29,401
     - 16,257
     - 16,627
     - 16,627
   * - spare cells
     - 270
     - 105
     - 137
     - 270, none used
     - 137, none used
     - 137, none used
     - 137, 16 used
   * - utilization
     - 43.8%
     - 57.9%
     -
     - 43.8%
     -
     -
     -
   * - IR drop
     - 0.30%
     - 0.17%
     - 0.69%
     - 0.32%
     - 0.69%
     - 0.69%
     - 0.69%
   * - power
     - 36.3 mW
     - 1.9 mW
     - 152.6 mW
     - 36.7 mW
     - 154.1 mW
     - 154.2 mW
     - 154.2 mW
   * - ECO changes
     -
     -
     -
     - 670 cells added, 0 moved or resized
     - none (DEF equal to the base's)
     - 378 added, 8 removed, 1,012 nets rerouted
     - 0 cells changed, 33 nets rerouted
   * - eight-peer beats per cycle
     - 1.00
     - 1.00
     - 1.00
     - 0.9549, least run 0.9337
     - 0.9549, least run 0.9337
     - 0.9549, least run 0.9337
     - 0.9549

The top's worst IR drop is on VDD, 0.69% (VSS 0.28%), at the rail of the
channel row at (279.2, 23.5) um, beside the controller's south-west corner,
where the top's clock tree puts four of its buffers in one row segment. It
is under the top's share of 1.0% and was not reduced. At 1de3500 the top
had 0.28%, before the strips' rail vias went from three cuts to two for the
margin run.

Layout picture
--------------

The README's picture (``runs/release21_bodrum_inr_routed.png``) is the
routed base top, drawn by ``scripts/layout_image.tcl`` and reduced by
pngquant, from the clone at 982d892, whose layouts equal this run's.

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

Earlier runs
------------

Before the clean runs, release 2.1 was judged by a run from a fresh clone of
8a8cee6 and whole runs of the tops at 2cff06d on the same clone. They found
the ECO clock slew fault below, and two of the tops' runs were lost to the
machine's memory, since four whole top runs side by side left no room for
anything else. ``make signoff`` has since run at most three at once
(982d892).

Run at 8a8cee6
~~~~~~~~~~~~~~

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
  margin run on the ``min_contributors`` top (margin run record). The
  targets check of the base and of ``drain_priority`` failed only its
  ``ir_drop`` item, which reads the killed runs' reports.

Runs at 2cff06d
~~~~~~~~~~~~~~~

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
when that session ended, and was lost with it.

The own checks that read these runs were made again at 2cff06d, and the
revision targets check at 96e40a3, which changes only its make rule (the
spares that ``timeout_status`` uses had been named to every level, and the
controller failed on names that it does not have):

- scan shift through every chain, four-state reset run and flat timing of
  ``min_contributors`` and ``timeout_status``: PASS (flat hold at FF +9.0
  and +9.4 ps, on ``m_axis_tdata[127]``);
- targets of the base and of both top revisions: PASS at every level;
- the margin runs: ``timeout_status`` clean, ``min_contributors`` with
  the two stale markers described above.

The first run's own checks on the partitions, the base and
``drain_priority`` stand, since their layouts did not change: scan shift
(40 chains at the top, 8 in a slice, 4 in the controller), the four-state
reset run, flat timing (base setup +96.9 ps at SS, hold +11.1 ps at FF;
``drain_priority`` hold +8.9 ps) and ``check-unchanged-drain_priority``.
``make enable-hold-<level>`` on the clone's databases found 0 hold buffers
on paths from ``scan_en`` at the clock tree and routing stages of all three
levels.

The records of ``runs/signoff.csv`` that these runs wrote were lost in the
clone when the file was checked out again. Every row was written again by
the release run at a97ef6a.

Weaknesses
----------

- ``timeout_status`` may change only M1 to M4, so every net that it taps
  must lie below M5 in the ``min_contributors`` top. Two placement trials
  of that revision (margin run record) took such a net up to M5, and the
  metal-only stage then stopped. A change to the ``min_contributors`` ECO
  can therefore break the later revision.
- The partitions' registers sit about 20 ps after the top's at FF, and the
  output hold is padded for it instead of the tree being balanced
  (``runs/flat-port-hold.rst``).
