R23 and R24: the window-ready inputs at the top, and the partition built with margin there
========================================================================================

R22 (the top rebuilt on R21's partition) reached detailed route with
``win<i>_ready`` setup at -14.7 ps at SS and hold at -6.8 ps at FF. Its first
ECO round printed, for each port, the setup slack at SS and the hold slack at
FF of the path from ``win<i>_ready`` into its partition:

.. code-block:: text

   win0_ready  setup   -4.9 hold  -6.1 ps
   win1_ready  setup    2.2 hold  -5.3 ps
   win2_ready  setup   -7.0 hold   2.8 ps
   win3_ready  setup  -14.7 hold   3.0 ps
   win4_ready  setup  -10.4 hold  -0.7 ps
   win5_ready  setup  -10.0 hold   5.1 ps
   win6_ready  setup    1.2 hold  -4.3 ps
   win7_ready  setup   -9.2 hold  -2.1 ps

Each path is the port, the top's input buffer and the partition pin. The sum
of the two slacks lies between -3.1 and -11.7 ps on every port: a buffer or a
wire that the top adds or takes away moves one slack against the other (a cell
costs more at SS than it gives at FF), so no ECO at the top can close these
pins. The ECO round was stopped (it was in its detailed route) and the cause
read on R22's routed database.

Cause, read on R22's extraction
-------------------------------

One corner a session, the route's SPEF, the flow SDC, R21's views (scripts in
a scratch folder, not kept). Times in ps; "early" and "late" carry the 5%
derates.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - reference register of the budget (``at_mean_arrival``), early / late
     - 695.0 / 794.1
     - 420.5 / 478.6
   * - ``u_port3/clk_core`` (SS), ``u_port0/clk_core`` (FF), early / late
     - 503.4 / 576.4
     - 317.3 / 361.9
   * - the partition's own mean insertion (its views' clock report)
     - 188.5
     - 118.2
   * - partition registers against the reference register, nominal
     - 16 before
     - 8 after
   * - clock root shared by both paths, up to the scan mux output, early / late
     - 244.3 / 282.4
     - 139.2 / 160.0
   * - the partition's setup or hold arc on ``win_ready``
     - 211.5 (setup)
     - 64.1 (hold)
   * - the top's input buffer
     - 16.7
     - 8.2

So the loss at the top has three parts. The partitions' registers are clocked
6 to 16 ps before the top's reference register at SS and up to 8 ps after it
at FF: the partition branches of the tree are mostly wire (four BUFx12
repeaters 100 um apart) and the top's register tree mostly cells, so the two
track the corners differently, and the tree builder balanced them at SS on
estimated wires. The input delay counts from a reference pin, so the shared
clock root gets no reconvergence credit: 38.1 ps at SS and 20.8 ps at FF go to
the derates alone. And the top's input buffer and wire take 17 ps at SS. The
partition's share of the budget has 50 ps for the top's buffer and wire; the
partition itself met its budget with +37.4 ps at SS and +34.5 ps of hold at FF
(R21, flow SDC).

Fix (R23)
---------

The partition's flow SDC asks for margin on ``win_ready`` at the top's
interface (``constraints/lb_port.sdc``, ``ready_setup_margin`` 75 ps and
``ready_hold_margin`` 35 ps, read by ``lb_port.common.sdc``); the modes' SDC
leave both at 0, so sign-off judges the specification's split. Against R21's
finals the new SDC reads -37.6 ps setup at SS and -0.5 ps hold at FF on
``win_ready``: the flow must take at least 35 ps out of the path at SS and,
with its 16 ps hold margin, add about 16 ps to the shortest paths at FF. Each
port's window at the top grows by about that sum, against the 11.7 ps that
the worst port lacks.

The partition was rebuilt from its floorplan at the current flow
(``make THREADS=10 lb_port-views``), since the stages before the tree were
older than the flow's shared set-up.

The top (R24) keeps R22's placement, tree and detailed route: the abstract is
the same, only the views change, and its two ECO rounds and finish read R23's
views (``make caryatid_lb-finish`` with the stamps of the stages up to
route_top kept). The ECO now passes a round's database through when its input
already meets setup, hold and the limits with no router marker, so that a
clean first round costs no second detailed route.

R23: the partition
------------------

