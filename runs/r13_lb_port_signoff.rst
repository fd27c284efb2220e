R13: the partition's full sign-off run with the stopped-clock bench
===================================================================

R9 left the partition OPEN on mutants, which the ``stopped_clock`` bench run
(commit c888eb6) then met in a ``--only mutants`` run. This run took the same
routed database (R5) and views, with the bench and configuration of 2427fa2,
through every check, with ``--record``.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 2222 s
   PASS  gatesim      24 of 24 items passed, 2664 s
   PASS  mutants      2 of 2 items passed, 2900 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lb_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

All 26 checks that apply passed. The 14 figures it wrote equal the committed
``runs/signoff.csv``, so the file did not change.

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
   * - core clock port skew, FULL (ps)
     - 10.4
     - 8.2
     - 7.2

- Mutants: 27 of 30 caught in the ``all`` draw (90%, bar 85%) and 18 of 20 in
  the control draw (90%, bar 70%); the survivors are listed in
  doc/verification.rst.
- Coverage: 99.1% of lines (437 of 441) and 99.0% of branches (207 of 209).
- IR drop 0.16% on VDD (1.09 mV) and VSS (1.11 mV), 6.79 mW on the workload
  at TT, core clock mean 207.2 ps at SS, clock slew 35.5 ps at TT (bound 60).
- DRC: 258 rules of the deck, no marker; the GDS holds every wire, via and pin
  of the database.

The partition's worst setup path at SS is ``win_ready`` into the skid
buffer's output registers (+21.7 ps): ``win_ready`` enables about 300 of them
through two buffers. Its worst FF hold path (+3.5 ps) is a scan shift path in
the window unit. Both bound what the top can give these paths (R14).
