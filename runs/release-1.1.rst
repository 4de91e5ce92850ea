Release 1.1
===========

``make signoff`` was run once from a fresh clone of commit ef367fc, with
``build/`` linked to an empty folder and the specification's limits beside
the clone, so the lock check ran. It rebuilt the three base levels to GDS,
laid both revisions onto the routed base as ECOs, ran the sign-off command on
the three base levels and on the three revised ones, and then our own checks
on the base and on each revision. It ended with exit 0 after 2 h 19 min,
with a CI run from another clean clone going on beside it for the first
17 minutes. ``make handoff`` then wrote 181 files for each of ``base``,
``drain_priority`` and ``min_contributors`` and read every handed-off SDC
back clean, in 4.5 minutes. Later commits change documents only.

::

    SIGNOFF PASS inr_slot_ctrl: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS inr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS inr_slice-drain_priority: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bodrum_inr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bodrum_inr-drain_priority: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bodrum_inr-min_contributors: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff exit 0 in 2:19:10

The ``drain_priority`` top has no frozen table now, because its revision
changes no cell of it, and our check holds it to the base::

    PASS bodrum_inr: build/eco/drain_priority/bodrum_inr/5_final.def equals build/bodrum_inr/7_final.def
    PASS bodrum_inr: no cell added, removed, moved or resized
    UNCHANGED PASS

Every own check passed on the base and on each revision (scan shift, four-state
reset run, flat timing, targets). The hand-off read-back gave, for each
revision::

    READBACK PASS inr_slice func: 1 clocks, 956 lines
    READBACK PASS inr_slice shift: 1 clocks, 954 lines
    READBACK PASS inr_slot_ctrl func: 1 clocks, 757 lines
    READBACK PASS inr_slot_ctrl shift: 1 clocks, 755 lines
    READBACK PASS bodrum_inr func: 2 clocks, 4285 lines
    READBACK PASS bodrum_inr shift: 2 clocks, 4282 lines

The layouts are those of release 1.0 byte for byte, as the rebuild at 23240df
had shown (``scan-enable-paths.rst``), and every sign-off figure is the same.
The record check passed on every configuration. The changes since 1.0 are in
the constraints handed off, the flow's reports, the bench and the proofs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - record
   * - ``drain_priority`` top signed off without a frozen table
     - this run
   * - hand-off SDC in standard commands, read back in a fresh timer
     - ``handoff-sdc.rst``
   * - slice survivor 25 proved harmless, and the drain stream proved
     - ``drain-queue-survivor.rst``
   * - drain wait driven to its bound of 8 cycles, holed stream derived
     - ``drain-wait.rst``
   * - enable paths left out of the flow's reports
     - ``scan-enable-paths.rst``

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
   * - flat timing, setup at SS and hold
     - +50.3, +8.7 ps
     - +50.4, +8.7 ps (revision)
     -
     - +50.4, +8.2 ps
   * - IR drop
     - 0.36%, 0.15%, 0.32%
     - 0.36%
     - 0.32%
     - 0.32%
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
   * - longest drain wait, holed stream
     -
     - 8 cycles, 896 cycles
     - the same
     - the same
   * - DRC markers judged, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

The flat timing of ``drain_priority`` is the whole chip with the revised slice, the base
controller and the ``drain_priority`` top. Power, drop and every SRAM path rest on the
SRAM's typical-only view and are estimates.

Not covered by this run: the flow's hold repair still buffers the paths from
``scan_en``, and the top's first global route keeps a margin of only one or two
tracks at the partitions' pin edges (``scan-enable-paths.rst``).
