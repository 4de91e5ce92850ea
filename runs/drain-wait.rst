Drain wait bound and the holed stream
=====================================

The ``drain_priority`` arbiter asserts that a pending drain waits at most eight cycles, but no
bench run came near it. Printing each drain's wait from slice 0 in a scratch copy of the patched RTL
gave at most four cycles over the run's first two parts (49 drains waited four). The holed stream's
count of 896 cycles was right, but only the rule of three refusals was derived, and that the slices
keep pace with the stream had been seen in simulation.

Both are now derived in the specification, section Revisions, subsection Drain priority, and
checked by the ``drain_priority`` run at the ports, which the netlist runs of the sign-off command
see as well. The bench patch was regenerated as before, as a diff of the patched bench against the
base bench. Its hunks still anchor on the same base lines: the end of ``test_workload`` and the
comment of ``test_fullrate`` (base lines 850 to 859), the end of ``test_fullrate`` (875 to 886) and
the run list (1845 to 1850). The ``min_contributors`` bench patch applies on top with offsets and no
fuzz, so it was left as it was.

Wait bound
----------

The derivation puts the worst case on bank 0: five reads of bank 0 in successive cycles, and a
drain that becomes pending with the third of them. It is refused three times, holds, and waits
for the five writes, so it issues in its ninth cycle after eight cycles of waiting. Only one-beat
cells read bank 0 five times in a row, and bank 1 is never read in two successive cycles, so a
drain of bank 1 waits at most four. The bound of eight is therefore tight and the specification's
figure stands.

The new part of the run closes a slot of one peer and one cell, whose row 0 is its first drain,
and lets one-beat cells of an already written slot follow its closing cell after a gap. The wait is
the delay of the slot's first egress beat against the same slot drained alone. The gap grows from
0 until a trial waits nothing. Internal prints in the scratch copy gave the same waits as the ports
for every trial, and the trace of the gap-3 trial matched the specification's table cycle for
cycle (five reads, pending with the third, writes due in the five cycles of the hold, issue in the
ninth).

::

    drain waits behind one-beat cells, gap 0 on: 4 6 6 8 8 3 3 0
    FIGURE drain_wait_longest_cycles 8

Under ``min_contributors`` the drain stage shifts the drain by one cycle, and the waits are
3, 5, 5, 7, 7, 8, 3, 3 and 0.

Holed stream
------------

The holed cells settle from the first into a pattern of ten cycles for two cells, in which each
bank is free twice, five cycles apart. A hold can meet a beat only for a drain that becomes pending
in the cycle after its bank was free, and that can only happen to a drain whose field arrives at
an empty queue. The one-peer slot's first field arrives seven cycles after its closing beat
issues, at cycle 6 of the pattern, and issues in cycle 7. That latency was read from the trace of
the close (close five cycles after the port took the beat, four sequencer states, then the
controller's output register, the command register and the slice's input register) and is now
part of the derivation. The count, 64 + 32 x 5 = 224 cycles a round and 896 for four, is now also
printed:

::

    FIGURE holed_stream_cycles 896

The derivation says that the count rests on that alignment: a first drain pending at cycle 3
would hold over beat B0. A scratch copy with the drain fields delayed in the command register by
0 to 10 cycles agreed. Every delay gave 896 except seven, which puts the first drain at cycle 3
and gave 1,104 cycles. With three or more cycles of delay the wait part did not reach eight
within gaps 0 to 6, which is why the gap now grows until a trial waits nothing. With gaps up to 19
every delay from 0 to 9 reached eight.

Mutants
-------

Each mutant was planted in a copy of ``build/eco/drain_priority/src`` under ``build/scratch``,
never in the repository, and run with the committed bench. The threshold mutant ran through the
project's own rule::

    make -C build/scratch/mutant_threshold4 -f $PWD/tools/sim.mk sim \
      SIM_DIR=$PWD/build/scratch/mutant_threshold4_sim SIM_RUNS=drain_priority SIM_THREADS=4
    FAIL drain_priority (.../mutant_threshold4_sim/drain_priority.log)
    FAIL drain_priority random start (.../mutant_threshold4_sim/drain_priority.random.log)
    [7075000] %Error: inr_bank_arbiter.sv:133: Assertion failed in bodrum_inr_tb.dut.u_slice0.u_bank_arbiter

The arbiter's assertion first fires in the new part, at cycle 6,368. The netlists carry no
assertion, so the same binary was run again with assertions off (``+verilator+noassert``), and the
port check fails alone::

    BENCH FAIL cycle 7098: the drain of tag 3406 waited 9 cycles behind one-beat cells, bound 8
    drain waits behind one-beat cells, gap 0 on: 4 6 6 8 8 9 4 0
    BENCH FAIL cycle 7679: the longest drain wait was 9 cycles, the worst case is 8

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - arbiter
     - longest wait (ports)
     - holed stream
     - run, assertions off
   * - as patched
     - 8
     - 896
     - pass, both starts
   * - hold after four refusals (3-bit phase, hold at 4)
     - 9
     - 896
     - fail, both starts
   * - hold released after one cycle (phase wraps)
     - 42
     - 896
     - fail, both starts
   * - mutant 109, bank 1 holds after one refusal
     - 8
     - 1,106
     - fail, zero start

With assertions off both new mutants pass every other part of the run, so on the netlists, which
carry no assertion, the bench did not catch them before. The threshold mutant never fired the
assertion before the new part either. The release mutant fires it in the run's first part.
Mutant 109 acts on bank 1 only and stays caught by the holed stream as before.

Runs
----

``make eco-sim-drain_priority`` and ``make eco-sim-min_contributors`` (``SIM_RUNS=`` for the
revisions' own runs) pass from both starts. The sign-off command with ``--only design,bench``
passed on the three levels::

    inr_slice-drain_priority:      PASS design 14 of 14, PASS bench 14 of 14
    bodrum_inr-drain_priority:     PASS design 14 of 14, PASS bench 15 of 15
    bodrum_inr-min_contributors:   PASS design 14 of 14, PASS bench 16 of 16
    figures: ... bench_holed_stream_cycles=896 bench_drain_wait_longest_cycles=8

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before
     - after
   * - longest drain wait in a bench run
     - 4 (internal print only)
     - 8, checked at the ports
   * - holed stream
     - 896, partly seen
     - 896, derived and printed
   * - ``drain_priority`` run length
     - about 5,300 cycles
     - 7,859 cycles (8,155 under ``min_contributors``), 0.8 s

Not checked
-----------

- The netlist runs of the sign-off command (``gatesim``) were not run here, nor mutants or
  coverage. The new part reads only ports and cycle counts, as the netlist runs need.
- The bank 1 bound of four is derived but not driven by a directed part.
- The worst case needs one-beat cells, which are framing errors. Under well-formed cells of
  two or more beats the longest wait is not known to reach eight.
- The holed count depends on the first drain's arrival at cycle 6 (7 under ``min_contributors``).
  A change to the controller's close latency or the drain path would move it, and at cycle 3
  the run would fail. The run would then show the change, but the specification's table would
  need a new row of reasoning.
- The reference trial is taken to wait zero cycles because nothing else uses the bank, which the
  internal prints confirmed once. Were it to wait, every measured wait would be low by as much.
