Hand-off constraints
====================

Up to release 1.0 the hand-off copied ``constraints/<level>.<mode>.sdc`` as
they stand. Those files source the sign-off command's SDC procedures from its
install folder to find the reference register of the port budgets
(``at_mean_arrival``), so they did not read in a chip team's timer without
that folder.

The project's SDC stays as it is for the flow and sign-off. For the hand-off,
``flow/write_handoff_sdc.tcl`` now reads it on each level's routed layout,
with the clock tree built and propagated, and writes it back with
``write_sdc``. The port budgets come out as plain ``set_input_delay`` and
``set_output_delay`` lines against a register clock pin of that level
(``-reference_pin``), so no procedure of ours is needed and each corner takes
its own clock arrival at that pin. Two clean-ups follow, each counted in the
log:

- ``set_driving_cell`` loses its ``-library`` option, which named the SS
  library and would not resolve at FF.
- Lines on the top's supply ports ``VDD`` and ``VSS`` go. The project's
  ``set_load 4 [get_ports *]`` reaches them in the database, but the
  handed-off netlist has no supply ports.

The first read-back, before the second clean-up, failed on exactly those two
lines::

    Warning 366: bodrum_inr.func.sdc line 2391, port 'VDD' not found.
    Warning 366: bodrum_inr.func.sdc line 2392, port 'VSS' not found.
    READBACK FAIL bodrum_inr func: the timer printed 2 lines while reading ...

``make handoff`` now collects each revision into a ``.partial`` folder and
reads every SDC back there, one fresh session of the standard timer per level
and mode. Each session has only the handed-off netlist, Liberty and SPEF of its
level (``ss``, ``tt`` and ``ff`` together) and the kit's cell libraries
(``scripts/read_handoff_sdc.tcl``). Anything the timer prints while reading
fails it, and the folder is renamed only when all six pass.

Check on the release 1.0 layouts
--------------------------------

``make handoff-min_contributors`` was run on the release 1.0 layouts and
sign-off runs (commit 9cbe621 plus these changes, before the layouts were
rebuilt). It wrote 181 files and read every SDC back in 6 minutes::

    READBACK PASS inr_slice func: 1 clocks, 956 lines
    READBACK PASS inr_slice shift: 1 clocks, 954 lines
    READBACK PASS inr_slot_ctrl func: 1 clocks, 757 lines
    READBACK PASS inr_slot_ctrl shift: 1 clocks, 755 lines
    READBACK PASS bodrum_inr func: 2 clocks, 4285 lines
    READBACK PASS bodrum_inr shift: 2 clocks, 4282 lines

The worst slacks that the timer printed on the handed-off files lie close to
the sign-off runs' figures for the same layouts. They are a sanity check
only, since the hand-off's summaries are the sign-off run's own.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level, ``func``
     - sign-off run (setup / hold)
     - read-back (setup / hold)
   * - ``inr_slice`` (``drain_priority``)
     - +54.2 / +7.4 ps
     - +54.2 / +6.5 ps
   * - ``inr_slot_ctrl``
     - +177.0 / +12.1 ps
     - +177.0 / +12.1 ps
   * - ``bodrum_inr`` (``min_contributors``)
     - +66.8 / +8.2 ps
     - +72.0 / +8.2 ps

A planted line at the end of the controller's written SDC,
``set_false_path -from [get_ports no_such_port]``, made the same target
fail, and the folder kept its ``.partial`` name::

    Warning 366: inr_slot_ctrl.func.sdc line 757, port 'no_such_port' not found.
    Warning 471: inr_slot_ctrl.func.sdc line 757, no valid objects specified for -from.
    READBACK FAIL inr_slot_ctrl func: the timer printed 2 lines while reading build/handoff/min_contributors.partial/sdc/inr_slot_ctrl.func.sdc
    make: *** [mk/handoff.mk:82: handoff-min_contributors] Error 1

Not checked here: whether another vendor's timer reads the files. They use
only commands that OpenSTA writes and reads.
