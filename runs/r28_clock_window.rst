R28 to R31: the core clock inside one window
============================================

Release 1.0 signed off with the core clock's flat skew at 134.6 ps at SS
against 100 ps. Its own dump of every register clock pin put the cause on
three groups that the flow set apart: the bank mux's select registers,
clocked with the SRAMs about 85 ps early, the return registers, clocked 50 ps
early by useful skew, and the request registers behind the long-wire buffers
of the tree, which every other leaf was then delayed to meet. These runs
rebuild both levels on a new machine and change the top's tree at those
causes.

R28: the partition on a new machine
-----------------------------------

``make lb_port-views`` at 10 threads (synthesis 31 s, placement 35 s, tree
189 s, detailed route 2,886 s, finish 35 s, views 212 s) gave the final
netlist ``8157b6efa987`` and the final database ``458a3c26a36b``, both R23's.
The detailed route repeated R23 exactly here, where R25, on the previous
machine, repeated its netlist with 6,327 nets wired otherwise.

The top's synthesized netlist is R27's (``33f6477245e4``). Its grid,
global placement and placement came out the same at 4 and at 8 threads
(``b1047a225fbc``, ``df216927b81e``, ``ace1a64c5041``). A stray ``make -p``
had run them at the default 4 threads beside the 8-thread run; they were run
again at 8 threads, which gave the same files. Each stage's line in
``runtime.txt`` now carries its output's hash, so that two builds can be
compared stage by stage.

R29: release 1.0's tree on this placement
-----------------------------------------

The tree stage of 1.0 (select registers on the SRAM tree, 50 ps of useful
skew, every leaf evened to the latest) run on R28's placement, with the new
report by register group. The stage now stops when its estimated skew
exceeds 85 ps, and it stopped here:

.. code-block:: text

   leaves evened with 401 buffers to 395.1 ps: leaf means 333.3 to 405.1 ps at SS
   ss     top return               1120    425.5    435.6    449.7
   ss     top select                 16    410.4    422.8    435.9
   ss     top request              1144    474.2    487.3    501.3
   ss     partition registers         8    453.7    473.5    491.9
   ss     insertion 501.3 ps, skew 90.8 ps over all registers
   clock network: 1018 buffers, 237.7 um2, 0.473 mW at SS
   Error: cts_top.tcl, 687 skew 90.8 ps at ss over the tree's target of 85 ps

R27 read 134.6 ps flat after extraction, so the estimate at the tree stage
was 44 ps short on that build.

R30 and R31: the new tree
-------------------------

A dump of the builder's leaves before evening showed the latest 23 leaves in
the die's corners, the buffer manager's camera registers beside the corner
partitions (``u_bm.g_camera[*]``), behind long-wire buffers on nets of 99 to
165 um, at 379 to 393 ps against a median of 297 ps. The new stage gives
the leaves later than the 80th percentile branches of their own from the root,
repeated every 60 um, and evens the others to that percentile. No register
joins the SRAM tree, and the return registers are 25 ps early.

