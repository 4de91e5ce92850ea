Routing trial
=============

The two partitions and then the top were taken from their placed databases
through the clock tree, routing and finishing with ``flow/5_cts.tcl``,
``flow/6_route.tcl`` and ``flow/7_finish.tcl``. The partitions ran on the
netlists of the current RTL (slice 26,519 cells and 6,379 flops, slot
controller 13,252 cells and 3,005 flops), and the top was placed against
abstracts and SS, TT and FF views written from the routed partitions. Each
level reached a GDS. Timing is from the stage scripts, with extracted
parasitics after detailed routing and both corners loaded (setup at SS, hold
at SS and FF).

Flow
----

- Clock tree on M5 wire values, buffers from BUFx4f to BUFx12f, a skew bound
  of 30 ps. Ports that meet logic directly get a BUFx2 first. The slice's
  SRAM clock pins are taken off the clock net for the tree and then joined to
  a BUFx12f of their own, placed beside the nearest leaf buffer of ungated
  registers and fed from the same parent net.
- The constraints are read again once the tree stands, so that the port
  budgets count from the registers' mean arrival. Setup is repaired to 10 ps
  and hold to 10 ps (15 ps in the slice), then the cells are legalized.
- Global routing on M2 up to M6 (M7 at the top), clocks from M4. Any gcell
  edge over the derated capacity stops the stage before detailed routing. A
  repair on the global routes follows, and the design is routed globally
  again.
- The ASAP7 technology LEF has no antenna rules, so antenna repair is left
  out.
- Detailed routing must end with no violations. The database is written
  before extraction, which drops the router's patches.
- Fillers of each threshold voltage, the supply connections, DEF, netlist,
  and a GDS merged from the kit's cells and, at the top, the partitions' own
  GDS. The fakeram has no layout in the kit and stays an empty cell.

Results
-------

Slack in ps. Runtimes are wall clock on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 12 12 12 10 12

   * - level
     - stage
     - setup SS (WNS / TNS)
     - hold SS
     - hold FF (WNS / TNS)
     - overflow
     - router violations
     - runtime
   * - slot controller
     - clock tree
     - +99.1 / 0
     - +37.1
     - +10.3 / 0
     -
     -
     - 19 s
   * -
     - global route
     - +46.4 / 0
     - +36.8
     - +8.4 / 0
     - 0
     -
     -
   * -
     - routed
     - +101.3 / 0
     - +33.5
     - +11.8 / 0
     -
     - 0
     - 37 s
   * -
     - finish
     - (as routed)
     -
     -
     -
     -
     - 43 s
   * - slice
     - clock tree
     - +32.6 / 0
     - +33.5
     - +14.8 / 0
     -
     -
     - 21 s
   * -
     - global route
     - +27.7 / 0
     - +38.5
     - +14.5 / 0
     - 0
     -
     -
   * -
     - routed
     - +45.8 / 0
     - +37.5
     - +11.6 / 0
     -
     - 0
     - 35 s
   * -
     - finish
     - (as routed)
     -
     -
     -
     -
     - 81 s
   * - top
     - clock tree
     - +16.6 / 0
     - +26.1
     - +6.5 / 0
     -
     -
     - 19 s
   * -
     - global route
     - -15.0 / -24.9
     - +35.5
     - +8.7 / 0
     - 0
     -
     -
   * -
     - routed
     - -155.4 / -5,062.6
     - +33.3
     - +8.8 / 0
     -
     - 0
     - 310 s
   * -
     - finish
     - (as routed)
     -
     -
     -
     -
     - 124 s

Setup at FF has over 220 ps everywhere. The clock trees, from the tree
builder's own report and from the timer after routing (latency with the 5%
derates, early at the first register and late at the last):

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - clock
     - tree builder
     - routed, SS (ps)
     - routed, FF (ps)
   * - slot controller ``clk``
     - 276 to 286 ps, skew 9.9 ps
     - 227 to 300
     - 130 to 173
   * - slice ``clk``
     - 305 to 314 ps, skew 9.3 ps
     - 239 to 318
     - 136 to 186
   * - top ``clk``
     - 216 to 558 ps (partition pins early)
     - 184 to 578
     - 93 to 320
   * - top ``pclk``
     - 75 ps, skew 0.8 ps
     - 84 to 102
     - 41 to 51

In the slice the latest sink is ``u_bank1_high.u_macro/clk``, whose buffer
stands 61 um away beside the nearest ungated leaf buffer. At the top the
partitions' clock pins are reached about 300 ps before the top's registers,
which is the tree inside each partition.

