R21: the partition's views as the top times them, and the return word's hold budget
===================================================================================

R20's top passed every slack item of sign-off through the partition's views,
while flat timing on the same finals missed FULL setup by 52.8 ps at SS (cycle
4, into ``u_port4/u_read.ret_q[72]``) and hold by 7.2 ps at FF
(``u_port2/u_packer.bm_open`` into ``u_bm.g_camera[2].open``). R21 finds why
the views are kinder, mends them, and rebuilds the partition with a hold
budget on ``bank_ret`` that takes the hold buffers out of cycle 4. The top was
not rebuilt in this run.

Causes, read on R17's partition
-------------------------------

Setup arcs. ``bank_ret[12]``'s setup arc in ``lb_port_ss.lib`` is -42.3 ps
(data falling). The partition alone, with the view's SDC at 0 ps input slew,
gives 135.9 ps from the pin to ``u_read.ret_q[12]``/D, 17.0 ps of setup and
179.3 ps of capture clock (early): with the 5% derates taken out, 129.4 + 17.0
- 188.7 = -42.3 ps, the arc to the last digit. So ``write_timing_model`` takes
every delay at its nominal value, while the top does not derate a check arc;
and it drives the pin at 0 ps, while the top's repeater gives it 41.6 ps, at
which the first hold buffer alone takes 15 ps more. With both, the arc is
-11.1 ps; flat timing reads about -12.8 ps.

Output arcs. The FF view gives ``bm_open`` 183.9 ps from ``clk_core`` for both
its arcs (one for each clock of the pin; the writer writes no earliest
change). The partition alone, at nominal delays and the 12 ps of clock slew
that R20's top gives at FF, reaches the pin at 177.6 ps at the latest and
170.6 ps at the earliest; the view was also written at 40 ps of clock slew.
OpenSTA then takes the first of arcs alike between two pins and drops the
rest: a second arc with the earliest values changed nothing until it came
first.

Clock slew at the partitions' clock pins on R20's finals, all eight: 19.3 to
19.7 ps at SS, 11.5 to 12.0 ps at FF, 14.1 to 14.5 ps at TT (the views took
40 ps).

Fix
---

