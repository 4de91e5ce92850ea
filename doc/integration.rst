Bodrum-INR integration
======================

Bodrum-INR is the in-network reduction receive engine of one 400G port, built
in ASAP7 at 900 MHz as one hard block, ``bodrum_inr``. It holds four
``inr_slice`` partitions, one ``inr_slot_ctrl`` partition and 16
``fakeram_256x128`` SRAMs, four in each slice. This note gives what chip
integration needs to place the block, connect it, time it and test it. The
behaviour at the ports is fixed in the Bodrum-INR interface note, and the
design behind it in the Bodrum-INR specification.

Outline
-------

The block is a rectangle of 571.725 x 228.69 um (2.5:1). Its origin is the
lower-left corner of the die, and every coordinate below counts from it in
the block's own orientation (R0). The LEF and the DEF use 1000 database units
per um. The core, with the standard-cell rows, is inset 1.08 um on every
side.

The five partitions stand in one row at y = 8.256 um. From west to east they
are slice 0, slice 1, the slot controller, slice 2 and slice 3, with 11.664 um
channels between them. The 15 um west strip, the 7 um south strip and the
14 um north strip hold the top level's own logic. The derivation is in the
specification, section Floorplan.

The reserved M7 tracks (below) are counted from the block's origin. The
block must therefore be placed unflipped, with its origin on the chip's M7
track grid, so that the reserved tracks fall on the NIC's own.

Pins
----

Signal pins are on M4 along the west edge and on M5 along the south and north
edges. An M5 pin is 0.024 um wide and reaches 0.084 um into the block, and an
M4 pin is the same shape turned. Positions are the pin centres in the routed
layout of the release 2.0 derivative, and every group keeps its ports in bit
order. Release 1.1's positions are in that release's copy of this note.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 38

   * - edge
     - layer
     - ports
     - position (um)
   * - south
     - M5
     - ``s_axis_tdata`` quarter i (bits 128i to 128i+127), under slice i
     - x 49.692 to 61.884, 181.884 to 194.076, 346.908 to 359.100 and
       479.100 to 491.292
   * - south
     - M5
     - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``s_axis_tready``, ``clk``, under the slot controller
     - x 290.460 to 296.892 (``clk`` at 296.892)
   * - north
     - M5
     - ``m_axis_tdata[127:0]`` over slice 1, one pin to a slot of about
       0.94 um
     - x 150.492 to 267.228
   * - north
     - M5
     - ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``evt_data``, ``evt_valid``, ``evt_ready``, over
       the slot controller and its channels
     - x 269.724 to 312.732
   * - north
     - M5
     - ``m_axis_tdata[255:128]`` over slice 2
     - x 315.516 to 432.252
   * - west
     - M4
     - ``req_data``, ``req_valid``, ``req_ready``
     - y 10.332 to 16.572
   * - west
     - M4
     - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``
     - y 70.332 to 78.300
   * - west
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - y 205.596 to 213.372

The egress pins are spread along the north edge on purpose. Packed together
they overflowed the north strip beside them (specification, section Pins).

Reserved M7 tracks
------------------

M7 is vertical with a 0.064 um pitch, and its first track lies 0.016 um from
the origin. Every third track over the whole die belongs to the NIC's
transmit bus and carries no wire or via of the block. These are the tracks at
x = 0.144 + 0.192 i um, 2977 of them from x = 0.144 to 571.536 um, over the
full height of the die.

The floorplan blocks each reserved track with an M7 obstruction over the die
height, one database unit narrower on either side than a wire. The router
therefore cannot use the track, while the power grid still places a strap on
the free track beside it. The global router counts such narrow obstructions
as free, so its M7 capacity is cut by a third more than that of the other
layers. ``make
check-targets`` counts the M7 wires and vias of the routed top on or beside a
reserved track, and passes only at zero.

The LEF abstract of the block obstructs M1 to M6 over the whole die. On M7
it obstructs stripes between the reserved tracks and leaves each reserved
track open, with 0.048 um clear on either side of its centre, so that a chip
router reading only the LEF can route the NIC's bus across the block.

Supplies
--------

The block has one supply domain with the pins ``VDD`` and ``VSS``, both on M7
alone. Each is a set of 247 vertical straps of the minimum width (0.032 um)
at a pitch of 2.304 um, from y = 1.071 to 227.619 um. ``VDD`` straps are
centred at x = 2.128 + 2.304 k um and every ``VSS`` strap lies on the next
track, 0.064 um to the east. Both sit on free tracks, so a strap never
touches a reserved one. The chip's grid reaches the block through vias from
above onto these straps.

Inside the block the straps join the top's own grid (M1 and M2 rails at
0.54 um, M5 straps 0.12 um wide and M6 straps 0.288 um wide at 5.4 um) and
the partitions' M6 straps. Each SRAM has a macro grid from M5 down to its M4
pins. The static IR drop budget is 3% per rail, split as 1.0% for the top and
2.0% for each partition (specification, section Power).

