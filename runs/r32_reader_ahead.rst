R32 to R35: the reader one line ahead
=====================================

The testbench's full-rate case (cameras at 200 MHz with a beat on every
pixel cycle, lines and frames back to back, ``win_ready`` at 1) failed on
release 1.0's RTL (102cdfa) in ``frames`` and ``park`` on every port, and the
other ten runs passed:

.. code-block:: text

   ERROR at 22033.500 ns: port 5: overrun flag set
   ERROR at 22231.968 ns: port 5: frame 86 (2 lines of 10 pixels, border replicated) line 0 column 2: pixel (3,4) expected 8de got 000
   BENCH FAIL 12 errors in run frames
   ERROR at 33415.944 ns: port 6: overrun flag set
   ERROR at 49345.961 ns: port 6: frame 49 (250 lines of 30 pixels, border zero) line 37 column 12: pixel (4,4) expected de6 got 000
   BENCH FAIL 12 errors in run park

Cause
-----

The read engine started a line's reads only after the previous line's last
column, then waited for every row's threshold (up to one turn of the eight
slots and the read latency), and after each release it waited 8 cycles for
the answer. Each line carried 15 to 33 core cycles on top of its 10 ``W``
columns, where the camera leaves 28.1 ``W`` cycles a line in FULL and 18.75
``W`` in PARK, so at one word a line in FULL and one to three in PARK the
FIFO filled by the difference.

Fix
---

At c89ee6f the request side runs one line ahead of the stream (see the
specification, Reader sequence). It sets up line ``n+1`` once the reads of
line ``n`` are issued, a two-entry line record carries each line's facts to
the stream, a group is released once its last read is issued, and the answer
is read 5 cycles after ``bm_release`` (it was 8). A scratch harness that
drives the whole top, outside the repository, counted the core cycles from a
line's last column to the next line's first on port 0, with windows held back
until the groups were full so that the reader worked on a backlog (the same
figures at ``RETURN_DEPTH`` 3 to 6):

.. list-table::
   :header-rows: 1

   * - case
     - before: overrun
     - gap before (cycles)
     - gap after (cycles)
   * - FULL, one word, one frame
     - at 3.88 us
     - 16 to 18, 24 after a release
     - 3 to 5
   * - PARK, one word, one frame
     - at 0.94 us
     - 16 to 18, 24 after a release
     - 3 to 5
   * - PARK, two words, one frame
     - at 1.24 us
     - 26, 34 after a release
     - 3
   * - PARK, one word, one-line frames
     - at 0.89 us
     - 20 to 25 between frames
     - 3 and more (12 to 14 cycles a frame)

Three cycles is the window array's two flush cycles and the stream's own
step, so a line costs 10 ``W`` + 2 cycles. With the camera running from the
start, no case of FULL at one and two words, PARK at one to four words, or
one-line and two-line frames overran after the change.

A scratch measurement of the first window's latency then found another
overrun, in PARK at 128 words a line: an 8-line frame followed at once by
one-line and two-line frames. The buffer manager counted only full groups,
so the reader reached the tall frame's last lines only after its close, and
the third frame's writer waited for a group longer than the 16-entry FIFO
lasts. At 19074de the buffer manager also counts the written first line of
the writer's group. The ``park`` run gained a pass at 128 words (8-line and
6-line frames followed by one-line and two-line frames), which failed on the
earlier buffer manager (overruns on ports 3, 5 and 7) and passes after the
change. The whole bench then took 38.5 s of simulation (``park`` 9.8 s), on a
loaded machine.

A review of the changed plan found no serious fault and seven smaller ones
(doc/design_review.rst, DR-37 to DR-43). The Murphi models count the written
first line too; ``make model`` passes, and the new fault run stops at
``reader reads a line not written``.

R32: the partition
------------------

``make lb_port-views`` at 10 threads (synthesis 13 s, placement 23 s, tree
127 s, detailed route 1,341 s, finish 18 s, views 114 s):

.. code-block:: text

   cells 19953, cell area 3071.3 um2, utilization 62.2%            (placement)
   setup WNS 1.5 ps, TNS 0.0 ps, failing endpoints 0               (placement, SS)
   router violations: 0
   ss: setup WNS 13.9 ps TNS 0.0 ps, hold WNS 8.4 ps TNS 0.0 ps    (detailed route, extracted)
   ff: setup WNS 142.2 ps TNS 0.0 ps, hold WNS 3.8 ps TNS 0.0 ps
   cells 24936, fill cells 50011                                   (finish)

