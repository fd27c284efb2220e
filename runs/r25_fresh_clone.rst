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