``make THREADS=10 lb_port-views`` on f4f17e1's flow (the build read the same SDC with an earlier wording of its comment; floorplan 32 s, pdn 32 s,
global placement 86 s, placement 47 s, tree 283 s, route 2,706 s, finish
38 s, views 268 s). Figures at SS in ps against the flow SDC, that is with
the 75 ps and 35 ps margins on ``win_ready``; the worst endpoints at each
stage are the skid buffer's ``win_data`` registers behind ``win_ready``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (TNS)
     - hold WNS SS / FF
   * - placement
     - +6.3 (0)
     - n/a
   * - tree, after repair
     - +2.7 (0)
     - +17.2 / +14.6
   * - global route, after repair
     - -5.2 (-36.8, 15 endpoints)
     - +16.4 / +14.1
   * - detailed route, extracted
     - -4.1 (-19.1, 7 endpoints)
     - +18.3 / +9.7

0 router violations; 24,865 cells with taps, 4,398 hold buffers (R21
4,303). Against the budget itself (the same finals read with R21's SDC, the
margins left out), ``win_ready`` has +76.0 ps of setup at SS (R21 +37.4 ps)
and +47.9 ps of hold at FF (R21 +34.5 ps). In the views, its setup arc at SS
and 5 ps of slew is 170.8 ps (R21 210.8 ps) and its hold arc at FF 52.0 ps
(R21 63.9 ps): 51.9 ps more window at the top. The other inputs and outputs
moved by a few ps with the new placement (``bank_ret`` setup at SS +109.6 ps
against +124.3 ps, hold at FF +15.7 ps against +17.9 ps).

Sign-off, ``signoff run signoff/lb_port.toml --record -j 4`` on f47ec60's
files (6,500 s): ``SIGNOFF PASS lb_port``, 27 passed; setup +36.7 ps, hold
+10.3 ps, cell area 3,570.7 um2, power 6.729 mW, wire 96,957 um
(runs/signoff.csv).

Release run, ``signoff run signoff/lb_port.toml --release -j 6`` on
0c27da0's files (about 70 minutes, beside the top's second ECO round):
``SIGNOFF PASS lb_port``, 28 passed, record 16 of 16 against the figures
just recorded; not applicable: frozen, macros, antenna, rebuilt, levels,
faults.

R24: the top, R22's route with R23's views
------------------------------------------

``make caryatid_lb-finish`` at f47ec60 with the stamps up to route_top kept
(``-o``), so that the ECO rounds and finish read R23's views on R22's
detailed route. Worst slack by class at SS (setup) and FF (hold), flow
extraction, two corners a session:

.. list-table::
   :header-rows: 1

   * - class
     - R22 route, R21 views
     - R22 route, R23 views
     - after the first ECO round
   * - cycle 1 setup / hold
     - +108.7 / +10.5
     - +107.7 / +10.5
     - +115.7 / +10.4
   * - cycle 2 setup / hold
     - +78.3 / +31.6
     - +78.3 / +31.6
     - +98.3 / +32.1
   * - cycle 3 setup / hold
     - +94.4 / -14.6
     - +94.4 / -14.6
     - +14.0 / +7.6
   * - cycle 4 setup / hold
     - -35.6 / +58.9
     - -60.2 / +50.3
     - +4.9 / +49.3
   * - input ports setup / hold
     - -14.7 / -6.8
     - +24.1 / -3.5 (``scan_en``)
     - +4.3 (``win0_ready``) / +8.0
   * - output ports setup / hold
     - +202.9 / +45.0
     - +202.9 / +45.2
     - +204.4 / +45.2
   * - all, hold at SS / FF
     - +7.5 / -14.6
     - +7.5 / -14.6
     - -13.9 / -19.3

R23's views cost cycle 4 24.6 ps at SS (``bank_ret``'s setup arcs of the new
placement and its clock); the first round's repair took it to +10.0 ps
before its reroute with 73 resized cells, 168 slew buffers and 80 hold
buffers. Its window-ready table, with R23's views:

.. code-block:: text

   win0_ready  setup    4.6 hold  17.0 ps
   win1_ready  setup   14.6 hold  16.2 ps
   win2_ready  setup   31.8 hold  14.7 ps
   win3_ready  setup   24.1 hold  14.9 ps
   win4_ready  setup   28.4 hold  11.2 ps
   win5_ready  setup   28.8 hold  17.0 ps
   win6_ready  setup   10.8 hold  18.7 ps
   win7_ready  setup   29.6 hold   9.7 ps

Every port's window (setup plus hold) is now 21.6 to 46.5 ps wide (R22: -3.1 to -11.7 ps). The
round's detailed route took 5,701 s in all for the stage (8 threads, 0
router violations after it). After it, one scan hop in the request barrel,
``u_barrel.bank_wdata[662]`` to ``bank_wdata[407]``/SI on ``clk_scan``,
reads -19.3 ps of hold at FF: a direct QN to SI connection whose capture
clock arrives 61.6 ps after its launch clock. The second round reads it.

