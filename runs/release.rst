Release 1.0
===========

``make signoff`` was run once from a fresh clone of commit e77c5d2, with ``build/``
linked to an empty folder. It rebuilt the three base levels to GDS, laid both revisions
onto the routed base as ECOs, ran the sign-off command on the three base levels and on
the three revised ones, and then our own checks on the base and on each revision. It
ended with exit 0 after 109 minutes. ``make handoff`` then wrote 181 files for each of
``base``, ``drain_priority`` and ``min_contributors``.

::

    SIGNOFF PASS inr_slot_ctrl: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS inr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS inr_slice-drain_priority: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bodrum_inr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN bodrum_inr-drain_priority (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bodrum_inr-min_contributors: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff exit 0 in 109 min

The base layouts came out as in the closing run (same cell counts, slack and drop), and
the ECOs as in their own runs. The revised slice no longer leaves the arbiter's phase
mutant alive; its only survivor is the drain queue bit that the base shares.

The open run is the ``drain_priority`` top, whose cells are the base's. Its frozen check
stops, and the goal that reads the check's figures fails with it::

    OPEN  frozen       0 of 1 items passed, 26 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    OPEN  goals        2 of 3 items passed, 0 s
            error eco_changed_cells_pct: this run measured no figure cells_moved; ...

Both stand in ``signoff/pending`` with a ``tool:`` reason (``runs/eco-revisions.rst``),
and our check passed in their place::

    PASS bodrum_inr: build/eco/drain_priority/bodrum_inr/5_final.def equals build/bodrum_inr/7_final.def
    PASS bodrum_inr: no cell added, removed, moved or resized
    UNCHANGED PASS

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base
     - ``drain_priority`` slice
     - ``drain_priority`` top
     - ``min_contributors`` top
   * - setup at SS (sign-off)
     - slice +54.3, controller +177.0, top +70.3 ps
     - +54.2 ps
     - +70.3 ps
     - +66.8 ps
   * - hold at FF (sign-off)
     - slice +7.9, controller +12.1, top +8.7 ps
     - +7.4 ps
     - +8.7 ps
     - +8.2 ps
   * - flat timing, setup and hold
     - +50.3, +8.7 ps
     - +50.4, +8.7 ps (revision)
     -
     - +50.4, +8.2 ps
   * - IR drop
     - 0.36%, 0.15%, 0.32%
     - 0.36%
     - 0.32%
     - 0.32%
   * - SLVT share
     - 11.1%, 0.2%, 3.4%
     - 11.6%
     - 3.4%
     - 3.4%
   * - cells added, removed, moved, resized
     -
     - 543, 551, 0, 0
     - 0, 0, 0, 0 (retiming stage)
     - 386, 8, 0, 0
   * - placed cells
     - 34,676, 15,031, 16,322
     - 34,668
     - 16,322
     - 16,700
   * - top power
     - 154.9 mW
     -
     - 155.6 mW
     - 155.7 mW
   * - eight-peer beats per cycle
     - 1.00
     - 0.954 (least run 0.933)
     - the same
     - the same
   * - scan chains shifted
     - 40 at the top, 8 and 4 in the partitions
     - 8
     - 40
     - 40
   * - DRC markers judged, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

The flat timing of ``drain_priority`` is the whole chip with the revised slice, the base
controller and the ``drain_priority`` top. Power, drop and every SRAM path rest on the
SRAM's typical-only view and are estimates.
