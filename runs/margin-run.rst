Margin run
==========

The top routes M2 to M7 in its own area: the south and north strips, the
west strip, the east margin and the four channels, everything outside the
five partitions' outlines. Over a partition only M7 is its own. The margin
run asks whether the top's first global route still fits when every gcell
of its own area has two tracks fewer on each of those layers. It uses the
routing stage's layer settings and adjustments, takes any database of the
top as input, and fails on any overflow.

Method
------

``flow/margin.tcl`` is run by ``make margin-bodrum_inr`` on the top's clock
tree database (or on the database that ``MARGIN_DB`` names) and by ``make
margin-eco-<revision>`` on a revision's top database, ``5_final.odb`` in its
ECO folder, read with the partition views that the revision was built on.
A routed database has its signal wires cleared first, so that both start
from the same global route. The stage

#. routes once with every signal net set aside, which leaves the gcell grid
   with each layer's capacity and the part of it that blockages and the
   layer adjustments hold (its usage), per gcell edge,
#. marks a gcell as the top's own unless it lies wholly inside a partition,
   and cuts every gcell edge that has one of its two gcells in the top's own
   area (78,475 edges on each horizontal layer and 76,924 on each vertical
   one),
#. blocks tracks along each run of cut edges with routing blockages one
   wire wide, on tracks that no wire or blockage comes near where it can,
#. routes again without nets and compares the free capacity of every edge
   of the die with the first route, then corrects the number of blocked
   tracks edge by edge, for five rounds,
#. closes every cut edge that must end with no free track but still has
   one, by a single blockage over all tracks of its gcell row or column,
#. sets the capacity of every other edge still short of the cut directly,
   by a region adjustment of the router on that edge's gcell,
#. reads the free capacity once more and fails unless every cut edge has
   exactly ``max(free - 2, 0)`` tracks left and every other edge is
   unchanged,
#. routes the nets with the router held to its tracks, so that it cannot
   give back what the cut takes, and reports every layer and gcell where
   the wires exceed ``max(free - 2, 0)`` on a cut edge or the capacity on
   any edge, and every edge over in the router's own congestion report,
   with the area it lies in and the nearest partition pin.

Before the cut the stage counts the cut edges of each layer by area and by
free tracks (0, 1, 2, 3 or more), and lists every strip edge with one or
two free tracks together with the straps, vias, pins and blockages beside
it (``thin.rpt`` in the margin folder).

A cut is exact on an edge when the free capacity falls by two, or to zero
where fewer than two were free. On M2, M4 and M6 a blockage on a free track
takes exactly one track. On M3, M5 and M7 the router takes its adjustment as
a share of what the blockages leave (the share rounded up), so the loss
from two blocked tracks depends on how many stay free. It was two where 16
tracks of M3 were free, but one on M7, whose adjustment is a half, and the
stage blocks more there. The stage prints the number of edges still off
after the last round.

The rule is exact. Every cut edge may carry at most ``max(free - 2, 0)``
wires, free being what the router had before the cut, and no edge more than
the router had after it. The router routes against the same figure, because
the cut is checked to be exact before the route.

The router counts a blockage on the next edge of its line too when the
blockage comes within a wire's reach (half a width and the spacing) of that
edge's gcell center. Blockages that ended 2 nm short of the centers took
tracks from their neighbours. On release 2.0's base top 2,936 cut edges
lost more than two, and 1,756 M7 edges over the partitions, outside the
cut, lost tracks as well.
The blockages now end that reach and 2 nm short of the centers, and no
edge loses too much.

Gcell capacity
~~~~~~~~~~~~~~

The router has no command that sets a gcell edge's capacity, and the
database's gcell grid can only be read. Its region adjustment
(``set_global_routing_region_adjustment``) does the job. A probe on release
2.0's base top applied one adjustment to each of about 8,200 single gcells
of the strips on every layer, with the region drawn 5 nm inside the gcell, and
compared the free tracks of routes without nets:

- only the edge stored at that gcell changed (to the east on a horizontal
  layer, to the north on a vertical one), never a neighbour,
- the free tracks became ``max(1, floor(capacity * share) - held)``, where
  ``held`` is what blockages and layer adjustments already took, so the
  share given is the share kept, and the router never leaves less than one
  track,