Pictures: ``runs/inr_slot_ctrl_routed.png``, ``runs/inr_slice_routed.png`` and
``runs/bodrum_inr_routed.png``.

Slot controller
---------------

With the platform's derate of 0.25 the global route ended with 304 gcell
edges over, every one with free tracks left. The controller is 20 um wide and
nearly all of its nets run north and south, so M3 and M5 carry the load, most
of all in the band of the slot multiplexers at 116 to 122 um. A derate of
0.15 on every layer cleared the first netlist and left 14 edges on the
second, so M3 and M5 now keep their full capacity and the horizontal layers
the platform's 0.25. Detailed routing then closes in 18 s.

The first sign-off run failed one item, which the clock tree stage now
mends by buffering every port that meets a gate or a register directly (113
ports here)::

   fail port_buffers: 20 ports meet logic with no buffer or pad between: cfg_tick_div[0], ...

The overflow check was seen to stop the stage once, on the platform's
derate::

   Error: 6_route.tcl, 44 route: 252 gcell edges overflow after global routing

Slice
-----

The first detailed route stopped at once::

   [ERROR DRT-0073] No access point for u_bank0_low.u_macro/rd_out[0] (fakeram_256x128). 1068 pins have none

The fakeram's pins are 24 nm tall on M4 at the 48 nm track pitch, with their
centres 60 nm above each multiple of the pitch. The macros stand on the row
grid (y of 13.23 and 97.47 um), which puts every pin centre 42 nm past an M4
track, between two tracks. The route stage now moves the M4 tracks of the
slice to an offset of 42 nm, which it derives from the pins, and the
router then reached every pin. The global route left one gcell edge over at
the east macros' pin face where the tiers meet (on M3, M4 or M5 from run to
run) with any derate from 0.15 up, so the slice takes 0.10. It uses about 15%
of its routing capacity.

The first sign-off run of the slice failed on clock slew::

   fail slew/func/TT: 94.24 ps (at most 60), d1_n[0]$_DFF_P_/CLK; 55 of 6379 pins over

The SRAMs had been hung straight on the leaf net of the nearest ungated
register, which lay up to 61 um away, and the extra wire slowed those
leaves' edges (``clknet_leaf_48_clk``, a BUFx4f with 69 um of wire). Each SRAM
now gets a BUFx12f of its own beside that leaf buffer, fed from its parent
net, and its clock arrives 40 ps earlier at SS (318 against 358 ps).

Hold at FF lost 11 ps from the global route's estimate to the extracted
wires at a scan input (``scan_in[4]`` into ``u_input_queue``), so the slice
repairs hold to 15 ps.

Top
---

M7 is derated by a third more than the other layers: the NIC's blockages are
narrower than a wire and the global router counted them free (0% in its
table before). It now reads::

   M7         Vertical      2177039       1066001          51.03%

With the platform's 0.25 the global route left 3,060 gcell edges over the
derated capacity, all on M2, M4 and M6 in the north strip between x = 250 and
300 um, where the 512 result bits, the row register and the event queue meet
the egress pins. With no derate on the horizontal layers the global route
ended clean and detailed routing reached no violations in 274 s, but the
router found no room in the strip for some nets and led them down a channel,
through the south strip and back up::

   load_slew9274/A net net9268 driver load_slew9273/Y wire 434.588 um, loads 1
    load_slew9273/Y output (BUFx3_ASAP7_75t_R) (277, 203)
    load_slew9274/A input (BUFx2_ASAP7_75t_R) 0.36-0.51 (302, 223)

Such nets set the worst path, from ``u_event_queue.event_pointer[1]`` to
``u_event_queue.event_record[22]`` (-155.4 ps, 512 ps in one BUFx2 behind a
56.7 fF wire), and 61 pins over the slew limit of 320 ps, up to 1,026 ps. A repair on the
extracted wires with an incremental route, tried in a scratch run, routed
clean again but ended at -305.2 ps, because the new nets were detoured the
same way. The north strip needs more room (height, or fewer bits crossing it
near the centre), which belongs to the floorplan. The stage scripts are not
the limit here.

The top in the table was placed and routed against views of an earlier
routing of the partitions, before the SRAM clock buffers. Its GDS contains
the partition layouts of that time. On the final views the top stopped
after the repair on the global routes, with one edge over the full capacity
of the strip beside the egress pins::

   capacity:22 usage:23 congestion:1
   bbox = (287.8500, 226.2900) - (288.4200, 226.8600)
   Error: 6_route.tcl, 89 route: 1 gcell edges overflow after the repair

