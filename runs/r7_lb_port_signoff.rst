R7: the partition's first full sign-off run
===========================================

``signoff run signoff/lb_port.toml`` on the routed partition of R5 ended
SIGNOFF FAIL: 22 checks passed, among them slack, clocks, sdc, constrained,
electrical, routing, drc, lvs, grid, power and ir.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack FULL, SS / FF
     - +21.7 ps / +150.4 ps
   * - hold slack FULL, SS / TT / FF
     - +13.8 ps / +9.9 ps / +3.5 ps
   * - setup slack PARK, SS
     - +187.5 ps
   * - core latency, skew, port skew (SS)
     - 207 ps, 21.6 ps, 10.4 ps
   * - clock-pin slew at TT
     - 35.5 ps (limit 60)
   * - power on the workload
     - 6.79 mW (clock 1.82 mW)
   * - static IR drop
     - 0.16% (limit 1%)
   * - placed cells, utilization
     - 21,554, 68.4%
   * - router violations, DRC
     - 0, 0 beyond the stock block's markers

Bench, coverage and gatesim failed in that run because the bench then held the
first switch to ``clk_park`` after a core reset to 12 ns, and the partition's
design file gave ``clk_scan`` no period. With the interface's 20 ns bound and
the clock's period set, those three passed on a rerun of the function checks.
Mutants stay at 25 of 30 (bar 26); the five survivors cannot be reached from
the top's ports and are listed in ``signoff/pending``. The record check waits
for a ``--record`` run.

The hold margin at FF (+3.5 ps) is below the 4 to 6 ps that flat timing takes
off a block's hold, so the next run repairs hold to about 12 ps at the route
stage. A full run against the current bench has not been made.
