Release 1.0
===========

This note says what release 1.0 of Caryatid-LB hands over, from which
databases and runs, and what stands between the current state and the
release. Release 1.0 is not cut yet: no commit is tagged, for the reason in
"Before the tag" below.

Databases
---------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - run
     - how it was built
   * - ``lb_port``
     - R23 (final netlist ``8157b6efa987``)
     - rebuilt from its floorplan by ``make`` at f4f17e1's flow on 10 threads, with 75 ps of setup and 35 ps of hold margin on ``win_ready`` in its flow SDC
   * - ``caryatid_lb``
     - R24 (final netlist ``19ca82aef7af``)
     - R19's placement, rebuilt on R21's partition views and routed in R22 (3dfae82); two ECO rounds on that route and finish through R23's views by ``make caryatid_lb-finish`` at f47ec60's flow

Sign-off
--------

``lb_port`` (R23) is signed off: ``SIGNOFF PASS lb_port`` in a ``--record``
run (27 passed) and in ``signoff run --release`` (28 passed, record 16 of 16).

``caryatid_lb`` (R24) is signed off: ``signoff run --release`` at c91d352
gave ``SIGNOFF PASS caryatid_lb`` (30 passed; not applicable: frozen,
antenna, rebuilt, faults), with setup +10.6 ps at SS in FULL, hold +7.8 ps at
FF in FULL, drc 3 of 3 (411 windows), lvs 7 of 7, routing 6 of 6, IR drop
1.53% on VDD and 1.50% on VSS (estimate) and record 16 of 16
(``runs/r23_ready_margin.rst``). The record's rows other than power are
still R20's, each within its tolerance; no ``--record`` run has renewed
them on R24.

Own checks on the final netlists
--------------------------------

Each was run once on R24 with R23 (run records ``runs/r23_ready_margin.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - check
     - figure
     - verdict
   * - flat timing, FULL, PARK and SHIFT at SS and FF (``verify/flat_timing.py``)
     - FULL setup +7.9 ps at SS, hold +21.5 ps at SS and +7.1 ps at FF; PARK +267.9 ps, SHIFT +585.2 ps setup
     - pass
   * - window-clock timing (``verify/window_clock_timing.py``)
     - ``win<i>_ready`` +13.0 ps setup at SS and +12.3 ps hold at FF against the locked budget; +51.9 ps or more against ``win<i>_clk``
     - pass
   * - flat core clock (``verify/clock_skew.py``)
     - skew 135.9 ps at SS over both levels' 33,487 sinks against 100 ps (98.0 ps at FF); insertion 525.8 ps against 595 ps
     - fail (open)
   * - SLVT share (``verify/vt_share.py``)
     - 0% at both levels
     - pass
   * - floorplan and M7 reserve (``flow/check_floorplan.py``)
     - 8 and 14 items; 33.2% of the M7 tracks free
     - pass
   * - scan shift (``verify/scan_shift.py``)
     - 4 chains in the partition, 34 at the top
     - pass
   * - four-state after reset (``verify/four_state.py``)
     - 0 unknown samples on the netlists
     - pass
   * - gate-level FULL-PARK-FULL under eight-camera traffic (``verify/mode_switch.py``)
     - 3,430 windows on 8 ports, 0 wrong; shortest core-clock phase 444.45 ps (bound 444.45 ps)
     - pass

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the final
databases of both levels: GDS (the top with the partitions merged and an
empty SRAM cell), LEF abstracts, Liberty of each level for FULL, PARK and
SHIFT at SS, FF and TT (each in a session of one corner, from an SDC without
``set_driving_cell``, the check and output arcs mended by
``flow/view_arcs.py``), the final netlists and SPEF, plain SDC of each mode,
the read-back of every view and a manifest with each file's size and
SHA-256. It ran on R24 and R23 at 7fb78e6's scripts; the read-back figures
are in :doc:`integration` (Read-back results). Nothing of it is committed.

Open
----

- The flat core-clock skew across both levels (135.9 ps at SS against
  100 ps). The partitions' branches of the tree are mostly wire and the top's
  register tree mostly cells, so they track the corners apart. Row
  ``clock_skew`` of ``signoff/pending``.
- Every figure that touches an SRAM rests on the platform's typical-only SRAM
  model and is an estimate.

Before the tag
--------------

Release 1.0 is to come from the database that one ``make signoff`` of a
fresh clone builds and signs off at the release commit. R24 is not that
database: its placement and route come from earlier commits' flows (R19 and
R22). A fresh clone was built by make, stage by stage, at the thread counts
that ``make signoff`` pins (``runs/r25_fresh_clone.rst``):

- R25, the partition, repeats R23's netlist and gives ``SIGNOFF PASS
  lb_port`` (28 passed) under the release bars.
- R26, the top, closed timing in two ECO rounds, and its sign-off run under
  the release bars gave ``SIGNOFF FAIL caryatid_lb`` (27 passed; failed:
  clocks, levels, record). One clock leaf read 64.9 ps of slew at TT against
  60 ps; levels and record failed because the partition's run was started
  beside the top's, and pass once it has ended.
- R27 is R26 with the clock-leaf ECO stage that ``make`` now runs after the
  second round: the leaf was split (26.1 ps at SS at worst on its halves),
  with 0 router violations and setup +9.7 ps, hold +4.8 ps on the flow's
  extraction.

What remains before the tag: ``make caryatid_lb-signoff`` on R27, alone on
the machine after the partition's run; then ``make handoff`` and ``make
verify checks`` on R27, and this note, the README and the integration notes
brought to those runs. Until then the verdicts above are those of R24 and
R23, not of a release build, and no commit is tagged.