That repair put in 3,502 buffers against slew on 3,178 nets and 1,818 hold
buffers (hold at FF was -37.7 ps before it), many of them in the strips. A
hold margin of 5 ps in place of 10, tried once, still took 1,496 hold buffers
and moved the overflow to the strip's corner at the controller's north-west
edge (capacity 13, usage 17), so the margin stays at 10 ps.

The repair on the global routes also cost setup: +32.5 ps before it, -15.0 ps
after it, while hold at FF went from -31.4 to +8.7 ps.

Sign-off
--------

``signoff run signoff/inr_slot_ctrl.toml --only slack,electrical,clocks,placement,routing``
on the routed slot controller::

   PASS  placement    4 of 4 items passed, 14 s
   PASS  routing      6 of 6 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 199 s
   PASS  slack        30 of 30 items passed, 199 s
   PASS  clocks       10 of 10 items passed, 318 s
   figures: ... setup_slack_ns=0.112 hold_slack_ns=0.010515
   SIGNOFF PARTIAL inr_slot_ctrl (not signed off): 5 passed

Sign-off's setup slack is 11 ps better than the stage's and its hold slack
1.3 ps worse.

The decks on the slot controller's merged GDS (``--only drc,lvs``)::

   PASS  lvs          7 of 7 items passed, 77 s
   PASS  drc          3 of 3 items passed, 513 s
           note: the deck ran on 36 of the die's 42 windows; --seed draws others
           note: 21312 markers lie in 10 rules that stock blocks break too, and are not judged

The same timing and layout groups on the routed slice, after the SRAM clock
buffers::

   PASS  placement    4 of 4 items passed, 63 s
   PASS  electrical   13 of 13 items passed, 292 s
   PASS  slack        36 of 36 items passed, 293 s
   PASS  routing      6 of 6 items passed, 413 s
   PASS  clocks       10 of 10 items passed, 693 s
   figures: ... setup_slack_ns=0.056388 hold_slack_ns=0.00952
   SIGNOFF PARTIAL inr_slice (not signed off): 5 passed

Here sign-off's setup slack is 10.6 ps better than the stage's and its hold
slack 2.1 ps worse.

Open points
-----------

- The top misses setup by 155 ps at SS after routing, from detours around
  the crowded north strip, and on the final partition views it does not
  pass the global route after the repair. The floorplan has to give that
  strip more tracks before the top can close. Its GDS in build/ predates
  the final partition layouts.
- The slice's macros stand off the M4 track grid. The route stage moves the
  tracks, but placing the macros at a multiple of 48 nm in y would remove the
  need.
- The overflow criterion counts edges over the derated capacity. The
  partitions and the top reach zero only with derates cut below the
  platform's 0.25, on the layers named above.
- Each SRAM's clock buffer stands beside a leaf buffer up to 61 um from the
  macro, so its wire is long. Registers that are ungated near the macros'
  pin faces would let the tree place them closer.
- The top has no sign-off run. DRC and LVS ran on the slot controller only
  (on 36 of its 42 DRC windows). The slice's and the top's GDS were checked
  only by reading them back (every cell drawn but the fakeram). The merge
  fails, as it should, when a cell has no layout (45 cells without the LVT
  and SLVT cell GDS).

Top on the final partition views
--------------------------------

The top was floorplanned, placed and routed again against the views of the
routed partitions (slice with its SRAM clock buffers, slot controller as
signed off above).

Cause
~~~~~

The pin placer kept each pin group together at the least pin pitch, so the
357 north pins (``m_axis_*`` and ``evt_*``) stood in 34 um of the edge, from
256.6 to 290.7 um, against the slot controller's north-west corner. Every
egress output register and merge sat under them, and all 512 row bits ran
into that spot. Where the pins stand does not change how many bits cross the
middle of the row: egress bit j joins bit j of slices 0 and 2 (bit j - 128
of slices 1 and 3 above 127), and the slices' result pins lie between 40.5
and 87.3 um of each slice, so at every x from 236 to 351 um all 256 bits run
along the strip in any case. The crowding came from the pins alone.

Fix
~~~

Each north pin now has a slot of its own, in bit order and evenly spaced:
``m_axis_tdata[127:0]`` over slice 1 (0.94 um apart), ``m_axis_tdata[255:128]``
over slice 2, and the handshakes, ``m_axis_tuser`` and ``evt_*`` over the
controller and its channels (0.40 um apart). Each bit's pin lies between
its two slices, so no wire along the strip is added. The row register and
the output register spread out under the pins in placement, with no region.
The floorplan check passes on the new placement (389 items, one for each
pin slot).

