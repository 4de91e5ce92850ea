Flat hold on the egress ports
=============================

Flat timing of the release 2.1 layouts of commit 1de3500, on the netlists and
extractions of their whole sign-off runs, failed hold at FF on one output
path, while the top's own sign-off run passed the same path by +9.2 ps::

    FAIL hold/func/FF: -15.7 ps, u_egress.egress_user_q[11]$_DFF_P_/QN to m_axis_tuser[11]

Cause
-----

Port budgets count from the mean clock arrival at the registers, and the
constraints pick the register nearest that mean as the budgets' reference
pin. The top's own run sees only the top's registers, since the partitions
are abstracts there. Flat timing sees every register of the engine, and four
fifths of them sit in the partitions. Their trees end later than the top's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - registers
     - mean late arrival at FF
     - at SS
   * - top (2,662)
     - 268.0 ps
     - 499.0 ps
   * - slices (7,244 each)
     - 286.7 to 296.3 ps
     - 520.8 to 528.5 ps
   * - controller (3,012)
     - 287.3 ps
     - 504.9 ps

The flat reference was a register of slice 3's input queue, clocked at
287.4 ps at FF, and the output path's required time moved with it, 18.4 ps
later than in the top's own run. The top's tree places each partition's
clock pin from the partition's Liberty view, whose clock tree path ranges
from 128 to 181 ps at FF. Which point of that range the tree builder aims
at was not traced. Inputs gain hold and lose setup by the same amount, and
their setup has hundreds of picoseconds to spare.

A second, smaller error came from our own check. It loaded both corners in
one session, so the constraints picked the register nearest the mean at both
corners, not at FF. Timed with FF alone, as sign-off times each corner, the
same path gave -9.2 ps.

Fix
---

- ``scripts/flat_timing.tcl`` times one mode and one corner per session.
  Seen to fail on the 1de3500 runs' netlists::

      FAIL hold/func/FF: -9.2 ps, u_egress.egress_user_q[11]$_DFF_P_/QN to m_axis_tuser[11]
      PASS hold/func/SS: 15.9 ps, u_egress.egress_user_q[11]$_DFF_P_/QN to m_axis_tuser[11]

- The top's hold repair holds its ``clk`` output ports against a reference
  later than its own (``port_hold_offset`` in the top's settings, applied in
  ``repair_hold`` and set back after it, so every report and the handed-off
  constraints keep the specification's budgets).

With the router's extraction of the rebuilt top (``REPORTS`` pointed at an
empty folder, so the check takes ``7_final.v`` and ``7_final.spef``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - flat timing, func
     - 1de3500 (sign-off runs)
     - offset 20 ps
     - offset 30 ps
   * - hold at FF
     - -9.2 ps, ``m_axis_tuser[11]``
     - +2.1 ps, ``m_axis_tdata[132]``
     - +11.0 ps, a scan path inside ``u_egress``
   * - hold at SS
     - +15.9 ps
     - +18.5 ps
     - +31.5 ps
   * - setup at SS
     - +90.3 ps
     - +99.6 ps
     - +98.6 ps

With 20 ps the flat reference came 25 ps after the top's own on that layout,
and the extracted wires gave 8 ps less than the repair had counted
(``m_axis_tdata[132]`` at +27.0 ps in the top alone), so 30 ps was taken.
The top's hold cells did not grow: the rebuilt base top holds 16,257 cells
with 3,333 hold buffers, against release 2.0's 16,290 and 3,657.

Not done
--------

The partitions' registers still sit about 20 ps after the top's. Balancing
the top's tree to the partitions' mean, rather than padding the output
paths, was not tried.