The synthesized netlist has 18,043 cells (18,029 before) and the read engine
6,720 (6,704). A first build of the same inputs, made with the build folder
given as an absolute path, wrote another tree database (``93486ba2c4fd``
against ``d6282ddfcd9e``) from the same placement; that was not examined.

``make lb_port-signoff`` on R32 (``--release``) gave:

.. code-block:: text

   SIGNOFF FAIL lb_port (not signed off): 27 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  rtl          4 of 5 items passed
           fail registers: 2131 of 4402 registers' next states differ from the RTL: u_read.column_border_zero, ...
           note: 34 registers of the RTL have no partner: u_read.track_rows[0][3], ...
           note: 33 registers of the final netlist have no partner: u_packer.g1899, u_packer.queue_count[0], u_read.track_read[0][0], ...
   figures: ... setup_slack_ns=0.025596 hold_slack_ns=0.004847 ...

The cause lies in the names, not the logic. Synthesis merges the write ports
of the new engine's unpacked tracking arrays (``track_read [5]`` and
``track_rows [5]``, both with a reset) into one wide word, so their flops
are named ``track_rows[0][n]``. The check reads the stem ``track_rows[0]``
as a recoded state register against the RTL's 5-bit element 0, which leaves
67 registers without a partner and everything that they enable unproved.
Release 1.0's ``track_slot`` had the same naming without a reset, and passed.
On the same synthesized netlist, a scratch run of the check passed once only
those flops were renamed, and again with the two arrays declared packed (6 of
6 items, 61 s, 18,165 cells against 18,043). The packed declaration is in the
RTL after this run, so R32 and R33 predate it. Placed with the packed
arrays (a scratch build at 4 threads, through ``make ci-flow``), the
partition has 20,113 cells and +0.6 ps of setup at SS on estimated wires.

R34: the partition with the packed arrays
-----------------------------------------

``make lb_port-views`` at 10 threads at 377d5d0 (detailed route 1,619 s),
then ``signoff run signoff/lb_port.toml --only rtl,equiv``:

.. code-block:: text

   router violations: 0
   ss: setup WNS 20.2 ps TNS 0.0 ps, hold WNS 20.8 ps TNS 0.0 ps    (detailed route, extracted)
   ff: setup WNS 138.9 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps
   cells 25001, fill cells 48453                                   (finish)
   PASS  equiv        5 of 5 items passed, 23 s
   rtl: 6 of 7 items passed, 64 s; the one miss: nothing fails under the pending row lb_port:rtl

