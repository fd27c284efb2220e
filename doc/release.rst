Releases
========

Each release names the commit, the databases and the runs that it hands
over, with their verdicts and what stays open.

Release 1.1
-----------

Release commit
~~~~~~~~~~~~~~

Release 1.1 is commit ``440aa7e``. The commits after it change documents
and run records, and the testbench at ``1b0c83e``: ``reset_all`` starts from
random power-up values and checks that the resets clear the parity flags
(doc/verification.rst, Reset rules). No RTL, constraint or flow file has
changed, so the release's layout and sign-off figures stand, while its
bench, coverage and mutant figures are those of the bench before that
commit. It mends release 1.0's input FIFO
overrun in the RTL (the read engine's request side one line ahead of the
stream, c89ee6f; the buffer manager counting the written first line of the
writer's group, 19074de; the read engine's tracking arrays packed, 377d5d0)
and carries the rebuilt top's clock tree, which brings the flat core clock
skew under its limit.

How it was built
~~~~~~~~~~~~~~~~

Both levels were built by ``make`` in this repository's build folder, stage
by stage and from RTL, at the pinned thread counts (10 for the partition, 8
for the top, 12 for the top's detailed route): the partition R34 at 377d5d0
and 27a4b5f, the top R35 to detailed route at 27a4b5f, and its two ECO
rounds, clock-leaf ECO and finish at 8889fc8, where the ECO's detailed route
moved into sessions of its own. The stamps hash each stage's inputs, and the
inputs of every stage at 440aa7e are those of the commit at which it ran. A
fresh clone's ``make signoff``, which would rebuild both levels from RTL, has
not been run on this release. On a new machine, ``make lb_port-signoff`` at
440aa7e in a clean worktree rebuilt the partition from RTL (R36): its final
netlist and database equal R34's byte for byte, and its sign-off passed every
check but ``lock``, which had no lock beside that worktree to compare
(``runs/r32_reader_ahead.rst``, R36). ``make lb_port-signoff`` in the
repository's own checkout at a83b5a3, on R36, gave ``SIGNOFF PASS lb_port:
28 passed`` with R34's figures, ``lock`` included. The top was not rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - level
     - run
     - database
   * - ``lb_port``
     - R34
     - final netlist ``4f2f462eb3ac``, final database ``a714ea98d8a9``
   * - ``caryatid_lb``
     - R35
     - final netlist ``89b362b7476f``, final database ``93e9f9a9fc58``; route,
       two ECO rounds and the clock-leaf ECO on R34's views

Verdicts
~~~~~~~~

``signoff run --release -j 12`` on each level, the partition's through
``make lb_port-signoff`` at 440aa7e and the top's through ``make
caryatid_lb-signoff`` at 68f18dd, whose flow and sign-off inputs are those
of 440aa7e:

.. code-block:: text

   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS caryatid_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Main figures of the two runs
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``lb_port`` (R34)
     - ``caryatid_lb`` (R35)
   * - setup slack, worst over modes and corners
     - +38.1 ps
     - +12.6 ps (FULL, SS, cycle 4)
   * - hold slack, worst over modes and corners
     - +7.2 ps
     - +0.4 ps (FF, a scan shift path in the barrel)
   * - clock-pin slew at TT (at most 60 ps)
     - 34.2 ps
     - 41.3 ps
   * - worst slew (at most 320 ps)
     - pass
     - 268.1 ps
   * - DRC, LVS, routing
     - pass
     - 0 violations (the deck on 411 windows), 0 opens, 0 shorts
   * - static IR drop, VDD and VSS (estimate)
     - 0.17%, 0.18% (at most 1%)
     - 1.37%, 1.49% (at most 2%)
   * - power on the workload at TT (estimate)
     - 6.79 mW
     - 292.3 mW, partitions included
   * - mutants, lines, branches
     - 90% and 90%, 99.5%, 99.6%
     - 96.7% and 95%, 99.7%, 99.6%

Own checks
~~~~~~~~~~

``make -k verify checks`` at 68f18dd on R35 with R34 passed every check
(exit 0, about 100 minutes beside the top's sign-off run):

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - check
     - figure
     - verdict
   * - flat timing, FULL, PARK and SHIFT at SS and FF (``verify/flat_timing.py``)
     - FULL setup +9.9 ps at SS, hold +20.7 ps at SS and +0.4 ps at FF; PARK +272.5 ps, SHIFT +574.6 ps setup
     - pass
   * - window-clock timing (``verify/window_clock_timing.py``)
     - ``win<i>_ready`` +19.0 ps setup at SS and +15.6 ps hold at FF against the locked budget; +49.1 ps or more of setup against ``win<i>_clk``
     - pass
   * - flat core clock (``verify/clock_skew.py``)
     - skew 77.2 ps at SS over both levels' 33,791 sinks against 100 ps (50.5 ps at FF); insertion 518.0 ps against 595 ps; SRAM pins 43.8 ps ahead of the registers
     - pass
   * - partition clock (``verify/clock_skew.py lb_port``)
     - core skew 24.9 ps at SS, pixel clock 102.6 ps and 8.6 ps
     - pass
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
     - 0 unknown samples on the RTL and on the synthesized netlists
     - pass
   * - gate-level FULL-PARK-FULL under eight-camera traffic (``verify/mode_switch.py``)
     - on both final databases: 3,430 windows on 8 ports, 0 wrong; shortest core-clock phase 444.45 ps (bound 444.45 ps)
     - pass
   * - barrel retiming proof (``verify/barrel_retiming.py``)
     - k-induction and 12-cycle BMC against the frozen RTL
     - pass
   * - mutant proofs (``verify/mutant_proofs.py``)
     - top 14 and 102, partition 12, 19 and 25 proved; every control fails as it must
     - pass

Both release runs passed their ``record`` check against ``runs/signoff.csv``,
which still holds the top's figures of R27 and the partition's of R23. No
recording run was made on R35 or R34.

Listed misses and risks
~~~~~~~~~~~~~~~~~~~~~~~

- The top's hold slack at FF is +0.4 ps, on a scan shift path inside the
  barrel, in sign-off and in flat timing alike. Two builds of release 1.0's
  commit differed by about 2 ps of hold at the top (Repeatability, below).
- The partition's views, made by its views stage, carry the clock driver's
  term (``runs/handoff_models.rst``) and read optimistic against the
  partition's netlist: on R34 by 1.3 to 4.4 ps at SS (output setup, input
  hold) and 1.4 to 2.3 ps at FF (output hold). The top was built and signed
  off on these views. ``make handoff`` at 440aa7e on R35 with R34 built every
  view and then failed its comparison of the models with the netlist on the
  partition (127 of 600 rows, all the partition's; the top's models within
  0.5 ps), so the hand-off of this release has no ``PORTS.txt`` and no
  ``MANIFEST.txt`` (doc/integration.rst, Models against the netlist).
- The partition's surviving mutants 90 and 100 are open: both let a window
  line start one cycle early, and no bench case checks when a line starts.
- Lines shorter than ``P`` pixels, sent faster than the reader sends lines,
  overrun the input FIFO, as the interface states (Window stream). The bench
  sends no such lines at full rate.
- Every figure that touches an SRAM rests on the platform's typical-only
  SRAM model (``fakeram_256x128``) and is an estimate.

Release 1.0
-----------

Release 1.0 is superseded by release 1.1. Its functional fault and its
clock-skew miss are below; the rest is kept as it was written.

Release commit
~~~~~~~~~~~~~~

Release 1.0 is commit ``1e56951``. The tag ``v1.0`` that was made for it is
not in the repository, so the release is named by its commit. The commits after it
change documents and run records, and two targets of the Makefile that run
our own checks: ``verify-mode-switch`` gives the mode-switch simulation the
top's final database (716a556), and ``make signoff`` runs ``make -k verify
checks`` so that every own check runs after a failing one. None of them is
an input of a flow stage or of a sign-off run.

How it was built
~~~~~~~~~~~~~~~~

A fresh clone of the repository was built by ``make``, stage by stage and
from RTL, at the thread counts that ``make signoff`` pins (10 for the
partition, 8 for the top, 12 for the top's detailed route), at the commits
c91d352 (both levels through the top's first ECO round), e2fbba7 (second
ECO round) and 31a18b0 (clock-leaf ECO and finish). Each stage's stamp
hashes the content of its inputs, and the inputs of every stage at 1e56951
are those of the commit at which it ran: at 1e56951 ``make signoff`` in that
clone found every stage up to date and ran only the sign-off and our own
checks (``runs/r25_fresh_clone.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - level
     - run
     - database
   * - ``lb_port``
     - R25
     - final netlist ``8157b6efa987`` (the same as R23's), final database
       ``3b0346cbdc29``, GDS ``17f202edb79a``
   * - ``caryatid_lb``
     - R27
     - synthesized netlist ``33f6477245e4``, final netlist ``1d9c0e8ad74f``,
       final database ``07afdc859bfb``, GDS ``f2f7ab52b40e``; route, two ECO
       rounds and the clock-leaf ECO on R25's views

The hashes are the first twelve hexadecimal digits of each file's SHA-256,
as sign-off's report and our scripts list them.

Verdicts
~~~~~~~~

``make signoff`` at 1e56951, whose level runs are ``signoff run --release
-j 12``:

.. code-block:: text

   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS caryatid_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Main figures of the two runs
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``lb_port`` (R25)
     - ``caryatid_lb`` (R27)
   * - setup slack, worst over modes and corners
     - +36.4 ps
     - +9.7 ps (FULL, SS, cycle 4)
   * - hold slack, worst over modes and corners
     - +11.0 ps
     - +4.6 ps (PARK, FF, ``win7_ready``)
   * - clock-pin slew at TT (at most 60 ps)
     - 31.8 ps
     - 38.5 ps
   * - worst slew (at most 320 ps)
     - pass
     - 264.6 ps
   * - DRC, LVS, routing
     - pass
     - 0 violations (the deck on 411 windows), 0 opens, 0 shorts
   * - static IR drop, VDD and VSS (estimate)
     - 0.21%, 0.16% (at most 1%)
     - 1.61%, 1.76% (at most 2%)
   * - power on the workload at TT (estimate)
     - 6.73 mW
     - 295.1 mW, partitions included
   * - mutants, lines, branches
     - 90%, 99.1%, 99.0%
     - 90%, 99.3%, 99.2%

Own checks on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k verify checks`` at 1e56951 on R27 with R25, and the mode-switch
simulation on both final databases (``runs/r25_fresh_clone.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - check
     - figure
     - verdict
   * - flat timing, FULL, PARK and SHIFT at SS and FF (``verify/flat_timing.py``)
     - FULL setup +6.8 ps at SS, hold +13.8 ps at SS and +7.3 ps at FF; PARK +266.8 ps, SHIFT +583.8 ps setup
     - pass
   * - window-clock timing (``verify/window_clock_timing.py``)
     - ``win<i>_ready`` +12.3 ps setup at SS and +9.5 ps hold at FF against the locked budget; +47.3 ps or more of setup against ``win<i>_clk``
     - pass
   * - flat core clock (``verify/clock_skew.py``)
     - skew 134.6 ps at SS over both levels' 33,487 sinks against 100 ps (90.9 ps at FF); insertion 525.5 ps against 595 ps
     - fail (listed miss)
   * - partition clock (``verify/clock_skew.py lb_port``)
     - core skew 25.3 ps at SS
     - pass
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
     - 0 unknown samples on the RTL and on the netlists
     - pass
   * - gate-level FULL-PARK-FULL under eight-camera traffic (``verify/mode_switch.py``)
     - on both final databases: 3,430 windows on 8 ports, 0 wrong; shortest core-clock phase 444.45 ps (bound 444.45 ps)
     - pass
   * - barrel retiming proof (``verify/barrel_retiming.py``)
     - k-induction and 12-cycle BMC against the frozen RTL
     - pass

Because the flat clock check fails, the last step of ``make signoff`` ends
with an error; the sign-off verdicts above are those of the two ``signoff
run`` steps before it. At 1e56951 that step was ``make verify checks``,
which stopped at the failing check, before the SLVT, floorplan and
window-clock checks; the ``make -k verify checks`` run beside it ran them
all, and the figures above are that run's.

Listed misses
~~~~~~~~~~~~~

- A functional fault found after the release: with lines back to back at
  one word a line in FULL or one to three in PARK, or with short frames back
  to back, a camera at full rate overruns its port's input FIFO. The
  testbench's full-rate case in ``frames`` and ``park`` fails on this
  release's RTL. The RTL after it is mended (``runs/r32_reader_ahead.rst``),
  and no layout of it is signed off yet.

- Flat core-clock skew over both levels: 134.6 ps at SS against 100 ps on
  R27 with R25 (90.9 ps at FF). Its ends are the 16 bank read-select
  registers, clocked with the SRAMs on purpose (390.9 ps at SS against a
  mean of 474.8 ps), the 1,120 return registers clocked 50 ps early by
  useful skew (from 422.2 ps), and the barrel's request registers beside the
  banks (up to 525.5 ps); the partitions' registers lie at 446.6 to
  498.4 ps. Without the read-select registers the spread is 103.3 ps, and
  without them and the return registers 78.8 ps (doc/integration.rst,
  Clocks). After the attempts of R18 to R24 it read 127.2 ps (R20) and
  135.9 ps (R24). Row ``clock_skew`` of ``signoff/pending``. Sign-off's own clock
  checks, port skew (32.8 ps against 44.4 ps at SS) and clock-pin slew,
  pass.
- Every figure that touches an SRAM rests on the platform's typical-only
  SRAM model (``fakeram_256x128``) and is an estimate: the SRAM paths'
  timing, the power and the IR drop.
- The top's hand-off Liberty at FF reads -2.4 ps of hold on ``win7_ready``
  in FULL (-1.9 ps in PARK), where sign-off's run on the netlist reads
  +4.8 ps (+4.6 ps): the mended models are 6.5 to 7.2 ps pessimistic on that
  input. An SoC that times the block by its Liberty sees a hold miss that
  the netlist does not have (doc/integration.rst, Read-back results).

Record
~~~~~~

After the release run, a complete ``signoff run --record -j 12`` on the
same R27 files (06:57 to 09:14, ``--out`` of its own) gave ``SIGNOFF PASS
caryatid_lb: 29 passed`` (record not applicable in a recording run) and
wrote ``runs/signoff.csv``: the top's rows are now R27's (setup 9.744 ps,
hold 4.629 ps, cell area 5,531.1 um2, wire length 1,219,430 um, power
295.111 mW); the partition's rows are R23's, which R25 repeats within
tolerance. A later release run compares with these.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views into ``build/handoff`` from the final
databases of both levels: GDS (the top with the partitions merged and an
empty SRAM cell), LEF abstracts, Liberty of each level for FULL, PARK and
SHIFT at SS, FF and TT (each in a session of one corner, from an SDC without
``set_driving_cell``, the check and output arcs mended by
``flow/view_arcs.py``), the final netlists and SPEF, plain SDC of each mode,
the read-back of every view and a manifest with each file's size and
SHA-256. Nothing of it is committed. It ran on R27 and R25 at 1e56951 in
the clone in which ``make signoff`` passed both levels (``handoff rc 0``; the manifest
names 1e56951 with a clean working tree and 62 files, 571 MB); the read-back
figures are in :doc:`integration` (Read-back results).

Repeatability between builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean checkout of 1e56951, built by ``make signoff`` on another machine,
repeated the partition exactly and did not repeat the top: its detailed
route read -72.2 ps of setup before the ECO rounds (R26 -54.0 ps), its
final netlist differs from R27's, and sign-off there read setup +8.0 ps at
SS, hold +6.4 ps at FF and a flat skew of 123.8 ps. Those builds kept no
hash of the top's stages, so the first stage that differed there is not
known. What is known:

- synthesis repeats (the top's netlist ``33f6477245e4`` in every build),
  and so do the grid, global placement and placement, at 4 and at 8
  threads (R28);
- the partition's detailed route differed between R23 and R25 on one
  machine (6,327 of 24,455 nets wired otherwise, with the same netlist), and
  repeated R23 exactly in R28 on another, so the detailed router is the
  first stage that can differ between builds at the pinned thread counts;
- on the top, the ECO rounds repair whatever the route leaves, so a
  different route gives a different final netlist.

Each stage now writes its output's hash into ``runtime.txt``, so the next
two builds can be compared stage by stage. Release 1.1's margins are sized
for the spread seen between these builds: about 2 ps of setup and hold at
the top and 11 ps of flat skew (134.6 against 123.8 ps).
