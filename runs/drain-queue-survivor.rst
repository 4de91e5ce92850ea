Drain queue survivor
====================

The sign-off mutation check of the slice (``signoff/inr_slice.toml`` and the revised
``signoff/inr_slice.drain_priority.toml``) leaves one survivor::

    25,all,survived,,"rtl/inr_drain_queue.sv:61: u_drain_queue.g_entry[1].entry[9] stuck at 0
    (Yosys's $dff, pin Q, bit 9 of 17)"

An entry holds {row, n, k}, so bit 9 is row bit 1 of drain queue entry 1. Until now it rested on an
argument in the closing run. We looked for a legal drain stream that puts a row with row[1] = 1 into
entry 1, found none, and proved the mutant harmless instead of writing a bench case.

Drain stream
------------

The slot controller's drain sequencer counts ``row`` from 0 at RECORD and issues rows up to
{cells_m1, 2'b11}, one per credit, so every slot sends exactly 4C rows in order from its row 0.
This holds for every path to a close:

- a slot with fewer than eight cells sends 4C rows, so the next slot starts at a write pointer
  that is a multiple of 4 but not always 0,
- a slot closed at its deadline goes through the same close order and sequencer,
- a row of a cell with k = 0 is still sent, with k = 0,
- a reset of the partitions lasts at least two edges and clears the sequencer, the valid bits of
  the command register and the slice's input register, and the drain queue's pointers, so no
  command in flight survives it.

The queue's write pointer counts pushes since reset, so its low two bits always equal row[1:0] of
the row that it writes. Entry 1 therefore only receives rows with row[1:0] = 1. Note that the
pointer is not row[4:0] after a slot of fewer than eight cells, so the rule is stated on the low
two bits only, under the slice's ports in the interface note (Partition ports).

Proofs
------

``make prove-mutants`` now runs five proofs and four cases that must fail:

- ``m25``: a miter of ``inr_drain_queue`` against the mutant, by k-induction on z3 (smtbmc,
  ``multiclock on``). Both copies start from free contents, and comparison starts at the first
  reset edge. ``push``, ``pop``, the fields and the reset are free, except that a push made while
  the queue is out of reset has row[1:0] equal to the number of pushes since reset. Overflow is
  not excluded. ``head_valid`` must match in every cycle and the head's fields while it is valid.
  Lemmas on the pointers, the live entries and a live entry 1 let the induction close at depth
  4.
- ``neg_row0``: the same miter on bit 8 (row bit 0) of entry 1 stuck at 0. It must fail, and
  fails at step 7 with ``head_ref=0x110 head_mut=0x10``.
- ``m25_free``: survivor 25 with the row rule taken out. It must fail, and fails at step 7 after
  row 2 was pushed into entry 1 (``head_ref=0x200 head_mut=0x0``).
- ``stream``: PDR on the reset pipeline, the slot controller's reset register, ``inr_drain_seq``
  with free slot table outputs, close requests and credits, and ``inr_cmd_pipe``. At the slices'
  ports, after two low edges of their ``rst_n``, every drain command that a slice takes has
  row[1:0] equal to its count since reset.
- ``stream_min_contributors``: the same with the ``min_contributors`` revision's command
  register, which has one more drain stage, from the revision's patched sources.
- ``stream_dropped``: the same with row 5 of every slot lost before the command register. It must
  fail, and fails where row 6 arrives as the sixth command of a slot (step 32, a three-cell
  slot, in the run below).

The survivor's proof took 26 s and the whole target just under 2 minutes (time stamps and paths
shortened)::

    $ make prove-mutants
    [build/formal/m25] summary: successful proof by k-induction.
    [build/formal/m25] DONE (PASS, rc=0)
    [build/formal/stream] engine_0: Property proved.  Time =     0.23 sec
    [build/formal/stream] DONE (PASS, rc=0)
    [build/formal/stream_min_contributors] engine_0: Property proved.  Time =     1.47 sec
    [build/formal/stream_min_contributors] DONE (PASS, rc=0)
    [build/formal/neg_row0] DONE (FAIL, rc=2)
    [build/formal/m25_free] DONE (FAIL, rc=2)
    [build/formal/stream_dropped] DONE (FAIL, rc=2)

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - task
     - expected
     - result
     - time (wall)
   * - ``m90``, ``m97``, ``neg_i2``
     - pass, pass, fail
     - as expected
     - 11 s, 9 s, 4 s (unchanged adder proofs)
   * - ``m25``
     - pass
     - pass
     - 26 s
   * - ``neg_row0``
     - fail
     - fail, step 7
     - 24 s
   * - ``m25_free``
     - fail
     - fail, step 7
     - 26 s
   * - ``stream``
     - pass
     - pass
     - under 1 s
   * - ``stream_min_contributors``
     - pass
     - pass
     - 2 s
   * - ``stream_dropped``
     - fail
     - fail, step 32
     - 1 s

``formal/run.sh`` also fails when a task meets the wrong verdict (``stream`` run as ``fail`` and
``neg_row0`` as ``pass`` both stop with FAIL) and when a failing task fails on a lemma instead of
the output check. The bench was run again unchanged with ``signoff run signoff/inr_slice.toml
--only design,bench -j 4``: design 14 of 14, bench 13 of 13.

Not covered
-----------

- The queue proof compares the head's fields only while ``head_valid`` is 1, because power-up
  contents of entry 1 can reach an invalid head. The slice reads them only then: the arbiter
  gates ``drain_bank`` and ``drain_blocked`` with ``drain_valid``, the SRAM takes the drain
  address only with ``drain_read``, and the drain read registers load only on the clock that
  ``d1_valid`` gates. This is read from the RTL, not proved.
- Between the slice's ports and the queue, the input register and the reset registers of
  ``inr_slice`` are in neither proof. They turn a command taken at the ports into a push while
  the queue is out of reset, one cycle later.
- The kit's clock gate cell is replaced by a latch and an AND of the same function, and the
  mutant is re-stated in RTL as a cleared read of the bit rather than the netlist's pin Q.
  ``test_enable`` is held at 0, as scan is off in function.
- The stream proofs take the slot table's outputs and the credits as free inputs, and they
  re-state one line of ``inr_slot_ctrl``, its reset register.
- The bench does not check the rule. A checker bound to ``inr_slice`` (not committed) ran in
  Verilator, but the sign-off command's design check refused it (``fail bench/inside: 1 places
  where the bench reaches inside the design``), and the slices' commands do not reach the top's
  ports.
- The sign-off mutation check still lists 25 as a survivor, and it was not run again.
