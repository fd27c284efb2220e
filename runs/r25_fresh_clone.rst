R25 and R26: both levels rebuilt by make from a fresh clone of c91d352
=====================================================================

Release 1.0 is to come from one ``make signoff`` of a fresh clone at one
commit. R24, the signed-off top, is not such a build: its placement comes
from R19 and its route from R22, each made by an earlier commit's flow. We
cloned c91d352 into an empty folder and ran the targets of ``make signoff``
in its order, at the thread counts that it pins (10 for the partition, 8 for
the top, 12 for the top's detailed route), so that the build can go on by
stage across working sessions. R25 is the partition of that clone, R26 its
top.

The clone's build ran beside R24's ``--release`` run at the lowest priority,
with its processes set to be the first that the kernel's out-of-memory
handler kills. That happened once: the top's first detailed route reached
25 GB while the sign-off run held about 20 GB, and was killed 15 minutes in
(``Error 137``). Make restarted it from the saved global route once the
sign-off run had ended.

R25: the partition
------------------

``make lb_port-views`` and ``make lb_port-signoff`` rebuilt the partition in
49 minutes to its views (route 2,268 s on 10 threads). Synthesis, floorplan,
the grid and placement repeat R23 exactly, and the final netlist is R23's
(``8157b6efa987``). The detailed route is not repeatable on this machine:
6,327 of the 24,455 nets have other wires than in R23, with the same cells
in the same places. ``signoff run`` on the clone's files:

.. code-block:: text

   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R23 (``--release`` run)
     - R25
   * - setup slack (ps)
     - +36.7
     - +36.4
   * - hold slack (ps)
     - +10.3
     - +11.0
   * - wire length (um)
     - 96,957
     - 96,940
   * - power (mW, estimate)
     - 6.729
     - 6.730
   * - worst static IR drop, VDD
     - 0.210%
     - 0.211%

R26: the top
------------

Synthesis, floorplan and the grid repeat the top's earlier files exactly
(synthesized netlist ``33f6477245e4``). Placement starts from R23's abstract
and differs from R19's. At global route, after repair:

.. code-block:: text

   R26  ss: setup WNS -51.6 ps TNS -1047.4 ps, hold WNS 18.3 ps
        ff: setup WNS 213.6 ps, hold WNS -14.4 ps TNS -67.2 ps
        overflow 1 (M6), 29 before repair; wire 1,296,866 um
   R22  ss: setup WNS -51.4 ps TNS -1064.7 ps, hold WNS 20.4 ps
        ff: setup WNS 191.5 ps, hold WNS -1.0 ps
        overflow 1

The worst setup path is in cycle 4 (``u_barrel.return_data[778]`` into
``u_port0``), as in R22, and the worst hold at FF is a scan shift path
between two return registers. R22 went from the same figures through
detailed route and two ECO rounds to R24's +10.6 ps, so the same steps were
started on R26 without a change.

Detailed route (3,013 s on 12 threads, after the killed attempt) ended with
no router violation. On the route's extraction:

.. code-block:: text

   class                                  corner check  slack_ps  startpoint -> endpoint
   cycle 4 return register to partition   ss     setup     -54.0  u_barrel.return_data[337]$_DFF_P_/QN -> u_port7/bank_ret[81]
   cycle 3 SRAM to return register        ss     setup      68.4  u_bank4.read_select[0]$_DFFE_PP_/QN -> u_barrel.return_data[518]$_DFF_P_/D
   input ports                            ss     setup      11.3  win1_ready -> u_port1/win_ready
   input ports                            ss     hold      -14.8  scan_in[33] -> u_barrel.return_data[972]$_DFF_P_/SI
   cycle 3 SRAM to return register        ff     hold      -10.5  u_bank4.read_select[1]$_DFFE_PP_/QN -> u_barrel.return_data[27]$_DFF_P_/SI
   max slew: place23700/A 327.41 ps (limit 320)

R22's route read -35.6 ps of setup at SS and -14.6 ps of hold at FF before
its ECO rounds; the first round on R24's database took cycle 4 from -60.2 to
+4.9 ps. R26's first ECO round was started from this route.

First ECO round
---------------

The first round (3,452 s) repaired 109 slew misses with 155 buffers, resized
112 cells for setup and added 80 hold buffers, and rerouted with no router
violation. Its repair read +10.2 ps of setup, but on its own extraction:

.. code-block:: text

   cycle 4 return register to partition   ss     setup     -29.8  u_barrel.return_data[185]$_DFF_P_/QN -> u_port0/bank_ret[57]
   all                                    ss     hold       14.7  u_barrel.bank_wdata[636]$_DFF_P_/QN -> u_barrel.request_slot[8]$_SDFF_PN0_/SI
   all                                    ff     hold       -2.7  u_barrel.bank_wdata[636]$_DFF_P_/QN -> u_barrel.request_slot[8]$_SDFF_PN0_/SI
   input ports                            ss     setup      12.6  win1_ready -> u_port1/win_ready
   router violations after the ECO: 0

The repair times the nets that it changes without wires (EST-0027, as
``flow/eco_top.tcl`` notes), so it saw 40 ps more than the extraction gave;
on R24 the gap was 5 ps. The worst path runs from the barrel to the corner
port 0 through three placement buffers of 86 to 125 ps each on a long wire,
and a buffer that the round added for a long wire (``wire31828``) sits on it.
The report lists no pin over the slew, capacitance or fanout limits after the
round (the route's one miss, ``place23700/A`` at 327.4 ps, is gone). The
second round reads this extraction.

.. figure:: img/caryatid_lb_r26_eco.png

   R26 after its first ECO round (``flow/layout_image.py`` on the round's
   DEF): the barrel in the centre between the SRAM rows, the partitions
   along the north and south edges.

Second ECO round and finish
---------------------------

The first attempt at the second round was ended with the working session
that had started it; ``make caryatid_lb-finish`` restarted it from the saved
first round at e2fbba7 (the clone pulled, with documents only changed since
c91d352). On the first round's extraction the repair found 6 slew misses
inside its 20% margin (6 buffers), 4 setup endpoints in cycle 4 (5 cells
resized, 3 of them to a faster threshold voltage only; repair then read
+10.1 ps) and 17 hold endpoints at FF (17 hold buffers). 35 nets lost their
wires and were routed again; the round took 3,324 s on 8 threads. On its own
extraction:

.. code-block:: text

   cycle 3 SRAM to return register        ff     hold        7.9  u_barrel.return_data[53]$_DFF_P_/QN -> u_barrel.return_data[52]$_DFF_P_/SI
   cycle 4 return register to partition   ss     setup      10.4  u_barrel.return_data[264]$_DFF_P_/QN -> u_port0/bank_ret[8]
   input ports                            ss     setup      13.0  win1_ready -> u_port1/win_ready
   input ports                            ff     hold        4.9  win7_ready -> u_port7/win_ready
   all                                    ss     setup      10.4  u_barrel.return_data[264]$_DFF_P_/QN -> u_port0/bank_ret[8]
   all                                    ff     hold        4.9  win7_ready -> u_port7/win_ready
   router violations after the ECO: 0

This round mostly resized cells, and its repair's figure (+10.1 ps) and the
extraction's (+10.4 ps) agree; the first round had added buffers on long
wires, whose nets its repair timed without wires. The finish (315 s) added
2,908,890 fill cells and took out no cell without a connected signal pin.

.. figure:: img/caryatid_lb_r26_eco2.png

   R26 after its second ECO round (``flow/layout_image.py`` on the round's
   DEF).

Sign-off runs (make's targets with the release bars)
----------------------------------------------------

From 6a008e8 on, ``make lb_port-signoff`` and ``make caryatid_lb-signoff``
run ``signoff run --release -j 12``, so that the release build's ``make
signoff`` is its ``--release`` run; no stage is rebuilt by that change. The
top's run (``make caryatid_lb-signoff THREADS=8``) was started at 6a008e8
on R26's final files, and the partition's (``make lb_port-signoff
SIGNOFF_JOBS=3``) 30 seconds after it, beside it. That order was a mistake:
``make signoff`` runs the partition first, and the top's ``levels`` check
reads the partition's own run, whose folder the second run had just emptied.

The partition, R25 (74 minutes on 3 cores):

.. code-block:: text

   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.036432 hold_slack_ns=0.010976 ... power_mw=6.7301

The top, R26 (2 h 28 min on 12 cores):

.. code-block:: text

   FAIL  clocks       12 of 15 items passed, 5998 s
           fail slew/full/TT: 64.939 ps (at most 60), u_barrel.return_data[431]$_DFF_P_/CLK; 10 of 3230 pins over
           fail slew/park/TT: 64.939 ps (at most 60), u_barrel.return_data[431]$_DFF_P_/CLK; 10 of 3230 pins over
           fail slew/shift/TT: 64.939 ps (at most 60), u_barrel.return_data[431]$_DFF_P_/CLK; 10 of 3230 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail lb_port: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 241.26, recorded as 295.12 (within 5.9)
   SIGNOFF FAIL caryatid_lb (not signed off): 27 passed; failed: clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: slack 54 of 54 (setup +10.4 ps at SS in FULL,
cycle 4 into ``u_port0``; hold +4.4 ps at FF in FULL at ``win7_ready``),
electrical 19 of 19 (worst slew 264.6 ps), drc 3 of 3, lvs 7 of 7, routing
6 of 6, ir 2 of 2 (VDD 1.61%, VSS 1.76%, estimate), grid, power, bench,
coverage, mutants (the known survivors), equiv, crossings and goals.

- ``levels``: ``signoff run --only levels`` on the same files, once the
  partition's run had ended, passed (1 of 1). The miss came from the order
  of the two runs, not from the design.
- ``record``: the top's power counts each partition with its own run's
  power (``signoff help levels``); with no partition run found, the eight
  partitions (8 x 6.73 = 53.8 mW) dropped out of the 295.12 mW that R24's
  row holds. 295.12 - 241.26 = 53.86 mW. ``signoff run --only
  levels,power,record`` on the same files, with the partition's run in place,
  gave ``power_mw=295.1`` ("each lb_port counts with the 6.73 mW of its own
  run") and passed levels and record.
- ``clocks``: a real miss. One leaf net of the top's tree,
  ``clk_leaf_delay_385_net`` (a BUFx12 of the early-clock delay chain driving
  24 return registers), is routed to its far sinks through about 1.1 kohm of
  M2 and M3 segments (305, 283, 363 and 121 ohm among them in the SPEF). Its
  driver's output reads 21.4 ps at TT and its far clock pins 64.9 ps (69.9 ps
  at SS). The next worst of the 216 leaves reads 38.5 ps at TT (46.8 ps at
  SS). R24's worst clock-pin slew was 34.7 ps. The tree builder estimates
  clock wires on M5; the detailed router took this leaf down to M2 and M3.

The fix (1ac10d6) is a stage after the second ECO round,
``flow/eco_clock_top.tcl``: a leaf whose register clock pins read more than
50 ps at SS on the extraction is split, the half of its sinks farthest from
its driver moving to a copy of the driver at their centroid, driven from the
same net, so that both halves keep the tree's stage count.

Own checks on R26 and R25
-------------------------

``make -k verify checks`` at 6a008e8, beside the sign-off runs:

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - check
     - figure
     - verdict
   * - scan shift
     - 4 chains in the partition, 34 at the top
     - pass
   * - four-state after reset
     - RTL 11,173 checks, netlists 3,690 checks, 0 unknown
     - pass
   * - gate-level FULL-PARK-FULL
     - 3,430 windows on 8 ports, 0 wrong; shortest phase 444.45 ps
     - pass
   * - barrel retiming proof
     - k-induction and 12-cycle BMC against 7cf79ff
     - pass
   * - flat timing
     - FULL setup +7.5 ps at SS, hold +15.9 ps at SS and +7.2 ps at FF; PARK +265.4 ps, SHIFT +583.8 ps setup
     - pass
   * - window-clock timing
     - ``win<i>_ready`` +13.7 ps setup at SS and +9.5 ps hold at FF against the locked budget; +47.3 ps or more against ``win<i>_clk``
     - pass
   * - SLVT share
     - 0% at both levels (top 47,982 cells)
     - pass
   * - floorplan and M7 reserve
     - 8 and 14 items; 33.2% of the M7 tracks free
     - pass
   * - flat clock, partition
     - SHIFT failed: 1,800 of 3,786 core sinks unclocked in the check's own session (scan_en held at 1); fixed in a06d95f, then FULL, PARK and SHIFT pass (core skew 25.3 ps at SS)
     - pass at a06d95f
   * - flat clock, both levels
     - see below
     - fail (open)

The flat clock check over both levels (``verify/clock_skew.py caryatid_lb``)
on R26 with R25, at a06d95f:

.. code-block:: text

   mode  cnr root      sinks   insert    skew sram_off   limits
   full  ss  core      33487    525.5   134.7    -59.0  595/100 skew over 100
   full  ff  core      33487    326.3    90.3    -52.5  595/100 pass
   full  ss  slew      49059 pins, worst 139.0 at clk_port_408/A: pass
   (PARK as FULL; SHIFT 134.7 ps at SS with no limit; pixel trees 9.0 ps at SS)

This is the open row ``clock_skew`` of ``signoff/pending`` (R24: 135.9 ps at
SS, 98.0 ps at FF). ``make verify checks`` therefore still fails on this
check alone.

R27: the clock-leaf ECO on R26
------------------------------

``make caryatid_lb-eco-clock`` at 31a18b0's flow (1ac10d6 with the fix of
a cell centre's arithmetic, after a first attempt stopped on it in 103 s)
ran ``flow/eco_clock_top.tcl`` on R26's second round in 3,464 s on 8 threads
(most of it the detailed router's passes). R27 is R26 with that stage:

.. code-block:: text

   worst clock leaves before the ECO, extracted parasitics
     clk_leaf_delay_385_net        24 clock pins, worst  69.9 ps at SS (u_barrel.return_data[431]$_DFF_P_/CLK)
     clk_leaf_delay_244_net        24 clock pins, worst  46.8 ps at SS (u_barrel.return_data[451]$_DFF_P_/CLK)
   leaves over 50 ps at SS: 1
   clk_leaf_delay_385_net: 12 of 24 sinks moved to clk_leaf_split_0 (BUFx12_ASAP7_75t_L) at 333.60 152.91 um, driven from clk_leaf_delay_242_net
   clk_leaf_split_0 legalized at 329.40 153.50 um
   router violations after the ECO: 0
   the treated leaves after the ECO, extracted parasitics
     clk_leaf_delay_385_net        12 clock pins, worst  19.6 ps at SS (u_barrel.return_data[395]$_DFF_P_/CLK)
     clk_leaf_split_0_net          12 clock pins, worst  26.1 ps at SS (u_barrel.return_data[393]$_DFF_P_/CLK)
   all                                    ss     setup       9.7  u_barrel.return_data[264]$_DFF_P_/QN -> u_port0/bank_ret[8]
   all                                    ff     hold        4.8  win7_ready -> u_port7/win_ready

The worst leaf is now ``clk_leaf_delay_244_net`` at 46.8 ps at SS (38.5 ps at
TT on R26). Setup moved from +10.4 to +9.7 ps and hold from +4.9 to +4.8 ps
on the flow's extraction.

On R27's finals (``make caryatid_lb-finish`` after the stage, 312 s), with
R25's partition:

- our flat timing (``verify/flat_timing.py``) passes in FULL, PARK and SHIFT
  at SS and FF: FULL setup +6.8 ps at SS, hold +13.8 ps at SS and +7.3 ps at
  FF; PARK +266.8 ps and SHIFT +583.8 ps of setup;
- an OpenSTA session at TT (the TT Liberty, R27's SPEF, FULL's SDC) reads
  38.5 ps of slew at worst over the register clock pins of the top's 217
  leaves (``clk_leaf_delay_244_net``), none over 40 ps.

``signoff run --only clocks -j 12`` on R27 was started at 02:24 and had not
ended 56 minutes later, when that working session closed and ended it with
it.

R27 and R25: ``make signoff`` at 1e56951
----------------------------------------

The clone was pulled to 1e56951, whose changes since 31a18b0 are documents
and ``signoff/pending`` only, so that no stage of either level ran again.
``make signoff`` then ran alone on the machine (a first attempt to rerun the
partition's sign-off by an old script was stopped after 90 s, before any
check had ended; it had emptied the partition's folder, so ``make signoff``
ran the partition's sign-off again in full). Its three steps, in order:

.. code-block:: text

   make lb_port-signoff        signoff run signoff/lb_port.toml --release -j 12      1,699 s
   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   make caryatid_lb-signoff    signoff run signoff/caryatid_lb.toml --release -j 12  8,549 s
   SIGNOFF PASS caryatid_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make verify checks          fails on the flat clock skew (below), as on R26

``make signoff`` ran from 03:44:30 to 07:39:54 and ended with ``Error 2``
on the clock check. Its ``make verify checks`` stopped there, before the
SLVT, floorplan and window-clock checks; those ran in the ``make -k verify
checks`` beside it (below). ``make signoff`` now calls ``make -k verify
checks`` (a commit after 1e56951), so that every own check runs before the
exit status reports the miss.

The top's run, by check (seconds from the run's start, as the tool prints
them):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 5811 s
   PASS  electrical   19 of 19 items passed, 5811 s
   PASS  clocks       15 of 15 items passed, 7011 s
   PASS  ir           2 of 2 items passed, 7504 s
   PASS  routing      6 of 6 items passed, 8549 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

   setup/full/SS   0.009744 ns (at least 0), u_barrel.return_data[264]$_DFF_P_/QN to u_port0/bank_ret[8]
   hold/full/FF    0.004753 ns (at least 0), win7_ready to u_port7/win_ready
   hold/park/FF    0.004629 ns (at least 0), win7_ready to u_port7/win_ready
   slew/full/TT    38.515 ps (at most 60), u_barrel.return_data[451]$_DFF_P_/CLK; 0 of 3230 pins over
   port_skew/full/SS/clk_isp  0.032806 ns (at most 0.044445)
   slew/full/SS    0 pins over; worst u_barrel.g10878/B 0.2646 ns (at most 0.32)
   drop/VDD        1.6104 % (at most 2), 11.3 mV at clk_sram_540 (358.344, 170.37)
   drop/VSS        1.7626 % (at most 2), 12.3 mV at clkbuf_4_11_0_clk_core (358.344, 170.1)
   total           295.1 mW on the run test=workload, mode full, corner TT
   opens           0 of 56120 signal nets open
   deck            ran 258 rules (411 of the die's 2052 windows)
   lb_port         build/signoff/lb_port/report.json says PASS

.. list-table:: R26 against R27 in sign-off
   :header-rows: 1

   * - figure
     - R26
     - R27
   * - setup slack at SS, FULL (ps)
     - +10.4
     - +9.7
   * - hold slack at FF (ps)
     - +4.4
     - +4.6 (PARK), +4.8 (FULL)
   * - clock-pin slew at TT (ps, at most 60)
     - 64.9 (fail)
     - 38.5
   * - IR drop VDD, VSS (estimate)
     - 1.61%, 1.76%
     - 1.61%, 1.76%
   * - power (mW, estimate)
     - 295.1 (``--only`` run)
     - 295.1
   * - placed cells
     - 47,982
     - 47,983
   * - wire length (um)
     - n/a
     - 1,219,434

The partition's second release run (R25 again, same files) repeats the
first: setup +36.4 ps, hold +11.0 ps, IR drop 0.211% on VDD, power
6.730 mW.

Our own checks on R27 with R25 (``make -k verify checks`` at 1e56951, at
the lowest priority beside the sign-off run, 114 minutes):

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - check
     - figure
     - verdict
   * - scan shift
     - 4 chains in the partition (1,390 shift cycles), 34 at the top (1,728)
     - pass
   * - four-state after reset
     - RTL 11,173 checks, netlists 3,690 checks, 0 unknown
     - pass
   * - gate-level FULL-PARK-FULL
     - on the final netlists of both levels (the top's final database
       ``07afdc859bfb``, run by hand with ``--top``, since ``make verify``
       at 1e56951 gave the top's synthesized netlist; 716a556 passes the
       final one): 3,430 windows on 8 ports, 0 wrong, shortest phase
       444.45 ps; the same on the synthesized top
     - pass
   * - barrel retiming proof
     - k-induction and 12-cycle BMC against 7cf79ff
     - pass
   * - flat timing
     - FULL setup +6.8 ps at SS, hold +13.8 ps at SS and +7.3 ps at FF; PARK +266.8 ps, SHIFT +583.8 ps setup
     - pass
   * - window-clock timing
     - ``win<i>_ready`` +12.3 ps setup at SS (port 1) and +9.5 ps hold at FF (port 7, PARK) against the locked budget; +47.3 ps or more of setup against ``win<i>_clk``
     - pass
   * - SLVT share
     - 0% at both levels (top 47,983 cells)
     - pass
   * - floorplan and M7 reserve
     - 8 and 14 items; 33.2% of the M7 tracks free, no wire or strap in them (56,120 routed nets)
     - pass
   * - flat clock, partition
     - core skew 25.3 ps at SS
     - pass
   * - flat clock, both levels
     - skew 134.6 ps at SS against 100 ps, 90.9 ps at FF; insertion 525.5 ps at SS
     - fail (open, ``clock_skew``)

.. code-block:: text

   mode  cnr root      sinks   insert    skew sram_off   limits
   full  ss  core      33487    525.5   134.6    -59.1  595/100 skew over 100
   full  ss  slew      49061 pins, worst 139.0 at clk_port_408/A: pass
   full  ff  core      33487    326.9    90.9    -52.5  595/100 pass
   (PARK as FULL; SHIFT 134.6 ps at SS with no limit)

R27's record run
~~~~~~~~~~~~~~~~

``signoff run signoff/caryatid_lb.toml --record -j 12 --out
build/signoff/caryatid_lb_record`` on R27's files, after the release run,
from 06:57 to 09:14 beside the hand-off at low priority:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 6630 s
   PASS  clocks       15 of 15 items passed, 7908 s
   PASS  routing      6 of 6 items passed, 8202 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS caryatid_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It rewrote the top's rows of ``runs/signoff.csv`` with R27's figures
(setup_slack_ns 0.009744, hold_slack_ns 0.004629, cell_area_um2 5531.1,
power_mw 295.111, wire_length_um 1.21943e+06; the rest unchanged).

Where R27's flat clock skew comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-off OpenSTA session on R27's finals with R25 (the flat design of
``verify/flat_timing.py``, FULL at SS, two threads, about 15 minutes; its
script was not committed) listed the arrival of ``clk_isp`` from the scan
mux at every register and SRAM clock pin, taken midway between early and
late as ``verify/clock_skew.py`` takes it. It reads the same 33,487
register pins and the same 134.6 ps:

.. code-block:: text

   all registers           33487 pins   390.9 .. 525.5 ps   mean 474.8
   u_bank*.read_select        16 pins   390.9 .. 442.4      each on its own clk_sram_* buffer
   SRAM clock pins            32 pins   390.4 .. 441.4
   return registers         1120 pins   422.2 .. 482.1      (TOP_EARLY_REGISTERS, 50 ps early)
   partitions' registers   30288 pins   446.6 .. 498.4
   pins over 500 ps          945        859 of them u_barrel.bank_wdata, bank_addr, bank_valid, bank_write
   spread without read_select                     103.3 ps
   spread without read_select and return          78.8 ps

The 16 read-select registers are clocked with the SRAMs on purpose
(``SRAM_CLOCK_REGISTERS`` in ``flow/config.mk``), and the return registers
early by useful skew; the comment beside ``TOP_EARLY_REGISTERS`` says
"inside the 100 ps skew limit", which these figures do not bear out. The
late end is the barrel's request registers, placed beside the banks on the
deepest leaves of the top's tree. That is the cause written in row
``clock_skew`` of ``signoff/pending``; no fix was attempted on R27.

