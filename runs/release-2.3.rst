Release 2.3 runs
================

Release 2.3 keeps release 2.2's RTL and closes the two targets that release
2.2 left open: total power at the base top (155.65 mW against 154.9 mW) and
the top's spare reach (166.8 um against 165 um). Both fixes are in the layout
scripts (136ff07), and the revision tops' configurations gain the power goal
(b9c8d99). The new slices moved the flat hold of the top's outputs, which the
top's output hold repair now covers with a later reference (6e4674f).

Power: the SRAM clock
---------------------

The release 2.2 slice drew 37.05 mW, of which 26.71 mW is the four SRAMs
(their Liberty clock power and the 4 mW a macro that the limits add). Of the
rest, its 5,589 hold buffers drew 0.71 mW. Tracing each hold buffer to the
pin it pads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - hold buffers in front of
     - release 2.2
     - SRAM clock 2 buffers up
     - 4 buffers up (2.3)
   * - SRAM write data (``wd_in``)
     - 865 (0.53 mW)
     - 352
     - 95
   * - SRAM address and enables
     - 45
     - 2
     - 0
   * - scan inputs (SI)
     - 4,197 (0.07 mW)
     - 4,204
     - 4,222
   * - functional D pins
     - 274
     - 278
     - 261
   * - other
     - 208
     - 108
     - 27

