R4 and R5: the partition's clock tree and routing
=================================================

The placed partition of R3 was taken through its clock tree, timing repair
at SS and FF, global and detailed routing on M2 to M6, fill and GDS.

The tree was built with the clock wires estimated on M5. Figures from
``build/lb_port/cts.rpt``, estimated wires:

.. code-block:: text

   clock          corner  sinks   min_ps  mean_ps   max_ps  skew_ps  slew_ps
   clk_isp        ss       3788    205.2    214.9    223.0     17.8     42.0
   clk_isp        ff       3788    122.8    129.0    134.2     11.4     30.5
   clk_pix        ss        623    152.5    157.3    162.2      9.7     29.4
   clk_pix        ff        623     86.9     90.4     94.4      7.5     18.8
   win_clk port on clk_isp at ss: 214.9 ps

The core insertion of 215 ps is the partition's share of the 595 ps limit,
which leaves about 380 ps for the top's tree to the ``clk_core`` pins. The
forwarded ``win_clk`` leaves at the mean register arrival, as the interface
asks.

The tree left 686 hold misses (-28.3 ps at SS, -24.9 ps at FF), mostly on the
scan paths between neighbouring flops, since ``scan_en`` is left free in the
flow SDC. Repair at both corners cleared them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS
     - hold WNS SS
     - hold WNS FF
   * - after the tree, before repair
     - +36.0
     - -28.3
     - -24.9
   * - after repair
     - +36.0
     - +27.5
     - +5.9
   * - global route, after repair
     - +3.4
     - +26.7
     - +5.2
   * - detailed route, extracted
     - +24.3
     - +11.0
     - +3.9

Setup read 30 ps worse at global route than after the tree, with the worst
paths again from ``win_ready`` into the skid buffer's 302 load selects, and
came back once the routed wires were extracted. Detailed routing took
53 minutes on 8 threads and ended with no router violation.

The hold margin at FF (3.9 ps) is less than the 4 to 6 ps by which hold
inside a block has read worse in flat timing elsewhere, so flat timing of the
top may show hold misses inside the partitions. That is not checked yet,
because the top has no tree.
