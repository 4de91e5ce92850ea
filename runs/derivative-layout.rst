Derivative layout
=================

The derivative (release 2.0) changes the slice's drain path (specification,
Drain path and result FIFO) and, with it, the outline, the flow's reading of
``scan_en``, hold repair and the top's placement. This record keeps the runs
that decided each step. Stage figures are the flow's own (SS setup, FF hold,
from the stage logs); the sign-off figures are in the runs table.

Drain register or direct write
------------------------------

The first derivative RTL (commit d319397's parent, with the drain register)
and the direct write from the bank multiplexer were both synthesized and
routed on release 1.1's slice outline:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - slice, release 1.1 outline
     - release 1.1
     - drain register
     - direct write
   * - synthesis cells / um2 / flops
     - 26,831 / 4,260.4 / 6,379
     - 21,740 / 3,775.3 / 7,487
     - 21,236 / 3,689.2 / 7,222
   * - routed cells without taps
     - 34,676
     - 30,392
     - 29,553
   * - routed cell area (um2, taps included)
     - 5,511.1
     - 5,183.6
     - 5,033.8
   * - route stage, SS setup
     - +42.1 ps
     - +59.4 ps
     - +30.1 ps

With the drain register the worst paths still ended in the multipliers'
product registers (+59.4 ps). With the direct write the worst path moved to
the FP32 adder's align stage (``addend_register`` to ``align_small``,
+30.1 ps), which the derivative does not touch. Its capture clock came 49 ps
before its launch clock, through two different clock gates. The read cycle
itself had room: on the routed derivative slice the worst path into a FIFO
entry, from ``d1_bank`` through the bank multiplexer, has +363.6 ps at SS
(global route parasitics), against +190.6 ps into the read register. The
direct write was kept.

Setup margin
------------

Repair had stopped at its 10 ps margin. The slice must keep release 1.1's
+54.3 ps, so its setup margin was raised to 60 ps (commit 5e54f5e). The same
routed slice then gave +73.5 ps with 192 fewer cells, and the adder path was
no longer the worst.

Hold buffers
------------

Hold repair on the derivative slice hit its buffer cap at the clock tree
stage (5,076 buffers, hold at FF +6.9 ps) and put 2,658 more in at the
routing stage, 30,860 cells in all, over the slice's 30,500. Most endpoints
are scan inputs (SI) that the shift mode times, short of the 15 ps margin by
a few ps, and the SRAM data inputs. The dont-use pattern for fractional
drives also excluded the kit's hold buffers. With HB1 to HB4 allowed in hold
repair alone (commit f3faa18):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed slice
     - BUFx2 and BUFx4 only
     - hold buffers allowed
   * - hold buffers at the clock tree stage
     - 5,076 (cap reached, +6.9 ps)
     - 4,957 (+15.0 ps)
   * - hold buffers at the routing stage
     - 2,683
     - 1,197
   * - routed cells without taps
     - 30,860
     - 29,173
   * - routed cell area (um2, taps included)
     - 5,181.2
     - 4,932.0

The trial allowed the hold buffers of all three threshold voltages. The
committed flow allows the RVT ones only, so as not to move the SLVT share,
and the rebuilt slice gave the same figures.

Enable paths
------------

The flow's reading of the functional constraints now leaves the paths from
``scan_en`` false for hold as well as setup (scan enable record, release 2.0
section). At the derivative slice's clock tree stage hold repair reported 51
endpoints before and 4,462 after its first round, none of them an SE pin,
and ``make enable-hold-inr_slice`` counts no hold buffer on an enable path.

Top placement
-------------

On the first derivative top the ``min_contributors`` revision overflowed the
margin run with 10 layer overflows and 9 edges over, all within 10 um of the
controller's north-west corner and in the north mouth of the channel west
of it. The base top and the ``drain_priority`` top were clean. The north
strip's cells were packed over the controller and its channels, about
190 um2 in each 20 um of strip there against 5 to 50 um2 elsewhere: the
event queue and the egress merge sit where the controller's records and
every egress bit arrive, and the revision's compare logic and its new
``below_min`` flops go there too. Four changes were tried, each built
through the base top, the revision's ECO and the margin run:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - change
     - result
   * - soft 30% density screen over the controller and both channels, north
       strip only (a hard one failed the placement check on the fixed taps
       under it)
     - the base top's own global route stopped with 393 gcell edges over in
       the channels' north ends, where the screened cells went; reverted
   * - top placement density 0.60 to 0.45
     - ``min_contributors`` 2 layers and 1 edge over, at the controller's
       north-west corner; the nets over were the revision's own (slew
       buffers into the ``below_min`` flops and the compare cells); base top
       SS setup in the flow +67.1 to +94.4 ps
   * - 0.45 and a 25% screen over the channel's north 15 um and the strip
       above the controller's west half
     - 2 layers and 2 edges over, now at x 267 um, in the event queue's read
       multiplexer; base top +79.7 ps; not kept
   * - 0.45 and the revision's new cells spread by a global placement of
       their own, every old cell locked, before legalization
     - no overflow on any top (margin run record)

The last is the flow now: ``place_density`` 0.45 for the top, and
``eco_spread`` in the top's settings, which ``flow/eco/3_place.tcl`` reads.
The slice's ECO keeps its new cells at the mean of their pins, because its
logic sits in the datapath beside the bank arbiter, away from the strips.
