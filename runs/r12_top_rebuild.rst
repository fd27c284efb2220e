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

Detailed routing (12 threads, up to 28 GB) passed pin access and converged in
63 minutes: 9,090 violations after the first pass, 1,188, 694, 33, then 8 and
finally 4, all shorts on M6 between ``net8566`` and the obstruction of
``u_port6`` (x 344.8 um, y 9 to 41 um). The finish stage then wrote the final
database with 2,908,540 fill cells, the netlist, the SPEF and the GDS with the
partition's GDS merged and the SRAM cell left empty.

.. code-block:: text

   router violations: 4

   class (extracted, after detailed route)   SS setup   SS hold   FF hold
   cycle 1 partition to request register      +307.7      +6.1      -0.6
   cycle 2 barrel to SRAM                      -77.4    +106.6     +30.5
   cycle 3 SRAM to return register             -12.2     -14.5     -13.5   (hold: scan_in[33] to bank_ret SI)
   cycle 4 return register to partition       +171.3    +165.1     +61.7
   input ports (win_ready)                     -39.1               -26.5

Four pins exceed the 320 ps slew limit (worst 394.7 ps at ``place21798/A``).
Our flat timing on the globally routed database, with estimated top wires and
the partition's SPEF, gave FULL setup -28.9 ps and hold -17.8 ps SS / -27.6 ps
FF, PARK hold -548.2 ps and SHIFT hold -513.4 ps (the causes named in the
pending rows).

No sign-off run of the top has been made on this database yet; it is the next
step, with an ECO stage for the four shorts, the slew and the setup misses.