- on 98% of the gcells that held exactly, on the rest the router counted one
  or two tracks fewer capacity than the grid reports,
- a second adjustment on the same gcell took its share again, an adjustment
  can only take tracks, and it stays in force for every later route.

The stage therefore asks for half a track less than the tracks to be taken,
so that the rounding is safe where the router counts less, and checks the
result. Closing an edge whole needs a blockage, and an edge that the
blockages cut too deep loses its blockages first. To show that the router
routes against what is set, 20 edges per layer in the middle of the north
strip were cut by two tracks through adjustments. The router's resource
table fell by 40 on each of M2 to M6 (20 edges times two) and by 32 on M7,
where eight edges gave one track, and the route with nets then filled 31 of
the 120 edges exactly to their new capacity and overflowed none.

Small case
~~~~~~~~~~

Before the stage was written, a probe in the west strip blocked two tracks
in each of five gcell rows or columns across five gcells on every layer
(six edges each, 30 in all) and compared the router's resource table and its
gcell capacity with and without the blockages:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layer
     - loss without layer adjustments
     - loss with the routing stage's adjustments
   * - M4, M6
     - 2 on each of the 30 edges (table: 60)
     - 2 on each (60)
   * - M3, M5
     - 2 on each (60)
     - 60 in the table
   * - M2
     - 2 on each edge in the gcells, 58 in the table
     - 58
   * - M7
     - 48: one of the two tracks lay under an existing blockage in two
       columns
     - 30, one on each edge

That showed that two blockages give an exact cut only on layers without an
adjustment and on tracks that are really free, and led to the rounds above.

Result on release 1.1
---------------------

Run on a copy of release 1.1's ``bodrum_inr/5_cts.odb``, the cut came out
exact on all but 13,886 of its 466,197 edges (3.0%): 9,113 lost less than
two tracks and 4,773 more.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - layer
     - cut edges
     - fewer than two free
     - off after five rounds
     - of which short of the cut
   * - M2
     - 78,475
     - 4,069
     - 2,443
     - 305
   * - M3
     - 76,924
     - 3,765
     - 1,233
     - 1,107
   * - M4
     - 78,475
     - 4,069
     - 10
     - 0
   * - M5
     - 76,924
     - 5,976
     - 1,401
     - 962
   * - M6
     - 78,475
     - 7,722
     - 1,589
     - 1,301
   * - M7
     - 76,924
     - 1,052
     - 7,210
     - 5,438

The router then ended with 17 tracks over on 16 gcell edges. Judged against
the router's capacity after the cut, the stage found 19 layer overflows and
14 edges over in the congestion report. Judged against two tracks less than
before the cut on every cut edge, as the stage now does, the same database
gives 181 layer overflows and the same 14 edges, all at the north end of the
middle of the row::

    overflow M4 gcells (287.85, 217.74) - (288.99, 218.31) um capacity 7 usage 8, north strip,
      nearest pin u_slot_ctrl/free_valid on the north pin edge, 1.4 um
    overflow M3 gcells (279.87, 216.03) - (280.44, 217.17) um capacity 10 usage 12,
      channel between u_slice1 and u_slot_ctrl, nearest pin u_slot_ctrl/scan_out[0] on the north pin edge, 1.9 um
    overflow vertical edge (279.8700, 216.0300) - (280.4400, 216.6000) um capacity 18 usage 22,
      channel between u_slice1 and u_slot_ctrl, nearest pin u_slot_ctrl/scan_out[0] on the north pin edge, 1.9 um

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - where
     - layers
     - nearest partition pins
   * - north strip over the controller, x 287.85 to 288.99 um, y 217.7 to 226.3 um
     - M2 (3), M4 (9), and 10 horizontal edges
     - ``u_slot_ctrl/free_valid`` on the controller's north pin edge, 1.4 to 9.4 um
   * - mouth of the channel between ``u_slice1`` and ``u_slot_ctrl``, x 279.87 to 281.01 um,
       y 216.03 to 217.17 um
     - M3 (2), M5 (2), and 2 vertical edges
     - ``u_slot_ctrl/scan_out[0]`` on the controller's north pin edge, 1.3 to 1.9 um
   * - the same channel at its west side, x 270.18 to 270.75 um
     - M3, M5, and 1 vertical edge
     - the controller's north pin edge, 11.5 um
   * - mouth of the channel between ``u_slot_ctrl`` and ``u_slice2``, x 311.22 to 311.79 um
     - M3, and 1 vertical edge
     - ``u_slice2/scan_out[0]`` on the slice's north pin edge, 4.7 um

