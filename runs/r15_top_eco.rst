R15: the ECO on the routed top
==============================

``make caryatid_lb-eco`` (flow/eco_top.tcl, commit d44ef8a) on the routed R12
database, with the route's extracted parasitics for the nets it leaves alone,
on 8 threads. It took 83 minutes, 74 of them in the detailed route, with a
peak of 37.6 GB. The first two attempts were killed by the machine's memory
while a sign-off run shared it, and a third stopped in its second hold repair,
where the signoff SDC helper refuses to replace an input delay that has a
reference pin (the budgets are now added with ``-add_delay``).

Edits, in order:

- ``repair_design``: 8 buffers on 10 nets over the slew limit.
- ``repair_timing -setup`` (10 ps margin): 340 cells resized (117 up, 223 to
  a faster threshold voltage), 9 buffers to split loads, 7 cells cloned, 19
  pin swaps. Nets it changed had no parasitics during the repair (EST-0027).
- ``repair_timing -hold`` with the flow's budgets: 66 buffers; the second, with
  the FULL budgets of the pixel chains' scan inputs on their camera clocks
  added: 27 buffers.
- 47,428 cells that kept their master and place were locked around the
  legalization; 665 nets lost their wires and were routed again, with the net
  of the router's shorts.

The detailed route went from 3,489 violations after its first pass to 172 and
96, then 9, and 8 shorts on M6 from the sixth pass to the last, all on ``net8566``
over ``u_port6``, which ended as 4 markers as in R12: the net's driver sits in
the strip south of ``u_port6`` and its loads north of it.

Worst paths by class, extracted, before and after (ps):

.. list-table::
   :header-rows: 1

   * - class
     - check
     - R12
     - R15
   * - cycle 1, partition to request register
     - hold FF
     - -0.6
     - +9.7
   * - cycle 2, barrel to SRAM
     - setup SS
     - -77.4
     - -52.7
   * - cycle 3, SRAM to return register
     - setup SS
     - -12.2
     - +11.1
   * - cycle 3, SRAM to return register
     - hold SS (``scan_in[33]``)
     - -14.5
     - +27.0
   * - cycle 4, return register to partition
     - setup SS
     - +171.3
     - +171.4
   * - window inputs
     - setup SS (``win4_ready``)
     - -39.1
     - -38.7
   * - window inputs
     - hold FF (``win0_ready``)
     - -26.5
     - -26.6
   * - outputs
     - setup SS
     - +182.1
     - +181.9

Slew: 2 pins over 320 ps at SS (``u_barrel.g596/Y`` 326.7 ps,
``u_barrel.g786/Y`` 321.9 ps), against 34 in R12. The window inputs did not
move: hold repair could not add delay there without breaking setup at SS (see
R14). Figures rest on the typical-only SRAM model and are estimates.

.. image:: img/caryatid_lb_eco.png