That run routed clean with the strips at 8 um each, but only with the full
capacity on M2, M4 and M6. Counted on its routed DEF, the wires along the
north strip filled up to 471 of its 601 horizontal tracks between x = 275
and 300 um, while the south strip used at most 224 of its 572. With the
platform's derate on every layer, the global route of that placement left
1,025 gcell edges over, all in the north strip between x = 250 and 350 um.
So 2 um moved from the south strip to the north strip, which leaves the sum
and with it the partitions' outlines unchanged, and the north strip also
takes the 0.72 um that the die's width leaves over. From the partitions to
the die edge the north strip is now 11.80 um (732 tracks) and the south
strip 7.10 um (441 tracks). After routing the north strip uses at most 469
tracks (64%) and the south strip 210 (48%). The platform's derate on every
layer still leaves 211 edges over in a trial global route, so the
horizontal layers keep their full capacity.

Results
~~~~~~~

Slack in ps, after each stage's repair unless the row says otherwise. The
first run is the one recorded under Top above, with the same hold margin of
10 ps. The strips are given as north / south. The last two runs keep the
port buffers, and the last repairs hold to 15 ps (see below).

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - top, final partition views
     - pins grouped, 8 / 8 um
     - pins spread, 8 / 8 um
     - pins spread, 10 / 6 um
     - and port buffers kept
     - and hold to 15 ps
   * - placement, setup SS
     - +91.3
     - +97.9
     - +125.2
     - +125.2
     - +125.2
   * - clock tree, setup SS / hold FF
     -
     - +51.7 / +9.8
     - +47.7 / +10.4
     - +10.0 / +10.4
     - +10.0 / +12.9
   * - hold buffers of the clock tree stage
     -
     - 2,084
     - 2,427
     - 2,428
     - 2,615
   * - global route before repair, setup SS / hold FF
     - +32.5 / -31.4
     - +3.4 / -11.6
     - +6.7 / +0.2
     - -23.0 / -0.2
     - -19.7 / +0.5
   * - repair on global routes, buffers (slew / hold)
     - 3,502 / 1,818
     - 3,373 / 770
     - 3,360 / 1,166
     - 3,365 / 1,226
     - 3,365 / 1,200
   * - global route after repair
     - 1 gcell edge over, stopped
     - no edge over
     - no edge over
     - no edge over
     - no edge over
   * - tightest global route area
     -
     - 126%
     - 117%
     - 116%
     - 116%
   * - detailed route
     -
     - 0 violations, 93 s
     - 0 violations, 16 s
     - 0 violations, 17 s
     - 0 violations, 15 s
   * - routed, setup SS (WNS / TNS)
     -
     - +75.6 / 0
     - +65.4 / 0
     - +45.4 / 0
     - +37.8 / 0
   * - routed, hold SS / FF
     -
     - +24.7 / +10.3
     - +22.3 / +3.9
     - +21.7 / +3.1
     - +26.2 / +7.1

Setup at FF is +239.6 ps in the last run. With the 8 um strip the tightest
area was the controller's north-west corner (126% of what detailed routing
fills with ease). With the taller strip it is a gcell against the
partitions' north edge above slice 2 (342.0, 215.5 um, 116%), and detailed
routing takes a sixth of the time. In the last run no net is routed more
than 36 um beyond its bounding box, where before one connection of 36 um had
taken 434 um.

Sign-off of the run with the 10 / 6 um strips failed one more electrical
item, which the last run mends::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_penable, presetn

The tree stage buffers only ports that meet logic directly. These two had a
buffer from placement, which the setup repair after the tree took out. The
top now keeps every buffer that stands behind a port after the tree. This is
a setting of the top alone: both partitions ran their tree stage again on
the changed script and wrote byte-identical databases. Keeping the buffers
costs setup (+45.4 ps against +65.4 ps at SS), because the repair can no
longer size them: the worst path at SS runs from ``m_axis_tready`` through
its BUFx2 to the enable of the output register's clock gate. The worst hold
path at FF was then a scan path from ``u_egress.egress_user_q[2]`` to
``u_event_queue.event_record[24]`` (+3.1 ps), between the branches of two
clock gates. Hold met the 10 ps margin on the global routes and lost about
7 ps to the extracted wires, so the last run repairs hold to 15 ps, as the
slice does. That takes 187 more hold buffers at the tree and 7.6 ps of
setup, and leaves +7.1 ps of hold at FF (``u_egress.egress_user_q[24]`` to
``u_event_queue.record[14][7]``). The worst setup path at SS still ends at
the output register's clock gate (+37.8 ps).