Clocks and resets
-----------------

The two clocks are asynchronous to each other, and the only crossing between
them is the APB bridge. Both resets are active low, asserted asynchronously
and released through a two-flop synchronizer of their own domain.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - port
     - period or length
     - note
   * - ``clk``
     - 1.111 ns (900 MHz); 10 ns in scan
     - core and every partition; setup uncertainty 33 ps, hold 8 ps
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB; also shifts scan chain 39
   * - ``rst_n``
     - low for at least 40 cycles of ``clk`` (44.4 ns)
     - the length is set by the APB handshake; the path from the port to
       its synchronizer is bounded by one ``clk`` period
   * - ``presetn``
     - low for at least 4 cycles of ``pclk``
     - bounded by one ``pclk`` period to its synchronizer
   * - ``test_mode``
     - static
     - 0 in operation, 1 in test; holds every synchronized reset inactive

The two resets are independent. The minimum
lengths are derived in the specification, section Resets, and their visible
effects are listed in the interface note, section Resets.

Port budgets
------------

A budget is the share of the clock period that the chip may use on its side
of the port, in either direction. The constraints set it as the maximum
external delay, with a minimum of 0, against the clock as it arrives at the
top's registers (the constraints take a register at the mean arrival of the
clock tree as the reference). Every top port is driven by or captured in a
register of the top. The constraints assume a ``BUFx2_ASAP7_75t_R`` driving
every input and a load of 4 fF on every port.

.. list-table::
   :header-rows: 1
   :widths: 48 14 14 24

   * - ports
     - clock
     - budget
     - mode
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - ``clk``
     - 500 ps
     - functional
   * - ``req_data``, ``req_valid``, ``req_ready``
     - ``clk``
     - 555 ps
     - functional
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - ``clk``
     - 610 ps
     - functional
   * - ``evt_data``, ``evt_valid``, ``evt_ready``
     - ``clk``
     - 555 ps
     - functional
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - functional
   * - ``scan_in``, ``scan_out`` (chain 39 on ``pclk``)
     - ``clk``
     - 4 ns
     - shift
   * - functional ports
     - ``clk``, ``pclk``
     - 5 ns
     - shift

In the functional mode the scan data ports have no setup requirement and
their hold is timed with a zero external delay. ``test_mode`` and ``scan_en``
are held at 0 by case analysis.

Test
----

Every flop except those of the reset synchronizers is a scan flop, on 40
chains. Chains never mix clocks. The table gives the flops on each chain of
the routed layout of release 2.3, counted from ``scan_in`` to ``scan_out`` by
the scan chain walk of ``make check-scan`` and of each revision's ECO, spare
flops included. Chain 8i + k of the top runs through chain k of slice i, and
chains 32 to 35 through the slot controller's.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 20 18 20

   * - chains
     - flops of
     - clock
     - base
     - ``drain_priority``
     - ``min_contributors``, ``timeout_status``
   * - 8i to 8i + 7
     - slice i
     - ``clk``
     - 906, 907, 906, 907, 907, 906, 907, 907 (7,253 a slice)
     - as the base, but chain 8i + 3 holds 911 (7,257 a slice)
     - as ``drain_priority``
   * - 32 to 35
     - slot controller
     - ``clk``
     - 753 each (3,012)
     - as the base
     - as the base
   * - 36 to 38
     - top level
     - ``clk``
     - 863, 863, 864
     - as the base
     - 866, 913, 864
   * - 39
     - top level, the APB side
     - ``pclk``
     - 68
     - 68
     - 68
   * - all 40
     -
     -
     - 34,682
     - 34,698
     - 34,751

The flops are QN flops, and some chains pass inverters, so a bit can arrive
at ``scan_out`` inverted. The order and the inversions of every chain can be
listed from the final DEF with the scan chain walk that ``make check-scan``
uses.

The test method is slow scan for stuck-at faults, as described in the
specification, section Clocking and modes. Shift and capture both run with
``clk`` and ``pclk`` at 10 ns on their own ports. There is no scan clock port
and no clock mux. ``scan_en`` also opens every clock gate through its SE pin.
The tester changes ``scan_en`` only while the clocks are stopped, at least
one shift period before the next edge, so ``scan_en`` carries no timing.
``test_mode`` stays at 1 through capture, because the reset synchronizers are
the only flops off the chains and ``test_mode`` keeps their outputs from
resetting the core.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns; ``scan_in`` must be 0
   * - shift
     - 1
     - 1
     - both 10 ns
   * - capture
     - 1
     - 0
     - both 10 ns

Registers
---------

