Release 2.0
===========

``make signoff`` was run once from a fresh clone of commit ba9d047, with
``build/`` linked to an empty folder and the specification's limits beside
the clone, so the lock check ran. It rebuilt the three base levels of the
derivative to GDS, laid both revisions onto the routed base as ECOs, ran the
sign-off command on the three base levels and on the three revised ones, and
then our own checks and the margin runs on the base and on each revision. It
ended with exit 0 after 2 h 14 min. The last layout, the
``min_contributors`` top's GDS, was written 15 minutes in, and the sign-off
runs, which started on the partitions while the top was still being laid
out, took the rest. ``make handoff`` then wrote 181 files for each of ``base``,
``drain_priority`` and ``min_contributors`` and read every handed-off SDC
back clean, in 5 minutes.

::

    SIGNOFF PASS inr_slot_ctrl: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS inr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS inr_slice-drain_priority: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bodrum_inr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bodrum_inr-drain_priority: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bodrum_inr-min_contributors: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff exit 0 in 2:14:02

Every layout of the run is byte for byte the one that the development runs
had signed off (derivative sign-off runs): the DEF of each base level and
of each revised level has the same sha256 in both builds. The record check,
which compares every figure with ``runs/signoff.csv``, passed at every
configuration. One figure moved within the check's 2%: the tops' power is
1.9 mW above the development runs', because those runs counted the
controller by its Liberty view before its own run had been made again (the
power check's note said so), and this run counted its 1.881 mW. The three
power figures were then recorded again from this run's layouts with
``--only power --record``.

Hand-off
--------

The hand-off read-back gave, for each revision::

    READBACK PASS inr_slice func: 1 clocks, 956 lines
    READBACK PASS inr_slice shift: 1 clocks, 954 lines
    READBACK PASS inr_slot_ctrl func: 1 clocks, 757 lines
    READBACK PASS inr_slot_ctrl shift: 1 clocks, 755 lines
    READBACK PASS bodrum_inr func: 2 clocks, 4285 lines
    READBACK PASS bodrum_inr shift: 2 clocks, 4282 lines

Own checks
----------

Every own check passed on the base and on each revision: the scan shift
through every chain (40 chains at the top, the slice's 8 of 902 or 903
flops, the controller's 4), the four-state reset run, flat timing and the
targets. ``check-unchanged-drain_priority`` found the ``drain_priority`` top
equal to the base's DEF with no cell changed. The margin runs, each on the
top database that the run had just built::

    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 62.1 s in all      (base, clock tree database)
    margin: 65 gcell edges over exactly 2 tracks less than before the cut
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 69.2 s in all      (drain_priority top)
    margin: 96 gcell edges over exactly 2 tracks less than before the cut
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 52.0 s in all      (min_contributors top)
    margin: 98 gcell edges over exactly 2 tracks less than before the cut

The second line of each is the stage's count against an exact cut, which
the margin run record explains. The run is judged on the first.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base
     - ``drain_priority`` slice
     - ``drain_priority`` top
     - ``min_contributors`` top
   * - setup at SS (sign-off)
     - slice +89.3, controller +105.1, top +91.4 ps
     - +89.0 ps
     - +91.4 ps
     - +90.9 ps
   * - hold at FF (sign-off)
     - slice +8.0, controller +5.7, top +12.2 ps
     - +7.3 ps
     - +12.2 ps
     - +11.9 ps
   * - flat timing, setup at SS and hold
     - +88.8, +10.6 ps
     - +88.4, +10.6 ps (revision)
     -
     - +88.4, +10.6 ps
   * - placed cells
     - 29,173, 14,926, 16,290
     - 29,196
     - 16,290
     - 16,570
   * - utilization, SLVT share
     - slice 43.6%, 4.2%; controller 57.5%, 0.2%; top 3.5%
     - 43.6%, 4.2%
     - 3.5%
     - 3.5%
   * - IR drop
     - 0.33%, 0.16%, 0.32%
     - 0.35%
     - 0.32%
     - 0.32%
   * - top power (estimate)
     - 152.4 mW
     -
     - 153.9 mW
     - 154.0 mW
   * - eight-peer beats per cycle
     - 1.00
     - 0.9549 (least run 0.933)
     - the same
     - the same
   * - longest drain wait, bank 1 wait, holed stream
     -
     - 8, 4, 896 cycles
     - the same
     - the same
   * - margin run, two tracks cut
     - no overflow
     -
     - no overflow
     - no overflow
   * - DRC markers judged, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

The flat timing of ``drain_priority`` is the whole chip with the revised
slice, the base controller and the ``drain_priority`` top. Power, drop and
every SRAM path rest on the SRAM's typical-only view and are estimates.

Layout pictures
---------------

The pictures were drawn from the development layouts, which are byte-equal
to this run's (``scripts/layout_image.tcl``): the top, a slice and the
controller, each routed.

.. image:: derivative_bodrum_inr_routed.png
   :width: 520

.. image:: derivative_inr_slice_routed.png
   :width: 260

.. image:: derivative_inr_slot_ctrl_routed.png
   :width: 60

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1 (ef367fc)
     - release 2.0 target
     - release 2.0 (ba9d047)
   * - placed cells per slice
     - 34,676
     - at most 30,500
     - 29,173 (``drain_priority`` 29,196)
   * - slice setup slack at SS
     - +54.3 ps
     - at least +54.3 ps
     - +89.3 ps (``drain_priority`` +89.0 ps)
   * - die area
     - 130,748 um2
     - not above 130,748 um2, margin inside
     - 130,748 um2
   * - total power
     - 154.9 mW
     - not above 154.9 mW
     - 152.4 mW (revisions 153.9 and 154.0 mW, against 155.6 and 155.7)
   * - eight-peer beats per cycle
     - 1.00; 0.954, least run 0.933
     - at least 0.85, none more than 0.02 below
     - 1.00; 0.9549, least run 0.933
   * - one-peer egress-bound stream
     - not measured
     - 0.25 beats per cycle
     - 0.2500 on the base and both revisions
   * - hold buffers on paths from ``scan_en``
     - 80
     - only those that a mode needs, counted
     - 0 at every stage of every level (scan enable path record)
   * - margin run, two tracks cut
     - 19 layers and 14 edges over
     - no overflow, base and both revision tops
     - no overflow on all three

Later commits
-------------

The commits after ba9d047 change no RTL, constraint, layout stage script
or layout setting. They count the controller's routing-stage hold buffers (scan
enable path record), add two bank 0 parts to the ``drain_priority`` run,
which drive the wait of five behind three-beat cells and four behind whole
cells (drain wait record), record their two figures and the tops' power from
this run in ``runs/signoff.csv``, and change documents. The bench parts are
in the revision's bench patch, so the next ``make signoff`` runs them in the
revision's bench check. This run did not. Their bench-only runs on the
revised slice and both revision tops passed. With the release clone moved
to c3a7c1a, ``make signoff-layouts eco`` made only the revisions' patched
source copies again and ran no layout stage, since every stage's content
stamp was unchanged.

Not covered
-----------

- The slice's drain queue mutant (entry 1, row bit 1, number 22 in this
  draw) survives the sign-off command's mutation check, as in release 1.1.
  ``make prove-mutants`` proves it harmless on the drain stream that the
  interface note states (drain queue survivor record).
- The margin run's blockages are not an exact cut on about 3% of the gcell
  edges (margin run record).
- The SRAM has no layout in the kit, so the merged GDS holds an empty cell
  for it.
