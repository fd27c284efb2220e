R6: the top's clock tree and global route
=========================================

The placed top of R2b was given its core tree from the scan mux output, with
the partitions' views written from the partition's tree database (clock to
output about 312 ps, ``clk_core`` 10 fF). The builder ignores pin latency, so
the partitions' ``clk_core`` pins were balanced by hand: their macro tree was
lifted onto the root, and five BUFx12 ahead of the register tree bring the
partitions' registers (pin plus 215 ps) level with the top's. The 32 SRAM
clock pins were taken off the root before the tree and hung on taps chosen by
arrival afterwards.

.. code-block:: text

   corner  top registers      partition registers   SRAM pins          insertion  skew
   SS      503 / 519 / 552    492 / 510 / 531       327 / 518 / 572    552        60
   FF      304 / 317 / 343    317 / 331 / 356       194 / 320 / 361    356        52

Insertion and skew meet 595 ps and 100 ps at this stage with estimated wires,
but the SRAM pins arrive with the registers (1.3 ps ahead on average) instead
of about 50 ps early, and spread over 245 ps. Each SRAM's own buffer took
45 ps into the 25 fF clock pin, not the 25 ps assumed, and several SRAMs
shared one tap 50 to 80 um away.

.. list-table::
   :header-rows: 1

   * - path class
     - setup SS after repair
     - setup SS at global route
   * - cycle 1, partition to request register
     - +252
     - +226
   * - cycle 2, barrel to SRAM
     - +0.1
     - -63
   * - cycle 3, SRAM to return register
     - +0.2
     - -123
   * - cycle 4, return register to partition
     - +85
     - +153

Global routing (M2 to M7, the M7 reservation kept) left 466 overflowing
gcells after three congestion passes, mostly at the central column's east and
west edges where the barrel meets the SRAM rows, and in the south row's
middle channel where the centre pins arrive. Detailed routing was not started.

Every hold miss left (-1537 ps at SS) is a SHIFT path on the scan ports: the
top's ``clk_scan`` net is not buffered, has a 3.4 ns slew at the scan mux, and
reaches the partitions' ``clk_scan`` pins far from the core tree's arrival.

Next run: hang the SRAMs on a branch of their own taken from the root delay
chain about 50 ps early, buffer ``clk_scan``, ``clk_isp`` and ``clk_park`` from
their ports and balance ``clk_scan`` to the core tree at the partition pins,
route with the full congestion passes, and add soft blockages at the column's
edges if they still overflow. Figures here rest on estimated wires and the
typical-only SRAM model, so they are estimates.
