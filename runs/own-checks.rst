Own sign-off checks
===================

These checks cover what the sign-off command does not measure. ``make signoff`` runs them after it
has rebuilt every level and signed each off. Each check prints one PASS or FAIL line per item and a
verdict, and it fails on anything that it cannot read. Misses stand in ``signoff/pending``, one row
each. The tool behind each step is named in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - scripts
     - what it judges
   * - ``check-scan``
     - ``scripts/scan_chains.tcl``, ``scripts/scan_bench.py``
     - shift through every chain of each level's final netlist, the top with its partitions inside
   * - ``check-xprop``
     - ``tests/cases/xprop_tb.sv``
     - no unknown control output of the top after reset, through one slot and one APB read
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of the whole chip at SS and FF in ``func`` and ``shift``
   * - ``check-targets``
     - ``scripts/check_targets.tcl``
     - utilization, SLVT share, aspect, channels, M7 tracks and the IR split on routed layouts

No constraint file sets ``set_max_transition -clock_path``, so there is no clock slew check of our
own. The sign-off command's clocks check holds clock pins to 60 ps at the typical corner.

Scan shift
----------

The reference chains are read from the stitched layout (``4_place.def``), walked back from each
``scan_out`` pin over SI pins, buffers and inverters. At the top a partition's ``scan_out`` pin leads
into that partition's own chain. The bench holds ``scan_en`` and ``test_mode`` at 1, runs both clocks
at 10 ns, shifts random bits in and compares every flop's QN in every cycle with the bits shifted in,
inverted once per flop and inverter before it. A broken, misordered or wrongly long chain then shows
at its first wrong flop. The cells are the kit's models, renamed for each Vt flavour, with 10 ps on
every flop output, because the clock tree has no delay without timing annotation.

On the current layouts (routed slot controller, placed slices and top):

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - level
     - netlist
     - chains
     - result
   * - ``inr_slot_ctrl``
     - ``7_final.v``
     - 4 (751 to 752 flops)
     - all pass, about 3 s
   * - ``inr_slice``
     - from ``4_place.def``
     - 8 (797 to 798 flops)
     - all pass
   * - ``bodrum_inr``
     - from ``4_place.def``, partitions inside
     - 40 (66 to 860 flops, 31,167 in all)
     - all pass, about 2 minutes

Three bad inputs on the slot controller each failed the chain they touched::

    FAIL chain 0: clk, 751 flops, inverting (751 inversions): 50 mismatches, first at position 2 (in_tick_div[0]$_DFF_P_) from cycle 751
    FAIL chain 1: clk, 750 flops, non-inverting (750 inversions): 13219 mismatches, first at position 104 (in_open_deadline[9]$_DFF_P_) from cycle 750
    FAIL chain 2: clk, 751 flops, inverting (751 inversions): 9262 mismatches, first at position 301 (u_table.g_slot[14].u_entry.bitmap[60]$_DFFE_PP_) from cycle 751

The first had two neighbours swapped in the reference, the second one flop left out of it, and the
third had one SI pin tied to 0 in the netlist.

Unknown outputs
---------------

The top's RTL starts from unknown state in the four-state simulator. Both resets are applied (48
``clk`` cycles), and the seven control outputs are watched from the release of their own reset.
One slot of one cell from one peer then runs to its egress and event, followed by an APB read of
the ID register (``0x4252_0001``). The burst completes, but two outputs stay unknown until they are
first loaded:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - output
     - unknown
     - cause
   * - ``m_axis_tlast``
     - 73 of 236 cycles
     - loaded only with an egress beat, with no reset
   * - ``apb_pslverr``
     - 15 of 26 ``pclk`` cycles
     - loaded only when an access completes, with no reset

Both are only meaningful beside their valid or ready signal, which is known throughout, but the
check asks for every cycle, so both stand in ``signoff/pending``. The netlist was not run.

Flat timing
-----------

The top's final netlist is linked with the partitions' netlists, each level's extraction is read at
its instances, and the top's SDC is applied to the whole chip, with the doubled derate on the SRAM
that only has a typical view. The check takes a whole sign-off run's ``layout/final.v`` and
``parasitics/<corner>.spef``, else ``7_final.v`` and ``7_final.spef``. Each mode and corner is
timed in a session of its own, as sign-off times them, since the constraints pick the port budgets'
reference register for the corners that are loaded (``runs/flat-port-hold.rst``).

Only the slot controller is routed, so the check fails on the missing netlists of the slices and
the top. A trial with the placed netlists and no extraction for them (``PLACED=1``) ran in 19 s and
showed that the mechanics work. Its figures are meaningless, since the placed levels have no clock
tree yet::

    FAIL setup/func/SS: -10327.4 ps, scan_en to u_apb_slave.access_address[10]$_DFFE_PP_/SE
    FAIL hold/func/FF/crossing: -1822.2 ps, u_slice1/u_result_fifo.head_data[107]$_DFF_P_/QN to u_egress.row_data[235]$_DFF_P_/D

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - ``inr_slot_ctrl``
     - ``inr_slice``
     - ``bodrum_inr``
   * - utilization
     - 61.0% (58% within 4 points)
     - no routed layout
     - no target
   * - SLVT share
     - 0.4% of 14,960 cells
     - no routed layout
     - no routed layout
   * - IR drop
     - no whole run
     - no whole run
     - no whole run

The outline is now sized from the routed cell areas, so utilization must sit within one point of its
target, which is what one grid step of the partition width leaves. The tightened check failed once
on the old controller layout (commit 2853c3c, 19.872 um wide)::

    FAIL utilization: 61.3% (cells 2409 um2, macros 0 um2, core 3930 um2), target 58% within 1 points

The controller rebuilt at 20.736 um (commit cfb5867) passed::

    PASS utilization: 57.8% (cells 2381 um2, macros 0 um2, core 4121 um2), target 58% within 1 points

The IR item also fails when the run's ``report.json`` was made on another ``7_final.def`` than the
current one. On the placed top, aspect (2.5000), the four channels (10.368 um each) and the M7
tracks pass. One VDD strap moved by two tracks onto a NIC track failed it::

    FAIL m7_reservation: 20696 M7 wires and vias, 1 on or beside a NIC track {VDD at 569.024}

Not yet checked
---------------

- The routed signal wires on M7: the walk over them is written, but no routed top exists to read.
- The IR split: no level has had a whole sign-off run.
- Flat timing and the targets of the slices and the top, which are not routed.
- The four-state run on a netlist.
