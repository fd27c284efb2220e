R9: the partition's full sign-off run on the current bench
==========================================================

R7 judged the routed partition against a bench that the park run then failed
on. This run took the same database (R5) with the bench of 03a86c1 and the
configuration of 2ddf11e, through every check, with ``--record``.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2509 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row lb_port:record:run: remove the row
   SIGNOFF FAIL lb_port (not signed off): 25 passed; failed: record; open: mutants

Every other check passed, among them bench (16 items), gatesim (22), coverage
(99.1% lines, 99.0% branches), slack, clocks, electrical, routing, DRC, LVS,
grid, power and IR. The record check failed only on its stale pending row,
which is now removed. The 14 figures it wrote equal the committed
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, FULL (ps)
     - +21.7
     - +123.8
     - +150.4
   * - hold slack, FULL (ps)
     - +13.8
     - +9.9
     - +3.5
   * - setup slack, PARK (ps)
     - +187.5
     - +243.8
     - +270.4
   * - setup slack, SHIFT (ps)
     - +564.3
     - +671.3
     - +731.8

Core clock latency 207.2 ps and skew 21.6 ps, port skew 10.4 ps, IR drop
0.16% (1.11 mV), 6.79 mW on the workload, utilization 68.4% with taps, 0
router violations.

After this run the bench gained the ``stopped_clock`` run (commit c888eb6). A
``--only mutants`` run of the partition then caught 27 of 30 in the ``all``
draw and 18 of 20 in the control draw. A full run with that bench has not been
made, so the partition's verdict stays OPEN until the next one.
