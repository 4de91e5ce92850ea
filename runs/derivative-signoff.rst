Derivative sign-off runs
========================

These are the development runs of the sign-off command on the release 2.0
derivative, one configuration at a time with ``--record``, on layouts built
in the working folder from commit 32b37f1's flow (the layouts are the same at
3a66239, whose clean clone passed the landing checks in 13 min). They are
not one ``make signoff`` from a clean checkout. That run followed at
ba9d047, on byte-equal layouts (release 2.0 record).

Verdicts
--------

::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slot_ctrl: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bodrum_inr (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  levels       2 of 2 items passed, 35 s      (bodrum_inr, --only levels, after the partitions' runs)

The top's run started while the partitions' own runs were being made again
with ``--record``, so its levels check found the slice's earlier report (which
had failed only its record check) and no report of the controller. Once both
partitions' runs had passed, ``--only levels`` on the top passed. In ``make
signoff`` the top's run waits for both partitions' runs, so this does not
arise there. The record check is not compared in a ``--record`` run; the
figures it wrote are in ``signoff.csv``.

The revisions' runs went the same way::

    SIGNOFF PASS inr_slice-drain_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bodrum_inr-drain_priority (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL bodrum_inr-min_contributors (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
    PASS  levels       2 of 2 items passed, 25 s      (bodrum_inr-drain_priority, --only levels)
    PASS  levels       2 of 2 items passed, 30 s      (bodrum_inr-min_contributors, --only levels)

Both revision tops also started before the ``drain_priority`` slice's run
with ``--record``, and their levels checks passed on their own reruns after
it. Every goal passed: the slices' setup slack and placed cells, the top's
die and power, and the eight-peer figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``drain_priority`` slice
     - ``drain_priority`` top
     - ``min_contributors`` top
   * - setup slack at SS
     - +89.0 ps
     - +91.4 ps
     - +90.9 ps
   * - hold slack at FF
     - +7.3 ps
     - +12.2 ps
     - +11.9 ps
   * - placed cells
     - 29,196
     - 16,290
     - 16,570
   * - ECO cells added, removed, moved or resized
     - 682, 659, 0%
     - none (the base's top)
     - 288, 8, 0%
   * - power (estimate)
     - 36.7 mW
     - 152.0 mW
     - 152.1 mW
   * - eight-peer beats per cycle
     - 0.9549
     - 0.9549
     - 0.9549
   * - holed stream, longest drain wait, bank 1 wait
     - 896, 8, 4 cycles
     - 896, 8, 4 cycles
     - 896, 8, 4 cycles

Release 1.1's revisions gave 0.954 eight-peer beats per cycle and 155.6 and
155.7 mW. The three tops' power figures here are low by the controller's
1.9 mW: their runs started before the controller's own run had been made
again, so the power check counted the controller only by its Liberty view
(its note says so). In the release run, with every partition's run in
place, the tops gave 152.4, 153.9 and 154.0 mW (release 2.0 record). ``make check-targets-drain_priority`` and ``make
check-targets-min_contributors`` passed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``inr_slice``
     - ``inr_slot_ctrl``
     - ``bodrum_inr``
   * - setup slack at SS
     - +89.3 ps
     - +105.1 ps
     - +91.4 ps
   * - hold slack at FF
     - +8.0 ps
     - +5.7 ps
     - +12.2 ps
   * - placed cells
     - 29,173
     - 14,926
     - 16,290
   * - cell area
     - 4,853.7 um2
     - 2,321.9 um2
     - 2,073.0 um2
   * - die
     - 24,667 um2 (120.528 x 204.66 um)
     - 4,332 um2 (21.168 x 204.66 um)
     - 130,748 um2 (571.725 x 228.69 um)
   * - utilization
     - 43.6%
     - 57.5%
     -
   * - power (estimate)
     - 36.3 mW
     - 1.9 mW
     - 150.5 mW
   * - static IR drop
     - 0.33%
     - 0.16%
     - 0.32%
   * - port register skew
     - 8 ps
     - 7 ps
     - 17 ps
   * - mutants caught, control mutants caught
     - 97%, 100%
     - 100%, 100%
     - 100%, 90%
   * - lines, branches covered
     - 100%, 100%
     - 100%, 99.2%
     - 100%, 99.8%
   * - DRC markers against the design
     - 0
     - 0
     - 0

The slice's one surviving mutant is the drain queue's entry 1, row bit 1
stuck at 0, number 22 in this draw and 25 in release 1.1's, which ``make
prove-mutants`` proves harmless on the drain stream (drain queue survivor
record). The top's power is 4.3 mW below release 1.1's 154.9 mW; each slice
takes 36.3 mW against 36.7 mW there.

Own checks
----------

On the base, at the same layouts: ``make check-scan`` (40 chains shift),
``make check-xprop``, ``make check-flat-timing`` (setup +88.8 ps and hold
+10.6 ps in the functional mode, flat across the hierarchy) and ``make
check-targets`` (slices 43.6%, controller 57.5%, SLVT 4.2%, 0.2% and 3.5%,
slice 29,173 placed cells, channels 11.664 um, no M7 wire on a NIC track, IR
0.32% plus 0.33%) all passed. On each revision ``check-scan``,
``check-xprop`` and ``check-flat-timing`` passed (flat setup +88.4 ps, hold
+10.6 ps on both), and ``make check-unchanged-drain_priority`` found the
``drain_priority`` top equal to the base's DEF. The margin runs are in the
margin run record.

Hand-off
--------

``make -j 3 handoff`` on the same layouts wrote 181 files for each of base,
``drain_priority`` and ``min_contributors`` in 6.4 min, and all 18 handed-off
SDCs read back clean (``READBACK PASS`` 18 times; the base top's functional
read-back gave +93.7 ps setup and +11.9 ps hold over ss, tt and ff).

Not run
-------

- One ``make signoff`` from a clean checkout with the limits beside it,
  which would make this a release.