R24's second ECO round read the first round's extraction: 3 cells resized
for setup, 16 hold buffers (the scan hop among them), 25 nets rerouted, 0
router violations after it (5,600 s for the stage at 8 threads; finish
428 s). After it, flow extraction, two corners a session:

.. code-block:: text

   class                                  corner check  slack_ps
   cycle 1 partition to request register  ss     setup     115.3
   cycle 1 partition to request register  ff     hold       10.4
   cycle 2 request register to SRAM       ss     setup      98.2
   cycle 2 request register to SRAM       ff     hold       32.1
   cycle 3 SRAM to return register        ss     setup      13.5
   cycle 3 SRAM to return register        ff     hold        8.2
   cycle 4 return register to partition   ss     setup      10.6
   cycle 4 return register to partition   ff     hold       49.1
   input ports                            ss     setup      11.0  (win6_ready)
   input ports                            ff     hold        8.0  (cam4_dtype[4])
   output ports                           ss     setup     204.1
   output ports                           ff     hold       45.6
   all                                    ss     setup      10.6
   all                                    ss     hold       21.5
   all                                    ff     hold        8.0

No pin is over a slew, capacitance or fanout limit. The window-ready table
after it: setup at SS +10.4 to +31.9 ps, hold at FF +9.7 to +19.0 ps. These
are the flow's figures through R23's views; sign-off has not judged R24.

Flat timing of R24 with R23 (``verify/flat_timing.py --jobs 6`` at
f47ec60's scripts and constraints, the final netlists and SPEF of both levels, each copy of the
partition with its own parasitics, one corner a session):

.. code-block:: text

   mode   corner check     WNS_ps      TNS_ps
   full   ss     setup        7.9         0.0 pass   u_port3/u_read.ret_q[75] (cycle 4)
   full   ss     hold        21.5         0.0 pass   u_barrel.return_data[140]/SI
   full   ff     hold         7.1         0.0 pass   u_bm.g_camera[5].open_width[5]
   park   ss     setup      267.9         0.0 pass
   park   ss     hold        21.5         0.0 pass
   park   ff     hold         7.1         0.0 pass
   shift  ss     setup      585.2         0.0 pass
   shift  ss     hold        21.5         0.0 pass
   shift  ff     hold         7.1         0.0 pass
   flat timing PASS

Flat and the flow read within 2.7 ps of each other on the worst setup (cycle
4, +7.9 against +10.6 ps) and within 0.9 ps on the worst hold at FF. The
floorplan checks pass on both finals (8 and 14 items), and the SLVT share is
0% at both levels (``verify/vt_share.py``).

The window-clock check (``verify/window_clock_timing.py --jobs 4``) passes
on the same finals in FULL and PARK at SS and FF. Against the locked budget,
``win<i>_ready`` keeps 13.0 ps (``win6_ready``) to 34.4 ps of setup at SS in
FULL and at least 12.3 ps of hold at FF; against ``win<i>_clk`` it keeps at
least 51.9 ps of setup at SS, and the window outputs at least 284.9 ps.

The flat clock check (``verify/clock_skew.py caryatid_lb --modes full park``)
fails on the same finals: core clock skew 135.9 ps at SS over the 33,487
sinks of both levels against 100 ps (98.0 ps at FF), insertion 525.8 ps at SS
and 334.6 ps at FF, SRAM pins 53.5 ps ahead of the registers at SS, clock slew
143.0 ps at worst; PARK reads the same. R20 with R17 read 127.2 ps.

Our own simulations on R24's and R23's final netlists (b01ec6c's scripts;
top netlist ``19ca82aef7af``, partition ``8157b6efa987``, databases
``b0f751fe9709`` and ``458a3c26a36b``), each run once:

.. code-block:: text

   verify/scan_shift.py      lb_port: 4 chains, 1,390 shift cycles (Icarus, 146 s)       PASS
                             caryatid_lb: 34 chains, 1,728 shift cycles (Verilator, 482 s) PASS
   verify/four_state.py      RTL: 11,173 checks over 3.0 us, 0 unknown                    PASS
                             netlists: 5,941 checks over 1.0 us after a 30 ns reset,
                             0 unknown, windows port 0 170, port 5 180 (607 s)           PASS
   verify/mode_switch.py     FULL-PARK-FULL and a reversed select, eight cameras:
                             3,430 windows on 8 ports, 0 wrong, shortest core-clock
                             phase 444.45 ps (bound 444.45 ps), both legs enabled 0 times PASS

