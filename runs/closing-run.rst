Closing run
===========

``make signoff`` was run from fresh clones with ``build/`` linked to an empty folder. It
builds every level to its GDS, the two partitions side by side, signs them off while the
top is routed on their routed views, then signs off the top and runs the project's own
checks (scan shift, four-state outputs, flat timing, targets).

Three runs were made. The layouts of all three are the same, since the flow inputs did not
change between them and every stage gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - commit
     - partitions
     - top
     - cause and fix
   * - 8620679
     - SIGNOFF PASS, both
     - SIGNOFF FAIL: crossings, record
     - see run 1 below
   * - a6d9491
     - SIGNOFF PASS, both
     - SIGNOFF FAIL: record
     - the crossing entry added; the record figure not yet
   * - d4b3503
     - SIGNOFF PASS, both
     - SIGNOFF PASS
     - every own check passes; ``make signoff`` exit 0 in 78 min

Run 1
-----

Both partitions passed every check, the top every check but two. The crossings check
found the scan data inputs asynchronous, because the functional mode now makes their setup
false (specification, section Clocking)::

    fail unlisted/func: 36 crossings with no [[crossing]] entry: scan_in[35] (asynchronous) to u_slot_ctrl.scan_in[3] (clk)

No flop selects its SI pin while ``scan_en`` is held at 0, so the inputs are listed as
static in the functional mode, with that reason (commit a6d9491). A run of the crossings
check alone then passed 7 of 7 items. The record check found one figure missing::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): synth_cells

The top's figures had been recorded by runs of some checks only, which left out ``size``.
A run of ``size`` with ``--record`` wrote it (commit d4b3503). Run 2 had started before that
fix, so its record check fails in the same way.

Run 3 gave SIGNOFF PASS at every level, and the own checks passed as in run 1::

    SIGNOFF PASS inr_slot_ctrl: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS inr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bodrum_inr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff exit 0

``make handoff`` on run 1's build wrote the base's 181 hand-off files with their manifest.

The own checks all passed in run 1:

.. code-block:: text

    SCAN PASS                 8 chains (slice), 4 (controller), 40 (top, through the partitions)
    XPROP PASS                8 passed, 0 failed
    PASS setup/func/SS: 50.3 ps, u_slice1/scale_mantissa[8]$_DFF_P_/QN to u_slice1/g_lane_scale[0].u_scale.product_high[7]$_DFF_P_/D
    PASS hold/func/FF: 8.7 ps, u_egress.m_axis_tdata[176]$_DFF_P_/QN to u_egress.row_data[432]$_DFF_P_/SI
    FLAT TIMING PASS          13 passed, 0 failed
    TARGETS PASS              slice 4, controller 4, top 11

Figures
-------

From the sign-off reports of run 1, which the later runs repeat. Slack is at SS for setup
and FF for hold, in the functional mode; the shift mode has several ns of setup slack and
the same hold.

.. list-table::
   :header-rows: 1
   :widths: 32 22 22 24

   * - figure
     - ``inr_slice``
     - ``inr_slot_ctrl``
     - ``bodrum_inr``
   * - setup slack
     - +54.3 ps
     - +177.0 ps
     - +70.3 ps (flat +50.3 ps)
   * - hold slack
     - +7.9 ps
     - +12.1 ps
     - +8.7 ps (flat +8.7 ps)
   * - clock skew, latency
     - 17 ps, 273 ps
     - 29 ps, 259 ps
     - 24 ps, 502 ps
   * - placed cells
     - 34,676
     - 15,031
     - 16,322
   * - utilization
     - 44.4%
     - 57.8%
     -
   * - die
     - 121.824 x 209.52 um
     - 20.736 x 209.52 um
     - 571.725 x 228.69 um
   * - static IR drop
     - 0.36%
     - 0.15%
     - 0.32%
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - power (workload)
     - 36.7 mW
     - 1.86 mW
     - 154.9 mW with the partitions
   * - lines, branches covered
     - 100%, 100%
     - 100%, 99.2%
     - 100%, 99.7%
   * - mutants caught (all, control)
     - 96.7%, 100%
     - 100%, 100%
     - 100%, 90%

The slice's one survivor (25, a drain queue entry bit stuck at 0) holds a row bit that is
0 in every entry 1 can receive, since drain rows arrive in whole slots with row[1:0]
counting from 0. This is an argument, not a proof (it was proved later, in the drain
queue survivor record). The top's two survivors are the adder
mutants that ``make prove-mutants`` proves equivalent.

The DRC deck ran on 267 of the die's 1,334 windows at the top, as the sign-off command
draws them, and left 83,131 markers in 14 rules that stock blocks break too.