The strip above the controller is where all 256 egress bits cross the row,
and the channel mouths are where the controller's north pins meet it.

On the top database of ``min_contributors`` (a copy of release 1.1's ECO
build, with ``drain_priority``'s slice views) the cut was off on 13,897
edges, and the route gave 136 layer overflows and 81 edges over, all in the
north strip between x 279 and 295 um and in the two channel mouths beside
the controller. The nearest pins were the controller's north pins
(``scan_out[3]``, ``free_valid``, ``rec_data[43]`` to ``rec_data[52]``).

Result on the derivative
------------------------

The derivative's floorplan (Floorplan, Derivative outline in the
specification) widens the channels to 11.664 um and the north and south
strips to 14 and 7 um. The first derivative build (commit f3faa18, top at
60% density) was clean on the base top and the ``drain_priority`` top, but
the ``min_contributors`` top overflowed at the controller's north-west
corner (10 layers, 9 edges). The derivative layout record gives the four
placement trials that followed. With the top at 45% and the revision's new
cells spread before legalization (commit 2bdd84b):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - top
     - layer overflows
     - edge overflows
     - edges over an exact cut
   * - base (clock tree database)
     - 0
     - 0
     - 65
   * - ``drain_priority`` (ECO database)
     - 0
     - 0
     - 96
   * - ``min_contributors`` (ECO database)
     - 0
     - 0
     - 98

::

    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 80.9 s in all
    margin: 98 gcell edges over exactly 2 tracks less than before the cut

The edges over an exact cut are single wires on edges that had one or two
free tracks before the cut, most of them on M6 in the north strip where the
strip's own M6 straps leave a gcell row one or two tracks, and the rest on
M2, M3, M5 and M7 in the strips. An exact cut would close those edges, and
the stage's blockages could not take their last tracks, which lie beside
the straps. Closing such edges whole, by one blockage over the gcell row or
column, was tried once on the base top: it also closed the vertical edges
just above the slices' north pins, whose pre-cut capacity is three or less,
and the route then had 269 edges over there. That attempt was not kept.

Result on release 2.0 under the exact rule
------------------------------------------

Run on release 2.0's three tops (read only, the revisions with
``drain_priority``'s slice views and the base controller), the cut came out
exact on every edge of the die. About 11,900 edges were still off after
the five rounds. About 10,880 of them were closed whole by one blockage and
about 505 set by capacity, in one round.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - top
     - layer overflows
     - edge overflows
     - where
   * - base (clock tree database)
     - 0
     - 0
     -
   * - ``drain_priority`` (ECO database)
     - 1
     - 1
     - M7 in the south strip at (72.96, 7.41) um, beside ``u_slice0/rst_n``
   * - ``min_contributors`` (ECO database)
     - 1
     - 1
     - M5 in the north strip at (269.04, 212.61) um, at the mouth of the
       channel between ``u_slice1`` and the controller

::

    margin: overflow M7 gcells (72.96, 7.41) - (73.53, 8.55) um limit 1 capacity 1 usage 2, south strip,
      nearest pin u_slice0/rst_n on the south pin edge, 0.3 um
    margin: overflow M5 gcells (269.04, 212.61) - (269.61, 213.75) um limit 4 capacity 4 usage 5, north strip,
      nearest pin u_slot_ctrl/scan_out[0] on the north pin edge, 12.7 um

The 65 to 98 single wires that the old count found over an exact cut are
gone. With those edges closed, the router takes other tracks, and on the
revisions it ends one wire over elsewhere. The two revisions fail the rule,
the base passes it.

Strip grid
----------

The router's gcells are 0.57 um squares from the die origin. The strips'
straps of release 2.0 (M5 pairs of 0.12 um, M6 pairs of 0.288 um, both at
5.4 um) fell across gcell boundaries at a different place every time, and
left strip edges with one or two free tracks on M5 and M6 beside them.
The grid is now laid on the gcells:

