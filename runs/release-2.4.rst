Release 2.4 runs
================

Release 2.4 carries the slice's credit pacer with the eighth-beat decrement
(77e3dbc, ``runs/ingress-pacing.rst``), so that cell-major streams whose
drains keep up cross the port with no refused beat, and the metal-only
patch's changes for the top laid out on it (ee0f2bd,
``runs/timeout-status-eco.rst``). The controller's and the top's RTL are
those of release 2.3.

The release run
---------------

``make signoff`` was run from a fresh clone of ee0f2bd, with ``build/``
linked to an empty folder, the specification's limits beside the clone and
``SIGNOFF_RECORD=--record``. Every level was rebuilt to GDS and the three
revisions laid onto the routed base. Six configurations gave SIGNOFF PASS.
``timeout_status`` failed one item, on its pending row from release 2.3::

    FAIL  electrical   13 of 14 items passed, 365 s
            fail pending/*: nothing fails under the pending row bodrum_inr-timeout_status:electrical: remove the row

The patch's reset now comes through a repeater, and no pin of the top is over
the slew limit. The run was stopped there, the pending list lost that row
and the one for the layout (7210541), the change was pulled into the clone,
and ``make signoff`` was run again. Every layout stage was up to date by its
content stamps. The second run gave SIGNOFF PASS at all seven
configurations::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slot_ctrl: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_slice-drain_priority: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bodrum_inr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-drain_priority: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-min_contributors: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bodrum_inr-timeout_status: 30 passed; not applicable: antenna, rebuilt, faults, record

Our own checks followed on the base and on each revision: scan shift
through every chain, the four-state run, flat timing in both modes at both
corners, the targets check and ``check-unchanged-drain_priority`` all
passed. The margin runs passed on the base top and the ``min_contributors``
top, and each found one edge over on the ``drain_priority`` and
``timeout_status`` tops::

    margin: overflow M3 gcells (280.44, 212.61) - (281.01, 213.75) um limit 5 capacity 5 usage 6, north strip, nearest pin u_slot_ctrl/rec_valid on the north pin edge, 8.4 um
    margin: overflow vertical edge (280.4400, 212.6100) - (281.0100, 213.1800) um capacity 7 usage 8, channel between u_slice1 and u_slot_ctrl, nearest pin u_slot_ctrl/rec_valid on the north pin edge, 8.4 um
    margin: 1 layer overflows, 1 edge overflows with 2 tracks cut, 20.2 s in all

This is the gcell half over the controller's north-west corner that tipped in
release 2.1's trials (``runs/margin-run.rst``). The margin route starts
afresh from the placement, so it differs between the base and
``drain_priority`` tops only through the slices' views, and between
``min_contributors`` and ``timeout_status`` only through the 36 nets that the
metal-only patch changed: one track on one edge is within that noise. It
stands in ``signoff/pending`` as ``margin_revision_tops``.

``--record`` renewed every configuration's rows of ``runs/signoff.csv``.

``make handoff`` then wrote the views of the base and of all three
revisions, ``timeout_status`` included, and read every handed-off SDC back
in a fresh timer (``READBACK PASS`` for both modes of each level). Its first
run stopped at ``min_contributors`` on a full disk, and the second, after
old build folders were removed, completed every revision.

Figures
-------

Setup at SS and hold at FF as the sign-off command reports them, power from
its power check (an estimate, on the SRAM's typical-only view):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - configuration
     - setup, hold
     - power
     - release 2.3 (cf1dd28)
   * - ``inr_slice``
     - +141.7, +12.0 ps
     - 36.31 mW
     - +131.6, +10.4 ps; 36.71 mW
   * - ``inr_slot_ctrl``
     - +209.6, +11.7 ps
     - 1.89 mW
     - +209.6, +11.7 ps
   * - ``inr_slice``, ``drain_priority``
     - +141.6, +11.9 ps
     - 36.64 mW
     - +131.5, +11.9 ps
   * - ``bodrum_inr``
     - +97.6, +13.3 ps
     - 152.43 mW
     - +89.6, +9.8 ps; 154.36 mW
   * - ``bodrum_inr``, ``drain_priority``
     - +97.6, +13.3 ps
     - 153.78 mW
     - +89.6, +9.8 ps; 154.14 mW
   * - ``bodrum_inr``, ``min_contributors``
     - +97.1, +13.3 ps
     - 153.86 mW
     - +88.1, +9.7 ps; 154.23 mW
   * - ``bodrum_inr``, ``timeout_status``
     - +97.7, +12.6 ps
     - 153.87 mW
     - +88.2, +8.1 ps; 154.23 mW

The bench figures of the base (every level runs the same bench on its
netlist) are those of the RTL: random interleave 0.9993, cell-major 1.0000,
peer-major 0.9688, and in ``fullrate_dr1`` the keep-up streams in turn and at
random 1.0000 with no refused beat, lockstep 0.9287 over the run's window.
The revisions read 0.9549 (``drain_priority``) and 0.9481
(``min_contributors``, ``timeout_status``) as in release 2.3, and their
keep-up streams 0.9499 to 0.9534, with the drain priority's refusals.

The metal-only patch on the new top
-----------------------------------

Before the release run, ``timeout_status`` stopped twice on the relaid top
(``runs/timeout-status-eco.rst``, On the top of release 2.4). First its
routing stage met the M5 wire of ``access_rdata[0]``'s D net, which the
patch had moved off the register. A first mend through two spare inverters of
the next cluster missed setup by 235.6 ps at SS. The patch now forms the
complement of the new bit in the cluster's AO32 at the base inverter's input,
and repeats the far reset copy through cluster 00's BUFx4f, which clears the
331 ps of slew that the AO22's reset pins read. Its finish stage then read
setup +96.5 ps at SS and hold +10.3 ps at FF.

What was not run
----------------

- The margin miss is not mended in this release. A later trial with three
  placement blockages at that corner cleared the margin run on all four
  tops (``runs/margin-run.rst``), but the sign-off command and our own
  checks have not run on that layout.
- The mutation draws of the partitions and revisions ran inside their
  sign-off runs (every mutants item passed); the landing checks draw at the
  base top only. The ``drain_priority`` slice's draw left a new survivor, 5
  (the pacer's ``beat_count[0]`` stuck at 0 on pin Q), which no bench run of
  the revision sees. ``make prove-mutants`` now restates it as ``pacer_m5``
  and finds it against the model of the ingress pacing rules, with every
  input free (PDR, a counterexample at step 1025 in 11 s, replayed on z3),
  but whether a stream of that revision can reach the lag's limit at all
  was not settled.
- The lockstep order and the workload's interleave over 400 slots were run
  on the RTL only (``runs/ingress-pacing.rst``); they stay open.