The buffers on the write data toggle with every sum. The SRAM had its own
clock buffer beside the nearest ungated leaf buffer, fed from the leaf's
parent net, so its edge came at 182 ps at FF, 44 ps after the write register's
(138 ps, behind the write stage's clock gate). With the SRAM's 50 ps hold on
every input, the write data needed about 35 ps of padding per bit::

    Startpoint: write_register[246]$_DFF_P_
    Endpoint: u_bank1_high.u_macro (rising edge-triggered flip-flop clocked by clk)
     137.98 ^ write_register[246]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     223.27 v hold3360/Y (BUFx4_ASAP7_75t_R)
     245.91 v hold3361/Y (BUFx2_ASAP7_75t_R)
     263.49 v u_bank1_high.u_macro/wd_in[118] (fakeram_256x128)
     182.02 ^ u_bank1_high.u_macro/clk (fakeram_256x128)
      33.75   slack (MET)

The SRAM's clock buffer now takes its input a number of buffers further up
the tree (``sram_clock_levels`` in the slice's settings). Two buffers up put
the SRAM edges at 143 to 155 ps and left 352 hold buffers on the write data;
four buffers up put them at 107 to 125 ps, 10 to 30 ps ahead of the write
register, and left 95. The read path from the SRAM gains the same, and the
SRAM's own inputs come from registers beside it with several hundred
picoseconds of setup to spare. The slice's routed setup at SS went from
+119.1 to +131.6 ps in sign-off and its hold at FF from +12.3 to
+10.4 ps. A power-only sign-off run on the trial slice read 36.71 mW
(37.05 mW in release 2.2), so the base top comes to about 154.3 mW.

Spare reach
-----------

The top's spare clusters sit in the three strips. Halfway up the row, the east
half of the channel between slices 0 and 1 lies up to 168 um from every
cluster, and the east margin beside slice 3 up to 191 um. The top's floorplan
settings now find every stretch of its own area beyond 160 um of a cluster
(the 165 um reach less 5 um for where a cluster lands and for a cell's
width) and make it a placement blockage between the end caps::

    place: placement blockage at 138.244 112.860 147.308 131.760
    place: placement blockage at 435.460 123.930 444.524 124.740
    place: placement blockage at 567.816 70.470 569.318 130.680

The farthest function cell of the base top is now ``load_slew7352``, 158.2 um
from a cluster.

The release run
---------------

``make signoff`` was run from a fresh clone of b9c8d99, with ``build/``
linked to an empty folder, the specification's limits beside the clone and
``SIGNOFF_RECORD=--record``. Every level was rebuilt to GDS, and the
partitions' layouts came out byte for byte those of the development build.
The slice, the controller and the ``drain_priority`` slice gave SIGNOFF PASS,
and the base top failed one item::

    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row bodrum_inr:goals:power_mw: remove the row

Its power read 154.35 mW, under the target, and the pending row still stood.
The run was stopped while the revision tops were being signed off, the
pending list was emptied (737fe50) and pulled into the clone, and ``make
signoff`` was run again there. Every layout stage was up to date by its
content stamps. This second run gave SIGNOFF PASS at all seven
configurations, and every own check passed but flat timing, which missed
hold at FF on one output port of each top::

    FAIL hold/func/FF: -12.1 ps, u_event_queue.event_record[7]$_DFF_P_/QN to evt_data[7]    (base)
    FAIL hold/func/FF: -12.5 ps, u_event_queue.event_record[7]$_DFF_P_/QN to evt_data[7]    (drain_priority)
    FAIL hold/func/FF: -18.0 ps, u_event_queue.event_record[7]$_DFF_P_/QN to evt_data[7]    (min_contributors, timeout_status)

The top's hold repair holds its output ports against a reference 30 ps after
its own (``runs/flat-port-hold.rst``), because flat timing counts the
partitions' registers, which end later than the top's. With the SRAMs hung
higher on the slices' trees, the slices' registers now end later still. The
flat means at FF on the base were 301.6 ps for the top's 2,662 registers,
309.5 to 323.2 ps for the slices' and 307.4 ps for the controller's. Trials
of the top from the clock tree stage, judged by flat timing with the
router's extraction (which read -1.6 ps at 30 ps, 10.5 ps more than the
sign-off extraction):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - offset
     - event port hold, flat, FF
     - setup at SS, clock tree
     - setup at SS, routed
   * - 30 ps (release run)
     - -1.6 ps
     - +98.1 ps
     - +103.7 ps
   * - 40 ps
     - +14.8 ps
     - +98.1 ps
     - +96.8 ps
   * - 47 ps
     - +24.7 ps
     - +98.0 ps
     - +98.9 ps
   * - 55 ps
     - worst hold elsewhere, +9.3 ps
     - +88.0 ps
     - +77.3 ps

At 55 ps the tree stage's repair left more hold padding on ``s_axis_tdata``
inputs, whose setup then fell below the top's target. The offset is 47 ps
(6e4674f), and ``make signoff`` was run a third time in the same clone. It
redid the top from its clock tree stage, the revisions' top ECOs and every
sign-off run::

    SIGNOFF PASS inr_slot_ctrl: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slice-drain_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bodrum_inr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-drain_priority: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL bodrum_inr-min_contributors (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

The ``min_contributors`` top failed the slew check::

    FAIL  electrical   11 of 13 items passed, 163 s
            fail slew/func/SS: 36 pins over; worst u_cmd_pipe.min_k[1]$_DFF_P_/SE 0.3269 ns (at most 0.32), u_cmd_pipe.min_k[0]$_DFF_P_/SE 0.3269 ns (at most 0.32)

Its three new ``min_k`` flops join the ``scan_en`` net of their chain
neighbour, driven by ``rebuffer1455``, a BUFx2 with 33 loads on the base.
The ECO's repair held that buffer, and its own estimate of the net's slew
stayed under the limit, so nothing was repaired. In the second run the same
patch had passed. A slew margin of 10% on the ECO's repair did not change
the buffer either. The ECO routing now leaves the buffers that drive a
touched net free to move, and sizes those whose net gained the patch's loads
from x2 to x4 after the repair (cf1dd28). On the development build the patch
then sized up two buffers, the 36 SE pins met the limit with the router's
extraction, and 1 cell was moved and 2 resized, 0.02% of the top's cells.

The third run was stopped while ``timeout_status``, which is built on the
``min_contributors`` top, was being signed off. The ECO routing fix was
pulled into the clone and ``make signoff`` was run a fourth time. It redid
the revisions' ECOs from their routing stage (the ``drain_priority`` slice
and the ``min_contributors`` and ``timeout_status`` tops), every sign-off run
and every own check, and ended with exit 2 after 93 min::

    SIGNOFF PASS inr_slot_ctrl: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slice-drain_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bodrum_inr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-drain_priority: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-min_contributors: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL bodrum_inr-timeout_status (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

The ``min_contributors`` patch sized up two buffers and passes. The
``timeout_status`` top failed at one pin::

    FAIL  electrical   11 of 13 items passed, 338 s
            fail slew/func/SS: 1 pins over; worst spare_08_invx1_1/A 0.3258 ns (at most 0.32)

That input hangs on the output of the spare flop ``spare_07_flop_clk``, an
SDFHx1 with five loads and 19 fF, which the metal-only patch takes across the
west strip to a spare inverter. It passed in the second run, on the earlier
``min_contributors`` top. The patch may not add or resize cells, so a repair
must choose other spares or repeat the net through a cluster's BUFx4f. It
stands in ``signoff/pending`` and was not repaired in this release.

Own checks
----------

Every own check passed on the base and on each revision: the scan shift
through every chain (40 at the top, 34,682 flops; 34,698 on
``drain_priority``, 34,751 on ``min_contributors`` and ``timeout_status``),
the four-state reset runs, flat timing (setup at SS and hold at FF: base
+89.5 and +9.7 ps, ``drain_priority`` +81.8 and +9.7 ps, ``min_contributors``
+76.5 and +8.7 ps, ``timeout_status`` +76.6 and +8.0 ps), the targets of
every level (slice 28,402 placed cells, ``drain_priority`` 28,500,
utilization 43.4% and 57.9%, SLVT 5.8%, 0.1% and 3.3%, spare reach 48.8,
24.5 and 158.2 um), ``check-unchanged-drain_priority``, and the margin runs of
the four tops with no layer or edge over.

Hand-off
--------

``make handoff-base``, ``handoff-drain_priority`` and
``handoff-min_contributors`` on the clone, after their configurations had
passed, wrote 182 files each and read every handed-off SDC back clean::

    READBACK PASS bodrum_inr func: 2 clocks, 4285 lines
    READBACK PASS bodrum_inr shift: 2 clocks, 4282 lines

``timeout_status`` was not handed off.

Figures
-------

From the fourth run's sign-off reports. Power, drop and every SRAM path rest
on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - configuration
     - setup at SS
     - hold at FF
     - power
     - IR drop
     - placed cells
   * - ``inr_slice``
     - +131.6 ps
     - +10.4 ps
     - 36.71 mW
     - 0.31%
     - 28,402
   * - ``inr_slot_ctrl``
     - +209.6 ps
     - +11.7 ps
     - 1.88 mW
     - 0.17%
     - 15,084
   * - ``inr_slice-drain_priority``
     - +131.5 ps
     - +11.9 ps
     - 36.66 mW
     - 0.31%
     - 28,500
   * - ``bodrum_inr``
     - +89.6 ps
     - +9.8 ps
     - 154.36 mW
     - 0.28%
     - 17,347
   * - ``bodrum_inr-drain_priority``
     - +89.6 ps
     - +9.8 ps
     - 154.14 mW
     - 0.28%
     - 17,347
   * - ``bodrum_inr-min_contributors``
     - +88.1 ps
     - +9.7 ps
     - 154.23 mW
     - 0.28%
     - 17,661
   * - ``bodrum_inr-timeout_status``
     - +88.2 ps
     - +8.1 ps
     - 154.23 mW
     - 0.28%
     - 17,661

The random interleave
---------------------

The eight-peer figure on the random interleave stays at 0.9859 (0.9881 from a
zero start), below the 1.00 of release 2.1, which the throughput mend was not
to fall below. Pacing starts there where, on that stream of 24 slots, the
drains would have caught up later. With pacing switched off in a copy of the
RTL, the same bench reads 1.00 on 24, 48 and 64 slots of the random
interleave, but on 96 slots the slots open ever later while their
predecessors wait to drain, and from slot 86 on cells reach slots that open
only as they arrive (the bench refuses to predict those). With pacing the 96
slots run at 0.9871 and pass, and 48 and 64 slots at 0.9871 and 0.9877.
Raising the lag limit trades one figure against the other. In copies of the
RTL with a wider lag:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - lag limit
     - random interleave
     - peer-major, C = 8
     - peer-major, C = 4
   * - 240 (the design)
     - 0.9859
     - 0.9606
     - 0.9464
   * - 700
     - 0.9891
     - 0.9606
     - not run
   * - 2,000
     - 1.00
     - 0.9552
     - 0.8612
   * - 4,000
     - 1.00
     - 0.7699
     - not run

A limit high enough to leave the 24-slot stream alone waits for a backlog that
fewer cells per slot reach later, and at C = 4 it came within 0.012 of the
0.85 floor. Pacing only with a full drain queue left the random interleave at
0.9891. The design keeps 240, and the random figure stays below release 2.1's.
These trials were simulations of copies of the RTL and bench outside the
repository. Only the design's row is checked by the bench.

Not checked
-----------

- ``timeout_status`` is not signed off (one pin's slew) and was not handed
  off.
- The hold buffers on ``scan_en`` paths (``make enable-hold-<level>``) were
  not counted on the release 2.3 databases.
- The power of the three revision tops was first judged against the target in
  this release; their configurations had carried no power goal.
