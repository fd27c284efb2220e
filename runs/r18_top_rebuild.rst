R18: the top rebuilt on the retimed barrel, with partition clock branches and clear strips
==========================================================================================

The first layout of the barrel change (8bb405a, with four return slot copies
a port from 7db8d4a), on the partition of R17 at its frozen outline, built
from synthesis at d55bccb (the stage scripts before their shared set-up of 24b33d4, which gives the same results) with: per-bank registers pulled by
cycle after global placement, the partitions off the builder's macro tree on
repeated branches with a buffer at each ``clk_core`` pin, the bank mux selects
on the SRAM tree, the leaf delays placed between each leaf and its registers,
the return registers' leaves 50 ps early, strips kept clear and a 10% slew
margin in repair.

Trials on the way
-----------------

Each trial ran the clock tree stage on a placement of this build, and each
found a cause that the next one removed.

.. list-table::
   :header-rows: 1

   * - trial
     - what the tree report showed
     - cause and fix
   * - first placement (no register pull)
     - cycle 4 -247.7 ps after the tree; 108 registers 100 ps after the others
     - return registers placed beside the bank mux, 170 um from the barrel: register pull. The late leaves hung under a branch buffer that also drove registers, so the leaf balance had delayed every leaf below it: delays now go between a leaf and its registers
   * - leaf balance legalized each pass
     - top registers 398 to 604 ps, skew 206 ps
     - the fixed target went stale after each legalization and the passes undid each other: one legalization before the balance instead
   * - register pull, return registers half way
     - cycle 4 +0.1 ps at placement, unchanged
     - the select tree of the return barrel, in series at the start of cycle 4 (review finding DR-17): four slot copies a port (7db8d4a), return registers 85% of the way to the barrel, their leaves 50 ps early
   * - oversized outline
     - lb_port 124.2 x 43.2 um, top 567.2 x 355.3 um, over the specification's die areas
     - the die grew from utilization with the clear gates: ``DIE_SIZE`` (0aba9e3)

Clock tree
----------

.. code-block:: text

   partition tree: 23 evening and 0 delay buffers, 3 delay buffers ahead of the registers,
     partition registers 479.9 ps against the top's 467.7 ps at SS
   SRAM tree: 118 evening and 0 delay buffers, pins 426.1 ps against a target of 418.7 ps at SS
   ss     insertion 496.6 ps, skew 88.6 ps over all registers, SRAM pins 40.7 ps ahead of the top's mean
   ff     insertion 320.9 ps, skew 75.6 ps over all registers, SRAM pins 31.2 ps ahead of the top's mean

The skew includes the bank mux selects, which run with the SRAMs 41 ps early
at SS, and the return registers, 50 ps early by useful skew. The partitions'
registers are 12 ps late at SS and 17 ps at FF against the top's mean,
estimated wires.

Cycles of the bank access
-------------------------

Worst setup at SS in FULL, in ps, from the path class report of each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle 1
     - cycle 2
     - cycle 3
     - cycle 4
     - design WNS
   * - R14 (R12 database, frozen barrel), extracted
     - +307.7
     - -77.4
     - -12.2
     - +171.3
     - -77.4
   * - R18 after the tree, before repair
     - +64.5
     - +163.8
     - +56.3
     - -122.0
     - -122.0
   * - R18 after the tree's repair
     - +64.4
     - +163.8
     - +56.3
     - -2.6
     - -2.6 (1 endpoint); hold -3.8 at FF (2)
   * - R18 at global route after repair
     - +50.0
     - +141.8
     - +6.6
     - -83.6
     - -83.6 (34 endpoints); hold +2.4 at FF
   * - R18 after detailed route, extracted
     - +40.1
     - +102.2
     - +74.7
     - -119.3
     - -119.3; hold -7.2 at SS, -6.9 at FF

Cycle 4 binds, as the review expected. The retiming moved the barrels' select
trees out of cycles 2 and 3, where they had cost R14 its setup, and into
cycles 1 and 4: cycles 1 and 2 together keep about the margin they had
(+228 ps after the tree against +230 ps in R14), but cycles 3 and 4 together
lost the select tree's delay and one more register, since the return select
no longer settles behind the SRAM read.

After detailed route the worst path starts at a return slot copy
(``u_barrel.return_slot[3]`` to ``u_port0/bank_ret[54]``): the select tree
binds cycle 4 even with four copies a port. The hold misses are scan shift
paths between barrel registers (``return_data[415]`` to ``return_data[328]``
SI). The window inputs pass through the views: +6.6 ps of setup at SS
(``win0_ready``) and +1.9 ps of hold at FF (``win4_ready``), against -38.7 and
-26.6 ps in R15.

.. code-block:: text

   router violations: 0
   cycle 4 return register to partition   ss     setup    -119.3  u_barrel.return_slot[3]$_SDFF_PN0_/QN -> u_port0/bank_ret[54]
   input ports                            ff     hold        1.9  win4_ready -> u_port4/win_ready
   u_barrel.g1026/B                      320.00  427.95 -107.95 (VIOLATED)

Routing
-------

Detailed route ended with no violation in 59 minutes on 8 threads (9,492
after the first pass, 763 after the third). No top cell stands between a
partition and the die edge with a load across it (the floorplan check's test,
which fails on R12's database, passes here with the M7 reserve free), and the
four M6 shorts of R12 and R15 are gone. Slew is not: 67 pins over 320 ps at
SS (428.0 ps worst), most on the barrel's select nets, since repair runs
before the global route that follows it and its 10% margin did not cover the
difference.

Own checks on the routed netlist
--------------------------------

For these, the top's netlist was written from ``route.odb`` (taps and fill
left out) and its route SPEF taken as the final files, with the final files
of R17 for the partitions; the ECO and fill have not run on them.

.. code-block:: text

   netlist: FOUR_STATE PASS: 5941 checks over 1.0 us after a 30 ns reset, 0 unknown, windows port 0 170, port 5 180
   full   ss     setup     -322.8    -22545.9 FAIL
   full   ss     hold        -7.2       -14.5 FAIL
   full   ff     hold        -8.1       -94.5 FAIL
   park   ss     setup      108.3         0.0 pass
   shift  ss     setup      579.9         0.0 pass
   flat timing FAIL

The four-state run passes on these netlists (top 73dfa132f5a8, partition
e3f5aa0f577c). Flat timing reads cycle 4 200 ps worse than the views: one hop
of 585 ps from the top's BUFx24 ``place18859`` into ``u_port0``, a net that
the slew repair left too long, and four hold buffers inside the partition on
``bank_ret[54]``, which the partition's 16 ps hold repair added against its
0 ps minimum input delay while the top's own hold on that path is +231.7 ps.

Not run
-------

The ECO stage, fill and GDS, the top's sign-off run, and the scan shift and
the gate-level mode switch on final netlists: the session ended with the
route. The next steps are the ECO (slew,
hold, setup on the routed database) and, for cycle 4, the select tree: more
return slot copies or their clock early with the return registers, and the
``bank_ret`` crossings on the upper layers.
