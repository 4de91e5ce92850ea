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
   wire wide, ending 2 nm inside the run's first and last edge so that no
   edge beyond them is touched, on tracks that no wire or blockage comes
   near where it can,
#. routes again without nets and compares the free capacity of every edge
   of the die with the first route, then corrects the number of blocked
   tracks edge by edge, for five rounds,
#. routes the nets with the router held to its tracks, so that it cannot
   give back what the cut takes, and reports every layer and gcell where
   the wires exceed the free capacity, and every edge over in the router's
   own congestion report, with the area it lies in and the nearest
   partition pin.

A cut is exact on an edge when the free capacity falls by two, or to zero
where fewer than two were free. On M2, M4 and M6 a blockage on a free track
takes exactly one track. On M3, M5 and M7 the router takes its adjustment as
a share of what the blockages leave (the share rounded up), so the loss
from two blocked tracks depends on how many stay free. It was two where 16
tracks of M3 were free, but one on M7, whose adjustment is a half, and the
stage blocks more there. The stage prints the number of edges still off
after the last round.

The judgment does not rest on the blockages being exact. Every cut edge may
carry at most its free tracks before the cut less two (none where fewer than
two were free), and no edge more than the router had after the cut. An edge
where the blockages took only one track is still held to two less, and an
edge where they took three was only routed more tightly, so an inexact cut
can make the run stricter but never looser.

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

Runtime
-------

With the router at 4 threads on 4 cores, the release 1.1 run took 109 s:
8 s to read the design and route without nets, 64 s for the five rounds of
the cut (about 13 s each), and 35 s for the route and the reports. The
revision's run took 98 s.

Still open
----------

- The cut is not exact on 3% of the edges. Most of them are on M7, where the
  adjustment of one half takes a share of what the blockages leave, and on
  gcells beside power straps, partition edges and the NIC tracks, where the
  tracks that the stage takes to be free differ from those that the router
  counts. Those edges are listed by count only, and the stage prints how
  many cut edges an exact cut would find over (65, 96 and 98 on the
  derivative's base, ``drain_priority`` and ``min_contributors`` tops, the
  same in the release 2.0 run, all single wires on edges with at most two
  free tracks).
- The margin route keeps the router to its tracks (its own option, set in
  the make include), which the flow's first global route does not, so the
  run is stricter than the flow there too.