The APB registers are listed in the interface note, section Registers. The
port is APB with word accesses on a 12-bit byte address. An access takes
about eight ``pclk`` cycles because it crosses into the ``clk`` domain, and an
unmapped address completes with ``apb_pslverr`` at 1.

Hand-off views
--------------

``make handoff`` writes the views of the base design and of each revision
into ``build/handoff/<revision>`` (``base``, ``drain_priority``,
``min_contributors``, ``timeout_status``). One revision alone is ``make handoff-<revision>``. A
revision takes each level from where it was last changed:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - revision
     - ``inr_slice``
     - ``inr_slot_ctrl``
     - ``bodrum_inr``
   * - ``base``
     - base
     - base
     - base
   * - ``drain_priority``
     - its ECO
     - base
     - base cells, timed again on the revised slice
   * - ``min_contributors``
     - ``drain_priority``'s ECO
     - base
     - its ECO
   * - ``timeout_status``
     - ``drain_priority``'s ECO
     - base
     - its metal-only ECO on ``min_contributors``'s top

The shipped design is ``timeout_status``, which carries all three
revisions.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - view
     - files
     - content
   * - layout
     - ``gds/<level>.gds``
     - the merged GDS of every level; the top's holds the partitions' own
   * - abstract
     - ``lef/<level>.lef``
     - size, pins and obstructions of the top and of each partition
   * - timing model
     - ``lib/<level>.<corner>.lib``
     - one view per corner (``ss``, ``tt``, ``ff``) of the top and of each
       partition, written in the functional mode without the input driving
       cells; the top's is written with the partitions' views
   * - netlist
     - ``netlist/<level>.v``, ``netlist/<level>.signoff.v``
     - the routed netlist without fill and tap cells, and the sign-off run's
       own export of it
   * - parasitics
     - ``spef/<level>.<corner>.spef``
     - the sign-off run's extraction of each corner
   * - constraints
     - ``sdc/<level>.<mode>.sdc``
     - the functional (``func``) and scan shift (``shift``) modes, in
       standard SDC commands as the timer writes them back
   * - timing
     - ``timing/<level>/<mode>/<corner>/``
     - the sign-off run's summaries (setup, hold and the electrical checks)
   * - index
     - ``MANIFEST``, ``SOURCES``
     - the sha256 sum of every file, and the file that each was copied from

Each handed-off SDC is the project's constraints for that level and mode,
read by the timer on the routed layout with propagated clocks and written
back with ``write_sdc``. The files use standard commands only. A port budget
is given against the clock of a register clock pin inside the level
(``-reference_pin``), the register whose clock arrival lies nearest the mean
arrival of all that clock's registers, at SS and FF alike. The numbers are therefore not
resolved for one corner: the chip's timer takes that pin's clock arrival at
whatever corner it runs. The driving cells name no library, so that the file
reads at every corner, and the top's supply ports, which the handed-off
netlist lacks, are left out.

Before the folder gets its final name, every SDC is read back in a fresh
session of the standard timer with only the handed-off netlist, Liberty and
SPEF of its level (at ``ss``, ``tt`` and ``ff`` together) and the kit's cell
libraries. Any message while the file is read, from a command that errors or
a pattern that matches nothing, fails the target, and the folder keeps its
``.partial`` name.

The target also fails on any missing input and on a sign-off run that did not
read exactly the DEF being handed off, because such a run's parasitics
belong to another layout. It therefore needs a whole sign-off of every level
on the current layout (``make signoff``) first. ``sha256sum -c MANIFEST`` in
the folder checks a copy.

``make handoff HANDOFF_PARASITICS=flow`` writes a stand-in to
``build/handoff/standin/<revision>`` instead. It takes the layout flow's own
extraction for every corner and writes its timing summaries on it, and its
``SOURCES`` says so. A stand-in is for trying out the views, never for
release.

Some points need care:

- The top's timing model leaves out the path exceptions given with ``-to``
  (the bounds between ``clk`` and ``pclk`` and the false setup to
  ``scan_out``), so it may be tighter than the block's own constraints.
  The partitions' constraints have no such exceptions.
- The top's timing model and the partitions' are written on the layout flow's
  extraction, not on the sign-off run's.

Estimates
---------

The SRAM comes with a typical Liberty view only, and the kit has no layout of
it. These figures therefore rest on assumptions:

- SRAM timing at every corner uses the typical view with a 10% early and late
  derate, twice that of the cells (specification, section Clocking and
  modes). Every path through an SRAM, and the partitions' timing models, are
  estimates.
- The IR drop analysis counts 4 mW for each SRAM (specification, section
  Power).
- The GDS holds an empty cell for ``fakeram_256x128``. The real macro's
  layout must be put in its place in all 16 instances (16.72 x 84 um each,
  pins on M4 along the west edge), and the timing and IR drop figures must
  then be checked again.
