R16: the partition rebuilt with clear gates, more hold margin and per-mode views
================================================================================

The partition was built again from synthesis at 98ffbf3 to 48ea8b7 with three
changes: every synchronous clear mapped to a final AND2 or OR2 on D (so that
the four-state run of the netlists keeps no unknown), a hold margin of 16 ps
in place of 8 in the clock tree and routing repairs, and timing views for each
sign-off mode beside the flow's view, all written on one thread from SDCs
without driving cells and with 40 ps of clock slew at the pins. The sign-off
run used the bench of 171664d, which adds the reset sweeps.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1546 s
   FAIL  bench        24 of 25 items passed
         fail run/test=park: ... win1_clk: low for 10212 ps inside a core reset, longer than 8 ns
   ERROR coverage     1 of 2 items passed  (run test=park does not pass)
   ERROR mutants      0 of 1 items passed  (run test=park does not pass on the RTL)
   FAIL  gatesim      22 of 24 items passed (test=park on the synthesized and final netlists)
   FAIL  goals        0 of 1 items passed: die_area_um2 5365.4 (at most 5300)
   SIGNOFF FAIL lb_port (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, goals

Two causes. The floorplan still sized the die from 58% starting utilization,
so the clear gates (18,029 cells against 17,223) grew it to 124.2 x 43.2 um,
over the outline that the specification fixed at freeze (5,300 um2). And the
top's bench now has a run that fails: a core reset that falls 1.2 to 3.9 ns
after ``core_clk_sel`` rises pauses the core clock for 8.4 to 11.1 ns inside
the reset, over the 8 ns that the interface allows (a miss of the clock
switch, listed in signoff/pending). The partition is tested where it stands,
in the top's bench, so both levels carry it.

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (R5 database)
     - R16
   * - setup slack, FULL, SS / FF (ps)
     - +21.7 / +150.4
     - +23.9 / +133.6
   * - hold slack, FULL, SS / FF (ps)
     - +13.8 / +3.5
     - +29.9 / +12.8
   * - setup slack, PARK / SHIFT, SS (ps)
     - +187.5 / +564.3
     - +145.5 / +606.1
   * - cells (synthesis) / placed / cell area (um2)
     - 17,223 / n/a / n/a
     - 18,029 / 24,691 / 3,601.5
   * - die (um)
     - 122.9 x 42.7
     - 124.2 x 43.2
   * - IR drop / power at TT
     - 0.16% / 6.79 mW
     - 0.18% / 6.91 mW
   * - core clock mean at SS, skew, port skew (ps)
     - 207.2, n/a, 10.4
     - 208.7, 22.5, 11.2

Hold at FF went from +3.5 to +12.8 ps with the larger margin, which leaves
room for the 4 to 6 ps that flat timing reads worse inside a partition. The
die is fixed at its frozen outline from 0aba9e3 on (``DIE_SIZE``), and the
partition is built again in R17.

The views' own reports at SS (flow view, extracted): clk_isp 3,786 sinks, mean
195.3 ps, skew 22.7 ps, slew 44.4 ps; FF mean 124.2 ps. The first views stage
wrote nothing (its mode list was defined inside the rule) and passed; the rule
now fails on a missing view.