.. list-table:: tree stage, estimated wires, same placement
   :header-rows: 1

   * - figure
     - R29 (1.0's tree)
     - R30 and R31
   * - skew over all registers, SS / FF (ps)
     - 90.8 / 78.5
     - 53.8 / 49.0
   * - insertion at SS (ps)
     - 501.3
     - 492.4
   * - leaf delay buffers
     - 401
     - 73
   * - clock buffers, area
     - 1,018, 237.7 um2
     - 559, 130.6 um2
   * - clock network power at SS
     - 0.473 mW
     - 0.286 mW

R30 repaired to 0 ps after the tree, as every top build had, and lost
99 ps on cycle 4 to global route (-62.3 ps after its repair, with cycle 3 at
-25.6 ps now that the select registers launch with the others). The worst
path showed the cause: three ``BUFx3`` repeaters of 88 to 118 ps each on the
crossing to ``u_port7``, and a slot copy's buffer with 37 loads. The tree
stage's repair only reached them with a margin, so R31 repairs to 60 ps
there and to 20 ps at global route:

.. list-table:: worst setup at SS in FULL (ps), path class report
   :header-rows: 1

   * - stage
     - cycle 1
     - cycle 2
     - cycle 3
     - cycle 4
     - window inputs
   * - R30 after the tree's repair
     - +86.3
     - +151.9
     - +36.3
     - 0.0
     - +7.3
   * - R30 at global route after repair
     - +76.3
     - +139.7
     - -25.6
     - -62.3
     - +12.5
   * - R31 after the tree's repair
     - +86.3
     - +151.9
     - +56.1
     - +52.9
     - +7.3

Global route of R31 was run three times:

- three passes after repair, as before: -8.1 ps (2 endpoints), hold +1.6 ps
  at FF, skew 59.1 ps at SS, but 31 gcells of one M4 row in the barrel one
  track over,
- ten passes: no overflow, but cycle 4 at -69.8 ps from detours,
- three passes with M4 keeping 12% of its tracks back instead of 15%, as the
  router advises (GRT-0704): one gcell over, setup -29.9 ps (cycle 4), hold
  -6.5 ps at FF (3 endpoints), skew 73.6 ps at SS. One leaf of the return
  registers reads 525.1 ps against 505.4 ps in the first.

The third went on to detailed route.

Detailed route of R31
---------------------

``make caryatid_lb-route`` (12 threads, 4,721 s; the first pass left
9,546 violations, the last none) read on its extraction:

.. code-block:: text

   router violations: 0
   cycle 1 partition to request register  ss     setup      91.3
   cycle 2 request register to SRAM       ss     setup      72.5
   cycle 3 SRAM to return register        ss     setup      22.6  u_bank5.read_select[0] -> u_barrel.return_data[666]
   cycle 4 return register to partition   ss     setup     -32.0  u_barrel.return_data[407] -> u_port3/bank_ret[23]
   input ports                            ss     setup      -2.9  win0_ready -> u_port0/win_ready
   cycle 3 SRAM to return register        ff     hold       -7.3  u_barrel.return_data[308] -> u_barrel.return_data[303]/SI
   ss     insertion 523.4 ps, skew 75.3 ps over all registers, SRAM pins 65.1 ps ahead of the top's mean

R26 read -54.0 ps of setup at the same stage, with 50 ps of useful skew and
the select registers on the SRAM tree.

The flat clock check (``verify/clock_skew.py caryatid_lb --database
build/caryatid_lb/route.odb --modes full``), with the route's extracted SPEF
put in place of the placement estimate that the script writes for a routed
database that is not final, and the partition's final netlist and SPEF, gave
over all 33,487 register clock pins:

.. list-table:: core clock, FULL, flat over both levels (ps)
   :header-rows: 1

   * - build
     - insertion SS
     - skew SS
     - skew FF
     - SRAM pins ahead, SS
   * - R27 final (release 1.0)
     - 525.5
     - 134.6
     - 90.9
     - 59.1
   * - R31 route, placement estimate of the top's wires
     - 494.2
     - 54.8
     - 48.6
     - 43.6
   * - R31 route, extracted
     - 523.4
     - 76.8
     - 66.4
     - 51.9

The late end is one subtree of the builder's tree, the four leaves under
``clkbuf_4_9_0_clk_core``: the return registers there read 505 to 523 ps at
SS and were not clocked early, since at the tree stage those leaves stood at
the target. Estimated, they were inside the window, and global route with
M4 at 12% moved them (525.1 ps against 505.4 ps with 15%). Without them the
extracted skew would be about 62 ps. The early end is the return registers
of the other leaves and the partitions' earliest registers, both at about
448 ps.

.. figure:: img/caryatid_lb_r31_route.png

   R31 after detailed route (``flow/layout_image.py`` on the route's DEF):
   the barrel between the SRAM rows at the centre, the buffer manager's
   camera registers beside each partition.

First ECO round of R31
----------------------

``make caryatid_lb-eco`` (8 threads, 5,298 s) repaired 111 slew misses with
159 buffers, resized 25 cells for setup (20 of them to a faster threshold
voltage only; its repair read -2.9 ps, on ``win0_ready``, which no cell of
the top can mend) and added 64 hold buffers, then rerouted with no router
violation. On its own extraction:

.. code-block:: text

   router violations after the ECO: 0
   cycle 1 partition to request register  ss     setup      91.7
   cycle 2 request register to SRAM       ss     setup     108.5
   cycle 3 SRAM to return register        ss     setup      62.6  u_bank5.read_select[0] -> u_barrel.return_data[655]
   cycle 4 return register to partition   ss     setup       9.0  u_barrel.return_data[752] -> u_port3/bank_ret[112]
   input ports                            ss     setup       5.9  win4_ready -> u_port4/win_ready
   all                                    ff     hold        0.9  u_barrel.bank_wdata[742] -> u_barrel.bank_wdata[360]/SI
   ss     insertion 523.8 ps, skew 79.5 ps over all registers, SRAM pins 65.4 ps ahead of the top's mean
   ff     insertion 339.3 ps, skew 67.1 ps over all registers, SRAM pins 41.9 ps ahead of the top's mean

The flat clock check on the round's database, with the round's extracted
SPEF swapped in as for the route, reads the core clock at 523.8 ps insertion
and 81.0 ps skew at SS, and 339.3 ps and 67.1 ps at FF, the same in FULL and
PARK (SRAM pins 51.4 ps ahead at SS). That leaves 19 ps under the limit,
against the 11 ps that the flat skew moved between two builds of 1.0.

Every bank-access cycle keeps setup margin at SS after one round, where R26
needed two to reach +10.4 ps, and with half the useful skew. The second
round, the clock-leaf ECO, the finish and sign-off were not run in this
session.

.. figure:: img/caryatid_lb_r31_eco.png

   R31 after its first ECO round (``flow/layout_image.py`` on the round's
   DEF).