The row was then removed. ``make lb_port-signoff SIGNOFF_JOBS=4`` on R34
(``--release``, 20:52 to 22:19 UTC on 29 December 2026, beside the top's
route) then gave:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 2156 s
   PASS  bench        17 of 17 items passed, 3162 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 5006 s
   PASS  mutants      2 of 2 items passed, 5210 s
           note: survivor 12 (all): rtl/lb_read_engine.sv:395: u_read.line_go stuck at 1 in 'line_go & (record_count == 2'd0)', ...
           note: survivor 19 (all): rtl/lb_read_engine.sv:138: bit 0 of a constant inverted in 'lines_q - 4'd1', ...
           note: survivor 25 (all): rtl/lb_read_engine.sv:136: '{1'b0, setup_reach[i]} >= {1'b0, lines_q} + 5'd2' stuck at 0, ...
           note: survivor 90 (control): rtl/lb_read_engine.sv:304: u_read.head_issued stuck at 1 in '!head_issued', ...
           note: survivor 100 (control): rtl/lb_read_engine.sv:304: 'row_count[i] < COUNT_BITS'(2)' stuck at 0, ...
   figures: ... cell_area_um2=3598.1 wire_length_um=98792 power_mw=6.7866 ... setup_slack_ns=0.038144 hold_slack_ns=0.007209 ...
   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The five survivors are those of the draw before the packed arrays, renumbered
(20 and 26 are now 19 and 25). The bench's 44 s is over the 40 s that the
tool asks for, on a loaded machine.

R33: the top
------------

``make caryatid_lb-route`` and ``caryatid_lb-eco`` at 8 threads (detailed
route at 12) on R32's views, with the flow of R31. The global placement
differs from R31's, since the partition's abstract changed.

.. list-table::
   :header-rows: 1

   * - stage
     - R31
     - R33
   * - tree: estimated skew SS / FF (ps)
     - 53.8 / 49.0
     - 59.6 / 55.7
   * - global route after repair: setup SS (ps), overflow
     - -29.9, 1 gcell
     - -11.4, 1 gcell
   * - detailed route (s)
     - 4,721
     - 2,665
   * - detailed route, extracted: setup SS (ps)
     - -32.0
     - -15.2 (cycle 4, ``u_barrel.return_data[344]`` into ``u_port4``)
   * - detailed route, extracted: hold FF (ps)
     - -7.3
     - -3.1 (``u_port4/bm_wr_ctrl[0]`` into the buffer manager)
   * - top registers, extracted: insertion / skew SS (ps)
     - n/a
     - 503.9 / 67.0

The first ECO round stopped in its detailed route after 2,882 s:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bm.bm_eof\[3\]$_DFF_P_/SI does not have access point

The pin belongs to a scan flop whose net the round did not change. The round
needs to destroy the wires of such nets as well and route again, and it was
not run again in this session. No sign-off and none of our own checks (flat
timing, flat clock skew) ran on R33.

R35: the top on R34
-------------------

``make caryatid_lb-route`` at 8 threads (detailed route at 12) at 27a4b5f on
R34's views, then ``make caryatid_lb-eco`` at 8889fc8, whose only change is
the ECO's detailed route. That route now runs in sessions of its own
(``flow/eco_route.sh`` and ``flow/eco_route_top.tcl``) from the round's
database with its guides. Where the router stops with ``DRT-1231``, the
next attempt also takes the wires off the net on the named pin, and a third
and last attempt would route every signal net from its guide.

.. list-table::
   :header-rows: 1

   * - stage
     - R33
     - R35
   * - global route after repair: setup SS (ps), overflow
     - -11.4, 1 gcell
     - -49.6, 6 gcells
   * - detailed route (s), router violations
     - 2,665, 0
     - 3,002, 0
   * - detailed route, extracted: setup SS / hold FF (ps)
     - -15.2 / -3.1
     - -49.2 / -2.4
   * - first ECO round: setup SS / hold FF (ps)
     - stopped (DRT-1231)
     - +9.0 / -2.0
   * - first ECO round: top registers' insertion / skew SS (ps)
     - n/a
     - 517.9 / 75.7

The global route's -49.6 ps lay on cycle 4 (return register to partition).
On placement estimates the same path had +32.0 ps, and on the detailed
route's extraction the worst, ``u_barrel.return_data[50]`` into
``u_port3/bank_ret[50]``, spent 280.5 ps in three repeaters (two BUFx3 with
131 and 119 ps of output slew) on the way to the partition pin. The first
ECO round's repair took the cycle to +9.0 ps. We started the detailed
route with the 6 gcells of overflow, since R33's one gcell had routed clean.

The first ECO round (5,276 s in all) changed 356 nets. Its first routing
attempt stopped with ``DRT-1231`` on ``u_barrel.bank_wdata[409]$_DFF_P_/D``,
and the second, with that net's wires taken off as well, routed with 0
violations in 36.7 minutes:

.. code-block:: text

   ECO: 46932 cells locked, 0 nets from the router's report, 356 nets lost their wires
   detailed route, attempt 2: 1 pins without access point named, 1 more nets lost their wires
   router violations after the ECO: 0
   all  ss  setup   9.0  u_barrel.return_data[486]$_DFF_P_/QN -> u_port0/bank_ret[102]
   all  ff  hold   -2.0  u_barrel.bank_wdata[944]$_DFF_P_/QN -> u_barrel.bank_wdata[40]$_DFF_P_/SI

The hold miss is a scan shift path inside the barrel. ``make
caryatid_lb-eco2`` and then ``make caryatid_lb-finish`` (the clock-leaf ECO
and the finish) at 8889fc8 to afe3739, whose flow inputs are those of
8889fc8, gave:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - router violations
     - setup SS (ps)
     - hold FF (ps)
     - top registers: insertion / skew SS (ps)
   * - second ECO round (11 nets rerouted, routed at its first attempt)
     - 2,955
     - 0
     - +13.1
     - +8.0
     - 517.6 / 75.3
   * - clock-leaf ECO (3 leaves over 50 ps at SS split, the worst at 89.0 ps)
     - 2,937
     - 0
     - +12.5
     - +0.4
     - 518.0 / 75.6
   * - finish (70,796 cells)
     - 204
     - n/a
     - n/a
     - n/a
     - n/a

All figures are the flow's own, on each stage's extraction. ``make
checks-clocks`` on the finals of R35 with R34 (at bd03465, 20 minutes)
passes at both levels:

.. code-block:: text

   full  ss  core      33791    518.0    77.2    -43.8  595/100 pass
   full  ff  core      33791    325.5    50.5    -37.8  595/100 pass
   clock check caryatid_lb PASS

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``make caryatid_lb-signoff SIGNOFF_JOBS=12`` at 68f18dd (7,409 s, drc most
of it) and ``make -k verify checks`` beside it (exit 0) on R35 with R34:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 4263 s
   PASS  drc          3 of 3 items passed, 4141 s
   PASS  routing      6 of 6 items passed, 7409 s
   figures: ... cell_area_um2=5433.2 wire_length_um=1.217e+06 power_mw=292.34 period_ns=0.8889 setup_slack_ns=0.012604 hold_slack_ns=0.000388 ...
   SIGNOFF PASS caryatid_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   full   ss     setup        9.9         0.0 pass
   full   ff     hold         0.4         0.0 pass
   flat timing PASS
   full  ss  core      33791    518.0    77.2    -43.8  595/100 pass
   window clock timing PASS

.. list-table::
   :header-rows: 1

   * - figure
     - clock-leaf ECO (flow's extraction)
     - sign-off
   * - setup SS (ps)
     - +12.5
     - +12.6 (``u_barrel.return_data[44]`` into ``u_port3/bank_ret[44]``)
   * - hold FF (ps)
     - +0.4
     - +0.4 (``u_barrel.return_data[46]`` into ``return_data[50]/SI``)
   * - flat setup SS / hold FF (ps)
     - n/a
     - +9.9 / +0.4
   * - flat core skew SS / FF (ps)
     - 75.6 (top registers only)
     - 77.2 / 50.5 over 33,791 sinks

The hold figure equals the flow's own, and the setup figure is within
0.1 ps of it. The hold margin is the thinnest of the release: the path is a
scan shift path between two return registers of the barrel. The partition's
release run was made again at 440aa7e, after the bench change of 0939a94 and
505016f, and passed with the figures of R34 (release 1.1,
doc/release.rst).

R36: the partition rebuilt on a new machine
-------------------------------------------

The machine that built R34 and R35 was replaced, and its build folder went
with it. ``make lb_port-signoff THREADS=10`` at 440aa7e, in a clean
worktree of the repository with an empty build folder, rebuilt the partition
from RTL and ran its release sign-off (21:06 to 23:20 UTC on 30 December
2026):

.. code-block:: text

   synth 21 s, floorplan 25 s, pdn 26 s, gplace 67 s, place 46 s, cts 254 s, route 3397 s, finish 27 s
   ss: setup WNS 20.2 ps TNS 0.0 ps, hold WNS 20.8 ps TNS 0.0 ps    (detailed route, extracted)
   ff: setup WNS 138.9 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps
   cells 25001, fill cells 48453                                   (finish)
   PASS  mutants      2 of 2 items passed, 2237 s
   figures: ... cell_area_um2=3598.1 wire_length_um=98792 power_mw=6.7866 ... setup_slack_ns=0.038144 hold_slack_ns=0.007209 ...
   SIGNOFF PASS lb_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The final netlist (``4f2f462eb3ac``) and the final database
(``a714ea98d8a9``) are those of R34, byte for byte, so the partition of
release 1.1 rebuilds from committed files at the pinned thread count. The
detailed route took 3,397 s against R34's 1,619 s on the old machine. Mutants
are 90% (27 of 30) and 90% (18 of 20), with R34's five survivors; lines
99.5% and branches 99.6%. ``lock`` was not applicable, since that worktree
had no lock beside it. ``make lb_port-signoff`` in the repository's own
checkout at a83b5a3, with its build folder on R36's (every stage up to date,
none rerun), then gave (ended 00:12 UTC on 31 December 2026):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1816 s
   figures: ... cell_area_um2=3598.1 wire_length_um=98792 power_mw=6.7866 ... setup_slack_ns=0.038144 hold_slack_ns=0.007209 ...
   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the same mutants, coverage and figures. The top was not rebuilt: its route and three ECO stages
took about five and a half hours on the old machine.

.. figure:: img/caryatid_lb_r35_eco_clock.png

   R35 after the clock-leaf ECO (``flow/layout_image.py`` on the stage's DEF).

.. figure:: img/caryatid_lb_r33_route.png

   R33 after detailed route (``flow/layout_image.py`` on the route's DEF).

.. figure:: img/lb_port_r32_route.png

   R32, the partition, after detailed route.