- ``flow/view_arcs.tcl`` measures, in a session of its own for each view
  beside the writer's, each data input's worst setup and hold figure (data
  plus check less capture latency, from the pin's slack with 0 ps input delay
  on one clock at a time, the other clocks' registers cut) with the SDC's
  derates at 5, 20, 50 and 120 ps of slew and at the writer's state, and each
  output's latest and earliest arrival at nominal delays and the SDC's 5 fF.
  A path search from each pin gave the same figures at a hundred times the
  cost (14 minutes a view against 1 to 2).
- ``flow/view_arcs.py`` turns each setup and hold arc into a table over the
  data pin's slew, moved by the measured change at each slew, and moves each
  clock-to-output table to the measured arrival at 5 fF, the latest in the SS
  and TT views and the earliest in the FF view, where hold binds. It stops on
  any arc without figures, any figure without an arc and any arc kind that it
  does not know. The forwarded window clock ``win_clk`` keeps the writer's
  arcs.
- Each corner's views take the clock slew of R20's top (20, 12 and 14 ps).
- ``bank_ret`` gets a minimum input budget of 40 ps (``lb_port.common.sdc``,
  ``signoff/lb_port.toml`` at 4.5%, ``doc/specification.rst``). R17 had 487
  hold buffers in series behind the 128 ``bank_ret`` pins (four on 102 bits,
  about 110 ps at SS on ``bank_ret[12]``), put there at FF against a minimum
  of 0. R20's top delivers the earliest of the 1,024 bits 57.2 ps after the
  partition's mean register clock at FF (175.5 ps after ``clk_core``, mean
  118.3 ps; the SDC's comment rounds it to 60), and the top's sign-off times
  the partition's hold arcs on these pins.

The views against flat timing
-----------------------------

R20's top final with R17's partition, FULL, the flow's extraction, one corner
a session (``/tmp`` probes of ``report_checks``; the flat figures are
``verify/flat_timing.py`` on the same finals):

.. list-table::
   :header-rows: 1

   * - figure
     - written views
     - mended views
     - flat
   * - setup WNS at SS
     - +7.5 ps (sign-off)
     - -53.1 ps (TNS -7,992.5)
     - -52.8 ps (TNS -11,025.1)
   * - hold at FF, ``u_port2/bm_open`` into ``u_bm.g_camera[2].open``
     - +10.8 ps
     - -5.7 ps
     - -7.2 ps
   * - worst hold at FF
     - +2.4 ps (sign-off)
     - -5.7 ps (TNS -30.1)
     - -7.2 ps

The mended views read setup at SS within 0.3 ps of flat timing and hold at
FF within 1.5 ps on the path that flat timing reads worst. They read 3,000 ps
less setup TNS than flat timing; which endpoints differ was not read.

The rebuilt partition
---------------------

``make lb_port-views`` from the clock tree on at 686bbe6 (R17's placement;
cts 165 s, route 4,315 s and finish 30 s on 4 threads, views 291 s on 6):

.. code-block:: text

   timing after detailed route, extracted parasitics
   ss: setup WNS 38.2 ps TNS 0.0 ps, hold WNS 16.8 ps TNS 0.0 ps
   ff: setup WNS 142.0 ps TNS 0.0 ps, hold WNS 12.0 ps TNS 0.0 ps
   router violations: 0
   cells 24754, fill cells 49706

.. image:: img/lb_port_r21.png
   :width: 60%

Hold buffers in series behind the ``bank_ret`` pins: 62 (one on 62 bits, none
on 66), against 487. Hold buffers in all: 4,303 against 4,715. The abstract
LEF equals R17's, so the top's databases take R21 as they stand.
``bank_ret[12]``'s setup arc (data falling, 50 ps) is -92.4 ps, against
-3.2 ps in R17's mended view: 89 ps more for cycle 4 on that bit.

R20's top read through R21's mended views, before any work on the top:

.. code-block:: text

   ss: setup WNS -23.1 ps TNS -123.1 ps, hold WNS +13.7 ps  (win3_ready into u_port3)
   ff: setup WNS +202.2 ps, hold WNS -6.1 ps TNS -55.4 ps   (u_port3/bm_wr_ctrl[1] into u_bm)

Flat timing on the same pair (``verify/flat_timing.py --modes full --corners ss
ff`` from a worktree at 686bbe6 whose build folder holds R20's top finals and
R21's partition finals; the script's log folder fix came after):

.. code-block:: text

   mode   corner check     WNS_ps      TNS_ps
   full   ss     setup      -15.3     -1864.7 FAIL   win3_ready into u_port3/u_skid.win_data[75]
   full   ss     hold        -0.5        -0.5 FAIL
   full   ff     hold        -8.3      -100.1 FAIL   u_port3/u_packer.bm_wr_ctrl[1] into u_bm.g_camera[3].open_ctrl[1]
   park   ss     setup      238.4         0.0 pass
   park   ss     hold        -0.1        -0.1 FAIL
   park   ff     hold        -8.3       -98.1 FAIL

Against R17's partition the same finals gave -52.8 ps (TNS -11,025.1 ps) and
-7.2 ps. Cycle 4 no longer binds, flat or through the views; the views read
the worst hold at FF 2.2 ps kinder than flat timing and the window-ready setup
7.8 ps harsher. What is left at the top is ``win<i>_ready`` setup (the port's
buffer and the partition's own arc against the locked 40%) and hold at FF on
partition outputs into the buffer manager, which top hold buffers mend.
SHIFT was not run flat with R21 (PARK was, in a second run of the script).

Sign-off
--------

Release runs of R20 (top) and R17 (partition) in one build folder, from a
worktree at f92ea18, which has no pending row under either level. Both ran
with the written views, as at that commit:

.. code-block:: text

   signoff run signoff/lb_port.toml --release -j 6      (about 50 minutes)
   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... power_mw=6.8994 setup_slack_ns=0.02128 hold_slack_ns=0.009962 timed_endpoints=27882

   signoff run signoff/caryatid_lb.toml --release -j 9  (10,642 s to routing)
   PASS  slack        54 of 54 items passed, 5819 s
   PASS  levels       1 of 1 items passed, 0 s
           note: each lb_port counts with the 6.899 mW of its own run
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 296.63, recorded as 241.44 (within 4.83)
   SIGNOFF FAIL caryatid_lb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the top passed but the record. Its power row came from R20's
``--record`` run, whose build folder held no partition run, so the eight
partitions counted nothing; with the partition's run beside it they add
8 x 6.899 = 55.2 mW, and 241.44 + 55.2 = 296.6 mW (an estimate, on the typical
SRAM model). ``--release`` refuses ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"), so the row needs a
recording run first. R20's top is not signed off, and it would not be with
this commit's views either: read through them it misses FULL setup by
53.1 ps at SS, as flat timing does.

The rebuilt partition's own run, ``signoff run signoff/lb_port.toml -j 5``
from a worktree at 686bbe6 on R21's database (4,116 s):

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 6.739, recorded as 6.8994 (within 0.138)
   figures: ... cell_area_um2=3562 wire_length_um=96887 power_mw=6.739 setup_slack_ns=0.037208 hold_slack_ns=0.012232 ...
   SIGNOFF FAIL lb_port (not signed off): 27 passed; failed: record

Every check passed but the record, whose rows are R17's: R21 has 425 fewer
return-path hold buffers, 30 um2 less cell area and 2.3% less power, over the
record's 2%. Setup at SS is +37.2 ps (R17 +21.3 ps) and hold +12.2 ps (R17
+10.0 ps). A ``--record`` run on the same database followed, from the same
worktree at 686bbe6 (``-j 4``, 6,586 s, beside the top's rebuild):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3899 s
   PASS  mutants      2 of 2 items passed, 6586 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

R21's partition is signed off at 686bbe6; ``runs/signoff.csv`` holds its
figures (cell area 3,562 um2, power 6.739 mW, setup +37.2 ps, hold +12.2 ps).

The top rebuilt on R21 (R22), as far as it got
-----------------------------------------------

``make caryatid_lb-finish`` at 3dfae82 (R19's placement; the clock tree, global
route, route and both ECO rounds again, on R21's mended views; eight threads,
twelve for detailed route). Worst slack by class at SS against R19's at the
same stage, from the flow's reports:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle 1
     - cycle 2
     - cycle 3
     - cycle 4
     - input ports
   * - R19 at global route after repair
     - +70.1
     - +127.7
     - +3.6
     - -48.2
     - -24.0
   * - R22 at global route after repair
     - +97.6
     - +90.8
     - +41.6
     - -51.4 (``u_port0/bank_ret[45]``)
     - -28.0 (``win6_ready``)
   * - R19 after detailed route, extracted
     - +87.5
     - +92.9
     - +80.1
     - -54.5
     - -29.9
   * - R22 after detailed route, extracted
     - +108.7
     - +78.3
     - +94.4
     - -35.6 (``u_port0/bank_ret[45]``)
     - -14.7 (``win3_ready``)

After detailed route (5,126 s, 0 router violations; the stage now reads its
SDC after the extraction, so its port budgets count from sign-off's
register): hold at FF -14.6 ps on a cycle 3 path (``u_bank0.read_select[0]``
to ``u_barrel.return_data[126]``) and -6.8 ps on ``win1_ready``; three pins
over the 320 ps slew limit (347.9 ps at ``u_barrel.return_data[870]``/D).
R19 reached cycle 4 -28.5 ps and the inputs -29.5 ps after its first ECO
round and +7.5 and +8.2 ps after its second (through the written views);
R22's ECO rounds start 18.9 ps ahead on cycle 4, through views that read as
flat timing does. The first ECO round was running when this record was
written.

.. image:: img/caryatid_lb_r22_route.png
   :width: 80%

Cycle 4's worst bits at the top are those that had no hold buffer in the
partition even in R17, so they gain nothing from R21 and lose to the views'
derated arcs what the mends add; the ECO rounds work on them as before. The
tree after repair: insertion 499.9 ps and skew 90.5 ps over the top's
registers and the partitions' (through the views) at SS, SRAM pins 47.0 ps
ahead of the top's mean.

Next fixes
----------

- Finish the top on R21 (``make caryatid_lb-finish``: started at 3dfae82 on
  this session's machine; its clock tree and global route are done, see
  below), then a ``--record`` run of the top beside R21's partition run in one
  build folder, then ``--release`` on both.
- ``win<i>_ready`` setup at SS: the mended views read -23.1 ps on R20's top
  and flat timing -15.3 ps. The top's part is the port buffer and about
  20 ps of wire; the rest is the partition's own arc from ``win_ready``
  (211.5 ps of setup against its clock pin) and its registers' early clock
  at the top. Shorten the partition's path from ``win_ready`` or give the
  partitions' clock pins later arrival where hold allows.
- Hold at FF on partition outputs into ``u_bm`` (-8.3 ps flat): the top's hold
  repair now sees it through the FF view's earliest arcs.
- Mend the top's own hand-off Liberty as the partition's are mended.

Not run
-------

The top with R21: R20's top was only read through the new views and flat,
not rebuilt, so no top figure here is a sign-off figure. Flat timing with
R21's partition in SHIFT. The top's hand-off Liberty is still written by
``write_timing_model`` without these mends.