Floorplan to routing took 105 s and finishing 146 s in the last run.

Hold buffers
~~~~~~~~~~~~

The tree stage still adds 2,084 to 2,615 hold buffers and the route stage
another 770 to 1,226. The partitions' clocks line up with the top's
registers. After the tree of the 8 um strips' run, at SS, the slices' clock
pins are reached at 194 to 239 ps and the controller's at 220 to 252 ps. With the views' own insertion (237 to 285 ps in the slice,
220 to 264 ps in the controller) their registers are clocked at 431 to
524 ps, about 478 ps on average, and the top's 2,583 registers at 459 to
551 ps, 502 ps on average. At FF the two means are 273 and 281 ps. Of the
703 endpoints under 10 ps of hold at FF before repair, none starts in a
partition::

   512 s_axis_tdata -> u_ingress.beat_data
    23 s_axis_tuser, s_axis_tlast -> u_ingress
    20 req_data -> u_req_queue.incoming
    56 u_egress.row_data -> u_egress.m_axis_tdata
    43 u_egress.m_axis_tdata -> u_egress.row_data (scan)
    49 other paths inside the top

The inputs have a hold budget of 0 from the mean arrival, and the 5%
derates part a register's early and late clock by about 40 ps at FF
(262 to 302 ps at ``u_ingress.beat_data[27]``), which the hold buffers make
up. They stand in the south strip beside the ingress register, where there
is room.

Sign-off
~~~~~~~~

``signoff run signoff/bodrum_inr.toml --only slack,electrical,clocks,placement,routing``
on the last run's finished top::

   PASS  placement    4 of 4 items passed, 83 s
   FAIL  electrical   7 of 13 items passed, 161 s
           fail slew/func/SS: 44 pins over; worst u_slot_ctrl/rec_data[7] 0.665 ns (at most 0.32), wire10004/A 0.665 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 162 s
   PASS  routing      6 of 6 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 417 s
   figures: ... setup_slack_ns=0.04076 hold_slack_ns=0.010453
   SIGNOFF FAIL bodrum_inr (not signed off): 4 passed; failed: electrical

The same slew items fail in the shift mode and at TT and FF (30 pins at FF).
Every pin over the limit is one of 22 slot controller outputs
(``rec_data[0]`` and ``rec_data[2:15]``, ``rec_data[28]``,
``cmd_drain_row[1:0]``, ``cmd_drain_n[1]``, ``cmd_beat_row[0]``,
``cmd_drain_cell_k[1]`` and ``cmd_beat_valid``) or the input of the top's
buffer that it drives. The controller's SS view gives ``rec_data[7]`` a rise
transition of 522 ps at the least load of its table (39.7 fF), because
inside the controller a BUFx3 at y = 38.1 um drives that pin on the north
edge at y = 209.5 um. No top load brings these pins under 320 ps. The
controller has no slew limit on its outputs, so its own sign-off does not
see them. The cure belongs to the controller (a slew limit on its outputs,
or its port buffers beside its pins), and its views change with it. The
first run with spread pins failed the same items on 23 outputs, and
nothing else. The run with the port buffers kept and a hold margin of 10 ps
failed the same 22 outputs and passed the rest, with 45.6 ps of setup and
5.9 ps of hold.

Sign-off's setup slack is 3.0 ps better than the stage's, and its hold
slack 3.3 ps better. The picture ``runs/bodrum_inr_routed.png`` shows the
last run.

Still open at the top:

- The 22 slot controller outputs above, which fail the electrical group.
- ``flow/config/outline.tcl`` is in no stage's content stamp, although
  every level reads it. The new strips reached the top only because its own
  configuration changed in the same step. Adding the file to the stamps
  reruns every stage of every level once, which was left for a time when no
  partition's sign-off is running.
- Sign-off's other groups (DRC, LVS, IR drop, equivalence and the rest)
  have not been run on this top. Its GDS was written and merged with the
  partitions' current GDS.
- The repair on the global routes still puts 3,365 buffers on 2,962 nets,
  2,681 of them nets into or over the partitions that it gives sharper
  edges, which no limit of the constraints asks for. They fit now, but they
  are most of the cells that the route stage adds.
