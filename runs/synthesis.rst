First synthesis
===============

Each level was synthesized alone at the slow corner (ASAP7 SS, RVT, LVT and SLVT) against its
functional constraints, with registers kept under their RTL names and polarity. The top was built
with the slice and the slot controller as black boxes. Cells are placeable standard cells without
the SRAMs. Slack is setup slack at 1111 ps, read by the router from the netlist with ideal clocks and
no wires. At the top the partitions' pins were timed at half the period each way, the budget that
the partitions give them, so the top's figures are estimates until the abstracts exist.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 8 12 10 22

   * - level
     - RTL commit
     - cells
     - flops
     - SLVT
     - cell area (um2)
     - slack (ps)
     - worst path
   * - ``inr_slot_ctrl``
     - 81100d9
     - 13,383
     - 3,005
     - 0.2%
     - 1,941.0
     - 184.5
     - ``u_drain.head_cells_m1[2]`` to ``u_drain.slot_k[2]``
   * - ``bodrum_inr``
     - fc4ed3b
     - 6,728
     - 2,650
     - 0.1%
     - 1,146.1
     - 181.2
     - ``s_axis_tvalid`` to ``u_ingress.s_axis_tready``
   * - ``inr_slice``
     - not landed
     - 
     - 
     - 
     - 
     - 
     - 

Synthesis's own estimate of the layout (wires, clock tree and port buffers) met the clock with 6 ps
to spare in the slot controller and 68 ps at the top::

    Note: [FLOW-040] 13383 cells, 3005 of them registers, area 1941.0; the clock of 1111 ps is met with 6 ps to spare, ...
    Note: [FLOW-040] 6733 cells, 2650 of them registers, area 1146.1; the clock of 1111 ps is met with 68 ps to spare, ...

The plan expects 18,000 cells for the slot controller and 10,000 for the top. The slot controller
comes to three quarters of that and the top to two thirds, before the scan flops, the clock tree and
repair are added. The slot controller holds 48 instantiated clock gates and the top 4. The top's four
reset synchronizer flops are the only ones with an asynchronous clear, and they stay plain flops.
Every other flop is a DFFHQN that the scan swap replaces.

The slice's RTL had not landed when this record was written. A trial run on a version before its
first commit gave about 32,200 cells, 6,298 flops and 8.8% SLVT, with the estimate meeting the clock by
6 ps. The plan expects 22,000.

Vt balance
----------

We first priced leakage at 0.3, which held SLVT to 1.1% in the trial slice. The default price (0.04)
gave 8.8% SLVT for 1.7% fewer cells, 0.9% less cell area and 5 ps more slack, so the flow keeps the
default. The synthesis script fails when SLVT exceeds 35% of the cells. That check was seen to fail
(99.9%) on a test run with the RVT and LVT logic barred.

Placement of the slot controller
--------------------------------

The slot controller (RTL of d7619ba) was taken through the floorplan, power grid and placement stages
in a scratch copy of the repository, to try the scan scripts. The swap replaced all 3,004 flops, the
stitch built four chains of 751 flops, and placement ended with 66.8 ps of setup slack at SS.

What was not checked
--------------------

- Early sign-off passed its lock, constrained and exceptions checks on the slot controller and the
  top, and failed its sdc check on both. The failures are ports that no ``[[timing.port]]`` entry
  covers: every port of a partition, the return handshakes (``s_axis_tready``, ``req_ready``,
  ``m_axis_tready``, ``evt_ready``), the scan ports, and every port in the shift mode.
- No equivalence check was run on these netlists.
- Synthesis warns at the top that ``u_apb_regs.busy`` and 38 more registers without a reset leave
  inputs of ``u_slot_ctrl`` unknown after power-up, where the RTL has a value.
