R20: a second ECO round on the top, with sign-off's port budgets
=================================================================

R19's sign-off run left three misses at the top, each on paths that the
flow's ECO had seen differently or not at all:

- cycle 4 at -28.5 ps at SS (``u_barrel.return_data[396]`` to
  ``u_port3/bank_ret[12]``): the ECO's setup repair had reached -29.9 ps on
  its estimate, and its own reroute gave the rest back;
- ``win3_ready`` at -11.9 ps setup at SS (the ECO's report read -29.5 ps), and
  ``win6_ready`` at -0.8 ps hold at FF (the ECO's report read +15.5 ps);
- hold at FF of -6.7 ps on ``u_barrel.bank_addr[16]`` to
  ``u_barrel.bank_wdata[104]`` SI in every mode, a scan shift path between two
  leaves whose clocks differ by 58 ps, which appeared with the ECO's reroute,
  and -0.6 ps on ``scan_in[5]`` into ``u_port1/scan_in[1]`` in FULL.

R20 is R19 with a second ECO round (``make caryatid_lb-eco2``) on the first
round's database and its extraction. R19's route and first ECO round were
not run again; ``finish`` now reads the second round's database.

Causes
------

The port budgets. The SDC's ``at_mean_arrival`` picks the register that a
port budget counts from when the SDC is read. Every stage after the tree
reads its SDC before its parasitics, so the ECO picked ``u_barrel.bank_slot[20]``
on the tree's cells alone; on the extraction that register arrives 15.5 ps
after the mean at SS and 18.5 ps after it at FF (the means, 752.3 ps and
453.4 ps, are the same in the flow's session and in sign-off's). Sign-off
reads its extraction first and picks a register within 0.5 ps of the mean at
each corner. So the flow read the window-ready inputs 15 to 18 ps late at both
corners: setup worse than sign-off, hold better. R19's record put the
difference down to the partition's flow view; both views have the same arcs
at ``win_ready``. The ECO now reads its extraction before the SDC, and picks
``u_bm.g_camera[1].view_two_lines[3]``, within 1.3 ps of the mean at both
corners (two corners share one pick in a session).

The window-ready inputs. Each reaches its partition through the port's input
buffer and, on five of the eight, a hold buffer (18.8 ps at SS, 8.3 ps at FF
each). With sign-off's budgets the eight inputs leave 10 to 29 ps between
their setup and hold slacks, enough for both, but hold repair's 8 ps margin
had put a hold buffer on inputs that then missed setup, and none on
``win6_ready``. A probe on R19's ECO database swapped each buffer to six other
masters: the faster ones gave at most 5 ps of setup each, so a buffer has to
come out. The ECO now sets each window-ready input after its last hold repair
(``flow/eco_top.tcl``, window-ready inputs): a hold buffer comes out where
setup misses and hold keeps ``TOP_READY_HOLD_MARGIN_PS`` (4 ps) without it; a
buffer goes in where hold is under that margin and setup keeps the ECO's
10 ps with it. The 4 ps rest on sign-off's own 10 ps of hold uncertainty on
the core clock.

The scan inputs in FULL. FULL's SDC budgets the core chains' scan inputs on
``clk_isp``; the flow's SDC budgets every scan port on ``clk_scan``, and the
ECO added only the pixel chains' functional budgets. It now adds the core
chains' too, before its second hold repair.

The second round. The first round's repair worked on estimated wires for
the 1,099 nets that it changed; its reroute moved cycle 4 from -29.9 to
-28.5 ps and opened the scan shift hold miss. A repair probe on the first
round's database with its own extraction reached +10.4 ps on cycle 4 with
11 Vt swaps, 7 up-sizings and 5 pin swaps, and fixed the hold miss with one
buffer. The second round is the same script (``ECO_NAME=eco2``) on that
database; it reads no router report, since the first round left no violation.

The window-ready inputs in the second round
-------------------------------------------

From the ECO's report (``build/caryatid_lb/eco2.rpt``), SS setup and FF hold
at each partition pin, before and after, estimated wires for the changed
nets:

.. code-block:: text

   win0_ready  setup   -6.7 hold  16.9 ps: hold buffer hold29860 taken out; now setup   11.7 hold   8.5 ps
   win1_ready  setup   10.7 hold  10.1 ps: kept; now setup   10.7 hold  10.1 ps
   win2_ready  setup   15.0 hold  12.4 ps: kept; now setup   15.0 hold  12.4 ps
   win3_ready  setup  -13.0 hold  22.6 ps: hold buffer hold30016 taken out; now setup    5.4 hold  14.2 ps
   win4_ready  setup   -2.2 hold  13.1 ps: hold buffer hold29930 taken out; now setup   16.2 hold   4.8 ps
   win5_ready  setup   -1.0 hold  18.1 ps: hold buffer hold30155 taken out, incremental route: GRT-0703; now setup   17.4 hold   9.8 ps
   win6_ready  setup   28.9 hold   0.1 ps: a BUFx6f_ASAP7_75t_L put in; now setup   11.1 hold   8.0 ps
   win7_ready  setup   15.7 hold   4.9 ps: kept; now setup   15.7 hold   4.9 ps

The incremental global route stopped on ``win5_ready``'s merged net with
GRT-0703 after the netlist change was made (a probe showed the same); the
ECO goes on past it, and the net is routed again with the others whose pins
changed.

The second round
----------------

``make caryatid_lb-eco2`` at aaf0185 (eight threads, 4,723 s, 36.6 GB at the
peak of its detailed route) on R19's first-round database: design repair put
8 buffers on 8 nets over the slew margin on the extraction; setup repair
resized 18 cells (11 Vt swaps, 7 up-sizings) and swapped pins on 5; hold
repair added 20 buffers, and 8 more with the functional scan budgets; the
window-ready step took out 4 hold buffers and put in 1. 47,584 cells stayed
locked, 78 nets lost their wires, and the detailed route ended with no
violation. ``make caryatid_lb-finish`` (409 s) wrote the final database.

Worst paths by class from the round's report, at SS in FULL for setup, the
partitions as their flow views, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - before the round (R19)
     - after the round (R20)
   * - cycle 1, setup SS / hold FF
     - +95.7 / +11.5
     - +91.9 / +11.5
   * - cycle 2, setup SS / hold FF
     - +93.8 / +37.0
     - +93.2 / +33.7
   * - cycle 3, setup SS / hold FF
     - +43.8 / +3.2
     - +46.3 / +8.9
   * - cycle 4, setup SS / hold FF
     - -28.5 / +94.0
     - +7.5 / +94.3
   * - input ports, setup SS / hold FF
     - -13.0 / +0.1 (with sign-off's budgets)
     - +9.3 / +1.5 (``win7_ready``)
   * - output ports, setup SS / hold FF
     - +205.5 / +56.7
     - +199.4 / +60.2
   * - all, hold FF
     - -6.7 (scan shift in the barrel)
     - +1.5

.. code-block:: text

   cycle 4 return register to partition   ss     setup       7.5  u_barrel.return_data[500]$_DFF_P_/QN -> u_port3/bank_ret[116]
   input ports                            ss     setup       9.3  win3_ready -> u_port3/win_ready
   all                                    ff     hold        1.5  win7_ready -> u_port7/win_ready
   router violations after the ECO: 0

``win7_ready`` kept no hold buffer (4.9 ps of hold before the round's
reroute); it reads +1.5 ps after it.

The top's sign-off run
----------------------

``signoff run signoff/caryatid_lb.toml --record -j 14`` on R20's final
database, from a worktree at d19d51c (the first run, at aaf0185, was stopped
after its structure check failed the unconnected ``hold30155``, and finish
was changed and run again). Worst slack of each timing session, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold
     - FF setup / hold
     - TT setup / hold
   * - FULL
     - +7.5 / +13.7
     - +233.0 / +2.4
     - +161.2 / +15.3
   * - PARK
     - +261.5 / +14.1
     - +486.3 / +2.6
     - +414.5 / +15.5
   * - SHIFT
     - +577.2 / +26.3
     - +723.9 / +8.0
     - +670.7 / +16.3

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5788 s
   PASS  parasitics   3 of 3 items passed, 5976 s
   PASS  electrical   19 of 19 items passed, 5978 s
   FAIL  slack        54 of 55 items passed, 5979 s
           fail pending/*: nothing fails under the pending row caryatid_lb:slack: remove the row
           note: timed by the project's Liberty views as given, not flat: lb_port
   PASS  corners      14 of 14 items passed, 5979 s

Every slack item passes; the one failure is R19's row in ``signoff/pending``,
which the run shows to be stale. The row has gone since (a1360a5), so this
run cannot give ``SIGNOFF PASS`` at its own commit; a run at a commit without
the row is the next step.

Own checks on the final netlists
--------------------------------

On R20's final top (d19d51c) with R17's final partition:

.. code-block:: text

   mode   corner check     WNS_ps      TNS_ps
   full   ss     setup      -52.8    -11025.1 FAIL
   full   ss     hold        -0.2        -0.2 FAIL
   full   ff     hold        -7.2       -58.3 FAIL
   park   ss     setup      237.4         0.0 pass
   park   ff     hold        -7.2       -58.7 FAIL
   shift  ss     setup      577.2         0.0 pass
   shift  ff     hold        -7.2       -55.1 FAIL
   full  ss  core      33487    522.2   127.2    -46.1  595/100 skew over 100
   full  ff  core      33487    325.8    86.6    -42.4  595/100 pass
   clock check caryatid_lb FAIL
   window clock timing PASS
   SCAN_SHIFT lb_port PASS, SCAN_SHIFT caryatid_lb PASS
   netlist: FOUR_STATE PASS: 5941 checks over 1.0 us after a 30 ns reset, 0 unknown
   MODE_SWITCH PASS: 3430 windows on 8 ports, 0 misses, 0 ports short, shortest phase 444.45 ps
   SLVT share PASS (0.0% at both levels)
   floorplan check: 14 passed, 0 failed

Flat setup is 14.3 ps better than R19's and still misses in the partitions'
return registers (``u_port4/u_read.ret_q[72]``); flat hold misses at FF on a
partition's output register into the buffer manager
(``u_port2/u_packer.bm_open`` into ``u_bm.g_camera[2].open``), where the flat
run clocks the partition's register 71 ps before the buffer manager's. The
sign-off run passes both through the views. The flat core clock skew at SS,
127.2 ps over both levels' registers, is over the 100 ps that the tree is
held to; the flow's figure after the tree, on estimated wires, was 90.4 ps.
The clock check ran in FULL only.

The partition's view against flat timing
----------------------------------------

R19's flat timing read cycle 4 38.6 ps worse than the sign-off run (-67.1
against -28.5 ps on the same return bit into ``u_port3``), and R19's record put
that down to the partition's hold buffers on ``bank_ret``. Those buffers are
inside the view's arc as well, so they do not explain it. Read side by side
(R19's sign-off report at SS in FULL, and ``build/checks/flat/full_ss.log``):

- the top's part of the path reaches the last repeater before the pin 9.1 ps
  later in the flat run (1471.9 against 1462.8 ps; the flat run reads the
  flow's extraction and takes the falling edge there, sign-off its own
  extraction and the rising edge);
- from that repeater to ``u_read.ret_q[12]``/D the flat run takes 146.8 ps,
  of which the sign-off run puts 10.3 ps on the wire to the pin; with 22.7 ps
  of setup and the register clocked 172.0 ps after ``u_port3/clk_core``, the
  part inside the partition comes to about -12.8 ps in the terms of a setup
  arc. The view (``lb_port_full_ss.lib``) gives ``bank_ret[12]`` a setup arc
  of -42.3 ps, about 29.5 ps kinder.

The arc is a single value, written with the pin's input slew at 0 ps (the
views are written without driving cells), while the top drives the pin at
41.6 ps, and the flat run's first stage inside the partition takes 49.0 ps
with the wire to it. Whether the rest comes from the clock latency that
``write_timing_model`` takes for a setup arc was not established. Sign-off
times the top with the views as given and does not judge them against the
layout (``signoff help levels``), so a top that passes sign-off can still miss
flat on every partition input; our flat timing is the check that sees it.

The partition's sign-off run
----------------------------

``signoff run signoff/lb_port.toml --record -j 3`` ran to its end on R17's
final database from a worktree at a57eaaa (6,118 s, beside the top's ECO
runs). Its figures equal the ones that ``runs/signoff.csv`` already held, so
the file did not change.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 3988 s
   PASS  electrical   19 of 19 items passed, 4070 s
   PASS  slack        45 of 45 items passed, 4070 s
   PASS  bench        17 of 17 items passed, 5071 s
   PASS  coverage     3 of 3 items passed, 5173 s
   PASS  constrained  26 of 26 items passed, 5297 s
   PASS  clocks       24 of 24 items passed, 5298 s
   PASS  drc          3 of 3 items passed, 5667 s
   PASS  gatesim      24 of 24 items passed, 5839 s
   PASS  mutants      2 of 2 items passed, 6118 s
   figures: ... setup_slack_ns=0.02128 hold_slack_ns=0.009962 timed_endpoints=27882 ...
   SIGNOFF PASS lb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Next fixes
----------

- Read the parasitics before the SDC in every stage after the tree (clock
  tree, global route and route at both levels), as the ECO now does, so that
  each stage's port budgets count from sign-off's register.
- Write the partition's views with the input slew that the top delivers at
  its pins, as the clock pins already are, and find the rest of the 29.5 ps
  by which ``bank_ret[12]``'s arc is kinder than the flat path; then the
  top's repair sees the partition as flat timing does.
- Balance the core clock on extracted wires over both levels: 127.2 ps of
  flat skew at SS against 100.
- A sign-off run of the top at a commit without the stale slack row, then
  ``make signoff`` from a fresh clone for release 1.0.

Not run
-------

``make handoff`` on R20's finals; the flat clock check in PARK and SHIFT; the
barrel proof (RTL unchanged since 7db8d4a). R19's route and first ECO round
were not run again with this round's ECO script, so a clean ``make`` would
give a different first round (its port budgets now count from sign-off's
register).

The run's end
-------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 9053 s
   PASS  routing      6 of 6 items passed, 9665 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lb_port: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... cell_area_um2=5519.7 power_mw=241.44 setup_slack_ns=0.007463 hold_slack_ns=0.002351 timed_endpoints=44476 ...
   SIGNOFF FAIL caryatid_lb (not signed off): 27 passed; failed: slack, levels

The partition's passing run was made in another build folder (a worktree at
a57eaaa), so the top's run found no run of lb_port on its GDS. ``make
signoff`` runs both levels in one build folder.