Sign-off runs of R24
--------------------

Four runs of ``signoff`` on R24's finals, the first at b01ec6c, the next two
at c00c4bd and the last at c91d352, each beside R23's passing partition run
(``build/signoff/lb_port``, the ``--release`` run of R23) in one build folder:

- ``--record -j 12`` (started first): every check that it reached passed,
  in this order: lock, size, design (14 items), equiv, structure, rtl, bench
  (25), coverage, gatesim (24), mutants, crossings (8), grid (7), placement,
  macros (11), power (13), electrical (19), parasitics, slack (54 of 54),
  corners (14), lvs (7), clocks (15), exceptions, constrained (26), sdc (42),
  ir (2). After 3 h 40 min, in its drc windows, the kernel's out-of-memory
  handler killed it (its own process held 13 GB) while the ``--release`` run
  ran beside it. It wrote no report and no record row, and the next run in
  its folder emptied it, so its detailed figures are lost.
- ``--record --only power -j 3``: power passes (13 items) and writes
  ``power_mw = 295.12`` to ``runs/signoff.csv``, each partition counted with
  R23's 6.729 mW (estimate, typical SRAM model). The old row (241.44 mW)
  counted no partition.
- ``--release -j 10`` (started while the first ran): passed 22 checks, and
  was ended with the session that started it. Its figures match the
  complete run below.
- ``--release -j 12`` at c91d352, alone among the sign-off runs (a rebuild in
  another folder ran beside it at the lowest priority, set to be the first
  process killed if memory ran out, which happened once):
  ``SIGNOFF PASS caryatid_lb: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults`` in 2 h 53 min. Lines of its report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5363 s
   PASS  lvs          7 of 7 items passed, 6171 s
   PASS  power        13 of 13 items passed, 6413 s
   PASS  electrical   19 of 19 items passed, 7556 s
   PASS  slack        54 of 54 items passed, 7556 s
   PASS  ir           2 of 2 items passed, 8560 s
   PASS  routing      6 of 6 items passed, 10332 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   setup/full/SS   0.010605 ns  u_barrel.return_data[459]$_DFF_P_/QN to u_port3/bank_ret[75]
   setup/park/SS   0.2638 ns    win6_ready to u_port6/win_ready
   setup/shift/SS  0.58517 ns   u_clock_root.u_switch.reset_age[1]$_DFF_P_/QN to u_clock_root.u_switch.target$_SDFFE_PP0P_/D
   hold/full/FF    0.00777 ns   scan_in[5] to u_port1/scan_in[1]
   hold/park/FF    0.008008 ns  cam4_dtype[4] to u_port4/cam_dtype[4]
   hold/shift/FF   0.008018 ns  u_barrel.bank_wdata[260]$_DFF_P_/QN to u_barrel.bank_wdata[770]$_DFF_P_/SI
   hold/full/SS    0.021475 ns  u_barrel.return_data[227]$_DFF_P_/QN to u_barrel.return_data[140]$_DFF_P_/SI
   electrical      worst slew 305.7 ps (u_barrel.bank_addr[78]$_DFF_P_/SE, at most 320 ps)
   ir              VDD 1.5336 % (10.7 mV), VSS 1.5011 % (10.5 mV), at most 2 %
   clocks          clock slew 34.7 ps (at most 60 ps), port skew 28.9 ps (at most 44.4 ps)
   figures: cell_area_um2=5534.3 wire_length_um=1.219e+06 power_mw=295.12
            setup_slack_ns=0.010605 hold_slack_ns=0.00777 timed_endpoints=44476 exceptions=20

The worst hold, +7.8 ps in FULL at FF, is on a scan input into port 1's
chain; the FULL session at FF had not run in the first ``--release`` run's
reports. The record check compares the figures with ``runs/signoff.csv``,
whose rows other than power are still R20's (setup 7.463 ps, hold 2.351 ps,
cell area 5,519.7 um2), each within its tolerance. No ``--record`` run has
renewed them on R24.

R24 with R23 is signed off by this run. It is not a release build, since its
placement and route come from earlier commits' flows (doc/release.rst).

Not run, and next
-----------------

A ``--record`` run of R24, which would renew the record's rows from R24's
figures. The corner tracking of the tree (the partition branches against the
top's register tree) is not mended: the margin covers ``win_ready`` only, and
the other partition inputs and outputs rely on the top's own hold and setup
repair. A tree whose partition branches carry as much cell delay as the
register tree, or a balance made on the extracted clock wires at both
corners, would mend it at the cause.
