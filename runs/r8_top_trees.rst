R8: the top's SRAM and scan clock trees, and global route in two passes
======================================================================

R6 left the SRAM clock pins on taps of the register tree, where they arrived
with the registers and spread over 245 ps, and left ``clk_scan``, ``clk_isp``
and ``clk_park`` unbuffered from their ports. In this run (commits 2ddf11e and
b30a26d) the tree stage builds three trees of its own besides the builder's
register tree:

- The SRAMs hang on a tree from the root, split in halves by position with a
  repeater every 60 um or less and one at each clock pin. The pins are evened
  and then delayed as a group so that they sit the specification's 50 ps
  ahead of the top registers' mean.
- ``clk_isp`` and ``clk_park`` get four repeaters each from the north edge
  down the centre channel to the clock switch.
- ``clk_scan`` reaches the scan mux through the south centre channel, and the
  partitions' ``clk_scan`` pins, which face the die edge, along the strips
  between the partition rows and the die edge. The eight pins are evened so
  that the partitions' pixel chains are clocked with the top's registers
  (635 ps against 636 ps from the port at SS). Hold repair now covers the scan
  ports.

The partition's insertion is read from its routed views' clock reports
(183.3 ps at SS, 116.3 ps at FF) instead of a setting.

.. code-block:: text

   corner  top registers      partition registers   SRAM pins          insertion  skew
   SS      455 / 468 / 480    450 / 466 / 483       426 / 429 / 432    483        32.8
   FF      275 / 287 / 306    290 / 311 / 339       260 / 262 / 264    339        63.6

The SRAM pins came 39 ps ahead of the mean at SS and 25 ps at FF, within
6 ps of each other. After the stage's repair with estimated wires, setup was
0.0 ps at SS, and hold was -3.3 ps at SS and -56.2 ps at FF, on the
``win<i>_ready`` inputs only (8 endpoints).

Global routing
--------------

The incremental route after repair stopped twice with GRT-0232 on the
overflow that remains at the west edge of ``u_port6`` (M3, x 288 to 300 um,
y 0 to 48 um), where the south centre channel meets the partition's side pins.
The stage now routes with three congestion passes for repair's parasitics,
repairs, and routes the repaired design again in full with fifteen passes. The
layer adjustment went from 0.25 to 0.15 because usage is about 11% and the
overflow was in single gcells.

.. list-table::
   :header-rows: 1

   * - path class
     - setup SS after the tree
     - setup SS at global route, before repair
     - setup SS at global route, after repair
   * - cycle 1, partition to request register
     - +238
     - +121
     - +38
   * - cycle 2, barrel to SRAM
     - +0.1
     - -270
     - -165
   * - cycle 3, SRAM to return register
     - 0.0
     - -135
     - -237
   * - cycle 4, return register to partition
     - +132
     - +67
     - +71
   * - win_ready inputs (hold, FF)
     - -56
     - -10
     - -81

Setup at SS is -236.7 ps with 327 failing endpoints after repair, and 75
gcells overflow. Global-route parasitics put the long nets between the
barrel and the eastmost and westmost banks (about 230 um) on M2 to M4 with
detours around the SRAM columns, which the placement estimate did not see: one
buffer in the worst cycle 2 path took 386 ps on a 58 fF net. The repaired
design's new buffers were routed the same way, so repair gained little.

The ``win<i>_ready`` hold miss follows from the partition's own margin
(13.9 ps at FF on that path alone) and from the partitions' registers
arriving 24 ps after the top's mean at FF while they are level at SS.

Detailed routing was started on this database although timing is not met, to
carry both levels through a first full sign-off run. Figures rest on
global-route parasitics and the typical-only SRAM model, so they are
estimates.