- M5: a pair of 0.216 um straps 0.072 um apart, centered in a gcell column,
  every 9 columns (5.13 um). Its edges lie 0.033 um inside the column,
  closer than a wire's reach, so the column closes and the next keeps its
  tracks. No M5 track can sit in the middle of the gap between the two.
  That is 0.084 um of metal per um against 0.044.
- M6: a pair does not fit in a row, so VDD and VSS straps of 0.544 um each
  fill one row, alternating every 7 rows (7.98 um for each net). That is
  0.136 um of metal per um against 0.107.
- The rail vias under M5 are held to three cuts, as under the old straps.
  Without that cap, a first trial put 6 cuts in each rail via. Its pads
  took 8 of the 12 M3 tracks of the strap's column, and the margin run had
  one M3 wire over at (289.56, 213.75) um, above the controller's pins.

The partitions' grid and the top's M7 straps are as before. We ran the
top's floorplan, grid, placement and clock tree stages with release 2.0's
partition views, then the margin run on that clock tree database:

::

    margin: blockages taken off 0 edges cut too deep, 8885 edges closed whole, 390402 blockages at 83.4 s
    margin: capacity round 1, 473 gcell edges adjusted at 85.3 s
    margin: 0 gcell edges off the exact cut after blockages and capacity at 85.9 s
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 89.6 s in all

Cut edges of the strips (north, south and west) with one or two free tracks
before the cut:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - release 2.0 base
     - trial top
     - cause on the trial top
   * - M2
     - 50
     - 70
     - rails with the M1 and M2 vias beside them
   * - M3
     - 9
     - 9
     - cell pins
   * - M4
     - 0
     - 0
     -
   * - M5
     - 2,038
     - 22
     - cell pins and strap ends
   * - M6
     - 2,324
     - 0
     -
   * - M7
     - 17,307
     - 17,307
     - the NIC's tracks and the layer's adjustment of a half

In the channels and the east margin, M5 still has 1,790 edges with one free
track and 358 with two (2,506 and 358 before). They lie in the columns
that straddle a partition's side, where the partition's blockage leaves
the track. M3 keeps its 1,074 such edges there, and M6 went from 960 to
none. All of these close whole under the cut.

Result on release 2.1
---------------------

The release 2.1 base carries the strip grid above, spare clusters in the
three strips, and partition pins on M3 and M5. Its builds met the rule in
three steps (``runs/spare-layout.rst``): with every partition pin on M5 the
base top's clock tree database had two edges over at partition pin edges;
with the pins on M3 and M5 it was clean, but the routed base top (the
``drain_priority`` top, which keeps every base cell) had 116 layers and 73
edges over at the mouth of the channel west of the controller, where the
routing stage buffered the nets around the egress handshake registers' box;
with that box moved over the controller and the controller's scan outputs
moved from its north-west corner to the middle of its north edge, the routed
base top is clean too. The last build gave:

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - top
     - edges over the exact cut
     - where
   * - base (clock tree database)
     - 0
     -
   * - ``drain_priority`` (routed)
     - 0
     -
   * - ``min_contributors`` (routed)
     - 4 (4 layer overflows)
     - three on M3 in the gcell column at x 264 um of the north strip, one
       of the strip's M5 strap columns, whose rail vias leave M3 four or
       five tracks; one at the controller's north-west corner
   * - ``timeout_status`` (routed)
     - 8 (8 layer overflows)
     - all on M3 in the same strap column

Closing the revision tops
~~~~~~~~~~~~~~~~~~~~~~~~~

The next builds (commit f90c8be) changed the top in four steps, each judged
by the margin run on all four tops:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - change
     - base
     - ``drain_priority``
     - ``min_contributors``
     - ``timeout_status``
   * - 1de3500
     - 0
     - 0
     - 4 layers, 4 edges
     - 8 layers, 8 edges
   * - rail vias at two cuts, output hold offset 20 ps
     - 1 layer, 1 edge
     - 0
     - 3 layers, 2 edges
     - 3 layers, 2 edges
   * - egress region on the strip's top six rows
     - 1 layer, 1 edge
     - 0
     - 2 layers, 1 edge
     - 3 layers, 2 edges
   * - channel ends beside the controller at 0% (soft)
     - 0
     - 0
     - 2 layers, 1 edge
     - 3 layers, 2 edges
   * - the same as a placement blockage
     - 0
     - 0
     - 1 layer, 1 edge
     - 0
   * - output hold offset 30 ps (``runs/flat-port-hold.rst``)
     - 0
     - 0
     - 3 router marks
     - 0
   * - new flops on the nearest leaf after the ECO spread (2cff06d)
     - 0
     - 0
     - 2 router marks
     - 0

