Sign-off of the partitions
==========================

Both partitions were taken through a whole run of the sign-off command on
their routed layouts, one at a time with 6 threads. The slot controller's
run read the layout of commit 4b1f30d and the configuration of b733b41, the
slice's the layout of 35f20bf and the configuration of 002c91a. Neither level
is signed off yet.

Slot controller
---------------

Every check passed but two. ``structure`` named 22 constant outputs, the
reserved bits of the completion record (bits 30, 31 and 44 to 63), which the
event layout requires to be 0. They are now listed under ``[[allow]]`` with
that reason, and a run of ``structure`` alone passes (7 of 7). ``record``
needed a first recorded run, which ``runs/signoff.csv`` now holds.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 40 s
   FAIL  structure    5 of 6 items passed, 41 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  slack        30 of 30 items passed, 101 s
   PASS  corners      11 of 11 items passed, 101 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 116 s
   PASS  crossings    2 of 2 items passed, 125 s
   PASS  rtl          5 of 5 items passed, 179 s
   PASS  exceptions   3 of 3 items passed, 297 s
   PASS  constrained  19 of 19 items passed, 297 s
   PASS  clocks       10 of 10 items passed, 297 s
   PASS  sdc          20 of 20 items passed, 298 s
   PASS  routing      6 of 6 items passed, 396 s
   PASS  equiv        5 of 5 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  bench        14 of 14 items passed, 591 s
   PASS  power        3 of 3 items passed, 622 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  gatesim      22 of 22 items passed, 848 s
   PASS  drc          3 of 3 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 945 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL inr_slot_ctrl (not signed off): 25 passed; failed: structure, record; not applicable: frozen, mac

Slice
-----

Every check passed but coverage and record. The bench reached 92.7% of the
slice's lines but only 79.7% of its branches: the rounding carry out of the
significand in the FP32 adder (three arms) and 22 pairs of the n/k table were
never taken. The testbench now drains a cell for every n/k pair and adds
sums whose rounding carries out (see the coverage runs in Earlier
releases, Targets and results of release 1.1). ``record`` needed a first recorded run.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    6 of 6 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  corners      11 of 11 items passed, 319 s
   PASS  crossings    2 of 2 items passed, 360 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  placement    4 of 4 items passed, 394 s
   PASS  macros       7 of 7 items passed, 799 s
   PASS  routing      6 of 6 items passed, 1017 s
   PASS  exceptions   3 of 3 items passed, 1063 s
   PASS  constrained  19 of 19 items passed, 1064 s
   PASS  clocks       10 of 10 items passed, 1064 s
   PASS  sdc          20 of 20 items passed, 1065 s
   PASS  bench        14 of 14 items passed, 1168 s
   FAIL  coverage     2 of 3 items passed, 1223 s
           fail branches: 79.675 % (at least 90), 98 of 123 covered; not rtl/inr_fp32_add.sv:222 (cond_then), rtl/inr_fp32_add.sv:223 (cond_then), rtl/in
   PASS  power        3 of 3 items passed, 1371 s
   PASS  rtl          7 of 7 items passed, 1575 s
   PASS  ir           2 of 2 items passed, 1733 s
   PASS  gatesim      22 of 22 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 1868 s
   PASS  mutants      2 of 2 items passed, 1905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL inr_slice (not signed off): 26 passed; failed: coverage, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slot controller
     - slice
   * - placed cells (logic cells)
     - 14,960 (13,225)
     - 34,238 (26,509)
   * - registers
     - 3,005
     - 6,379
   * - utilization
     - 61.0%
     - 44.3%
   * - setup slack, func SS
     - +112.0 ps
     - +56.4 ps
   * - hold slack, FF
     - +10.5 ps
     - +9.5 ps
   * - clock latency and skew
     - 260 ps, 25 ps
     - 271 ps, 18 ps
   * - clock pin slew, TT
     - 38 ps
     - 25 ps
   * - power (workload)
     - 1.9 mW
     - 36.4 mW, of it 26.7 mW in the SRAMs
   * - static IR drop
     - 0.18%
     - 0.37%
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - lines, branches covered
     - 100%, 99.2%
     - 92.7%, 79.7%
   * - mutants caught (all, control)
     - 90%, 90%
     - 93%, 90%

The SRAM timing rests on the macro's typical-only Liberty view with a 10%
derate, so the slice's slack and power are estimates. The kit has no LVS deck
for ASAP7, so the command traced the GDS's metal to the cells' pins and
extracted no devices. The fakeram has no layout in the kit and is an empty
cell in the merged GDS.

Second runs
-----------

Both partitions were run whole again at commit 2853c3c: the slot controller
after its outputs got a 200 ps slew limit (the top's electrical check had
found 0.67 ns at 22 of its record and command pins), and the slice with the
testbench that drains every n/k pair and rounds with a carry out. Every check
passed at both levels except ``record``, which named seven figures missing
from the first recording (the bench's throughput figures, the exception and
endpoint counts). Runs of the bench, constraint, exception, crossing and
equivalence checks with ``--record`` have added six figures since. The
report named only five of the seven, so whether the seventh is among them is
not known until a third whole run, which has not been made. On the second runs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slot controller
     - slice
   * - placed cells
     - 15,113
     - 34,238
   * - setup slack, func SS
     - +105.9 ps
     - +56.4 ps
   * - hold slack, FF
     - +10.5 ps
     - +9.5 ps
   * - utilization
     - 61.3%
     - 44.3%
   * - static IR drop
     - 0.22%
     - 0.37%
   * - lines, branches covered
     - 100%, 99.2%
     - 100%, 100%
