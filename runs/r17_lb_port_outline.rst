R17: the partition at its frozen outline
========================================

R16's partition built again from the floorplan on, with the die taken from
``DIE_SIZE`` (122.904 x 42.660 um, the outline of R5) instead of from 58%
starting utilization (0aba9e3). Synthesis, the clear gates, the 16 ps hold
margin and the per-mode views are those of R16. Full sign-off run with
``--record`` and the bench of 171664d.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 977 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3096 s
   SIGNOFF OPEN lb_port (not signed off): 23 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Everything that the partition's layout decides passes, the outline too. The
four open checks all stand on one failing bench run, ``park`` (a core reset
across a clock switch pauses the core clock 8.4 to 11.1 ns inside the reset,
in the top's clock switch), listed in signoff/pending. The 14 figures went to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (R5 database)
     - R17
   * - die (um), area (um2)
     - 122.904 x 42.660, 5,243
     - 122.904 x 42.660, 5,243
   * - setup slack, FULL, SS / FF (ps)
     - +21.7 / +150.4
     - +21.3 / +133.5
   * - hold slack, FULL, SS / FF (ps)
     - +13.8 / +3.5
     - +23.4 / +10.0
   * - setup slack, PARK / SHIFT, SS (ps)
     - +187.5 / +564.3
     - +141.3 / +599.8
   * - placed cells, cell area (um2), utilization
     - n/a
     - 24,562, 3,592.0, 73.2%
   * - IR drop, power at TT
     - 0.16%, 6.79 mW
     - 0.18%, 6.90 mW
   * - core clock mean at SS, skew, port skew, clock slew at TT
     - 207.2 ps, n/a, 10.4 ps, 35.5 ps
     - 206.9 ps, 24.4 ps, 13.4 ps, 30.8 ps

Hold at FF is +10.0 ps against +3.5 ps in R13, which covers the 4 to 6 ps
that flat timing reads worse inside a partition. The partition holds 4,409
registers and 18,029 cells from synthesis; the clear gates and the larger
hold margin took utilization from 68.4% (R5) to 73.2% inside the same outline,
and routing stayed clean.
