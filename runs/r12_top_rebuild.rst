R12: the top on the track grid, with a short second global route
================================================================

The top was rebuilt from its floorplan with the SRAM rows on the M4 tracks
(commit 235e06c, rows at 86.40 um and 181.44 um) and the second global route
cut to three congestion passes.

.. code-block:: text

   corner  top registers      partition registers   SRAM pins          insertion  skew
   SS      461 / 472 / 485    450 / 466 / 483       426 / 429 / 431    485        35.6
   FF      279 / 290 / 313    290 / 311 / 337       260 / 262 / 264    337        58.7

The SRAM pins came 42.9 ps ahead of the registers' mean at SS and 28.3 ps at
FF. After the tree stage's repair, setup was -0.2 ps at SS and hold -52.5 ps at
FF, on the ``win<i>_ready`` inputs.

.. list-table::
   :header-rows: 1

   * - path class, setup at SS
     - R11 after repair and a 15-pass route
     - R12 before repair
     - R12 after repair and a 3-pass route
   * - cycle 1, partition to request register
     - +128
     - n/a
     - +234
   * - cycle 2, barrel to SRAM
     - -252
     - n/a
     - -40.6
   * - cycle 3, SRAM to return register
     - -160
     - n/a
     - -31.8
   * - cycle 4, return register to partition
     - +108
     - n/a
     - +184
   * - win_ready inputs
     - -17
     - n/a
     - -17.7 (hold -82.4 at FF)

At global route before repair setup was -73.0 ps with 381 failing endpoints,
and after repair -40.6 ps with 80, TNS -806 ps; 75 gcells overflow. The short
second route kept the repaired paths, which the 15-pass route of R11 had
detoured. Figures rest on global-route parasitics and the typical-only SRAM
model, so they are estimates.

Detailed routing (12 threads, up to 22 GB) passed pin access and ended its
first pass with 9,090 violations after 15 minutes.
The second pass had run 18 minutes without finishing when the run was stopped
at the end of the working session, so R12 has no routed database. The next
run starts the route stage again from this global route, and judges the
router's first passes before letting it run on. Each pass at this size takes
15 to 20 minutes on 12 threads and 22 to 27 GB.