- Two cuts in the rail vias freed the M3 column at x 264 um. Every overflow
  left then sat at one gcell, (280.44, 212.61) um, which is half over the
  controller's north-west corner, so its M3 and M5 keep only 7 and 4 free
  tracks before the cut.
- The egress handshake registers' region had spanned the strip's height
  over the controller. The placer keeps every other cell out of a region, so
  it held 7 cells in 219 um2, and the event queue spread into the channel
  west of the controller instead. Cut to six rows, the region frees that area,
  and the channel then held 33 to 58% of cells in its top 10 um.
- A soft screen at 0% kept the global placer out of the channel ends, but the
  legalizer still put later cells there (two AND gates and the routing
  stage's slew buffers, 10 to 13 um below the strip). As a placement blockage
  between the rows' end caps it holds every stage and the revisions' ECOs.
- The last change moved the ``min_contributors`` top's remaining marks to
  x 269 um, over slice 1's north-east corner, where 77 of the revision's 133
  north-strip cells gather beside the event queue. The exact per-layer
  judgement finds no edge over there, but the router marks two edges with
  usage equal to capacity and one below it, and the run counts every mark.

Two trials spread the revision's new cells at a lower density than the
placement's 45% before legalizing them. At 30% the ``min_contributors`` top
was clean, but cells moved up to 205 um from their first places and one net
that ``timeout_status`` changes (the ID bit's read data) was routed on M5,
which the metal-only revision may not touch, so its stage stopped. At 38%
the ``min_contributors`` top had 12 router marks and ``timeout_status`` one
M7 edge over. The spread stays at the placement's density.

A fourth trial (after 982d892, not committed) kept the revision's new cells
out of the strip's lowest 4 um within 3 um of both slice corners beside the
controller while they were placed, and a fifth legalized them with one free
site on either side. The marks moved to x 274 um (three) with the first and
stayed at x 269 to 270 um (two) with the second, and the ``timeout_status``
stage stopped after the first on ``eco_min_contributors_net147``, which the
rerouted revision had taken up to M5.

Stale router markers
~~~~~~~~~~~~~~~~~~~~

The fifth trial's marks were printed as capacity 3, usage 3 and capacity 6,
usage 5, neither of them over, and the router's own summary of the margin
route ends with no overflow on any layer. The router's log says why: this
route stored no congestion markers, and the two in its report are from an
earlier global route (the lines are in the tools' notes, section Log
excerpts).

The database keeps the markers of the last global route that left any, here
the ``min_contributors`` ECO's own incremental route, and the router writes
them again into the report of a later route that leaves none. The release
2.1 run at 2cff06d has the same lines, so the two marks at x 269 um that the
margin run had counted on the ``min_contributors`` top since the 30 ps
offset were the ECO route's, not the margin route's. Which of the earlier
trials' marks were stale as well cannot be told now, since their logs were
not kept; their per-layer figures are our own count and stand.

The margin script now removes every marker category from the database
before it routes, and prints how many it removed. On the release 2.1
layout of the ``min_contributors`` top (982d892, DEF sha256 e13cce4a...)::

    margin: 2 markers of earlier runs removed
    margin: 0 layer overflows, 0 edge overflows with 2 tracks cut, 54.7 s in all

The changed script was seen to fail on a route that ends over capacity: with
the router's congestion iterations set to none (``MARGIN_ROUTE_ARGS``), the
same layout gave 523 layer overflows and 465 edge overflows, each of the
465 markers read from this route's report.

Runtime
-------

On release 2.0's tops the exact run took 93 s (base), 102 s
(``drain_priority``) and 83 s (``min_contributors``), and 90 s on the trial
top, of which 70 s went to the five rounds and 15 s to closing edges and
setting capacity. The trial's floorplan, grid, placement and clock tree
took 10, 3, 28 and 13 s. With the router at 4 threads on 4 cores, the
release 1.1 run took 109 s:
8 s to read the design and route without nets, 64 s for the five rounds of
the cut (about 13 s each), and 35 s for the route and the reports. The
revision's run took 98 s.

Still open
----------

- The trial top's IR drop was not signed off. The router's own analysis at
  the slow corner on the placed top, with the same default activity on
  both, gave a worst drop on VDD of 0.72% against 0.33% for release 2.0's
  clock tree database (VSS 0.54% against 0.31%), still under the limit of
  1.0%. VDD's M6 straps now come every 7.98 um instead of 5.4 um, which is
  the likely cause, but this was not traced.
- The trial top was not routed, timed or signed off, and the new grid has
  not met the revisions' tops, which are laid out again on it.
- M2, M3, M5 and M7 keep strip edges with one or two free tracks (table
  above). The cut closes them exactly, but the straps cannot remove them.
  On M7 they come from the NIC's tracks, which must stay.
- The region adjustment's rounding was measured on one die. The stage
  checks the result instead of trusting it, so a change in the router would
  fail the run rather than pass it.
- The margin route keeps the router to its tracks (its own option, set in
  the make include), which the flow's first global route does not, so the
  run is stricter than the flow there too.

Release 2.4
-----------

In the release 2.4 run (``runs/release-2.4.rst``) the exact run was clean
on the base top and the ``min_contributors`` top, and found one edge over on
the ``drain_priority`` and ``timeout_status`` tops, at the same gcell as
before::

    margin: overflow vertical edge (280.4400, 212.6100) - (281.0100, 213.1800) um capacity 7 usage 8, channel between u_slice1 and u_slot_ctrl, nearest pin u_slot_ctrl/rec_valid on the north pin edge, 8.4 um
    margin: 1 layer overflows, 1 edge overflows with 2 tracks cut, 18.9 s in all

The ``drain_priority`` top has the base top's cells and differs from it only
in the slices' views, and ``timeout_status`` differs from
``min_contributors`` only in the 36 nets of its metal-only patch. The route
at that gcell, with 7 free M3 tracks before the cut, tips on such changes.
It stands in ``signoff/pending`` as ``margin_revision_tops``.

The router's congestion report names the eight nets through that edge on
the ``drain_priority`` top. Two are controller outputs (``_02661_``,
``_02662_``) whose hold buffers were placed in the strip's bottom row at x
272.8 and 276.0 um, west of the corner; one is the leaf clock net of the
event queue's registers there; the rest are the event queue's own nets and
slew buffers, which reach from x 236 to 292 um along the strip's bottom rows.
Keeping the hold buffers and the event queue's buffers off the strip's
bottom rows beside the corner is the next thing to try. It changes the
top's placement, so every revision and the release run follow it.

A trial after the release run (a clone of bc4bdc0 with the top's settings
changed, not committed) added three placement blockages: the channel's
mouth between slice 1 and the controller from the partitions' top edge up
to the strip (y 212.916 to 214.11 um, between the end caps), and the
strip's lowest eight rows from x 266.0 to 293.0 um (y 214.11 to 216.27 um),
split at the tap column at x 275.5 um, since a hard blockage over a tap or
an end cap fails the legalizer's check (a first box across them stopped
placement on ``DPL-0033``). The top, the ECOs and the four margin runs were
then built again:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - top
     - margin run, trial
     - setup at SS in the flow, trial (release run)
   * - base
     - 0 layers, 0 edges over
     - +92.1 ps after routing (+95.3)
   * - ``drain_priority``
     - 0 layers, 0 edges over
     - +92.1 ps (+95.3)
   * - ``min_contributors``
     - 0 layers, 0 edges over
     - +85.1 ps (+96.5)
   * - ``timeout_status``
     - 0 layers, 0 edges over
     - +84.5 ps (+96.5)

The blockages' corners are typed in, not found by query, and the sign-off
command and our own checks have not run on that layout. The change goes into
the top's settings once its boxes are derived from the rows, taps and end
caps, and then the release run follows.
