R11: the top rebuilt on the track grid, stopped by the SRAM pins
================================================================

With the partitions stepped on the top's tracks (commit fabb37d) the top was
rebuilt from its floorplan. The partitions' pins now pass pin access.

.. code-block:: text

   corner  top registers      partition registers   SRAM pins          insertion  skew
   SS      461 / 474 / 489    450 / 466 / 483       447 / 451 / 454    489        39.2
   FF      277 / 291 / 310    290 / 311 / 337       273 / 275 / 278    337        59.9

The SRAM pins came 24 ps ahead of the mean at SS, not 50: the third delay
buffer overshot the target by 9 ps and legalization added 13 ps. After the
tree stage's repair with estimated wires, setup was +0.1 ps at SS, and hold
+4.2 ps at SS and -51.9 ps at FF on the ``win<i>_ready`` inputs.

.. list-table::
   :header-rows: 1

   * - path class
     - setup SS, first global route (3 passes)
     - setup SS after repair and the second route (15 passes)
   * - cycle 1, partition to request register
     - +248
     - +128
   * - cycle 2, barrel to SRAM
     - -81
     - -252
   * - cycle 3, SRAM to return register
     - -84
     - -160
   * - cycle 4, return register to partition
     - +193
     - +108
   * - win_ready inputs
     - -19
     - -17 (hold -84 at FF)

The second route cut the overflow from 113 to 75 gcells and left setup far
worse than before repair, so both routes now take three passes.

Detailed routing (12 threads) passed pin access and track assignment, then
stopped in its first pass with 45 maze failures:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clk_sram_43_net in worker of routeBox ( 151620 263340 ) ( 155610 267330 ).

Every failing net that could be looked up connects an SRAM pin, and the
router had warned 1,001 times that an SRAM terminal "has no pins on routing
grid". The SRAM's pins are 24 nm M4 squares, and with the north row at
181.17 um on the 0.27 um row grid they sat 18 nm off the M4 tracks. Commit
235e06c moves each SRAM row away from the centre by whole rows until its pins
are on the tracks (86.40 um and 181.44 um), and the top is rebuilt again (R12).
