R25 and R26: both levels rebuilt by make from a fresh clone of c91d352
=====================================================================

Release 1.0 is to come from one ``make signoff`` of a fresh clone at one
commit. R24, the signed-off top, is not such a build: its placement comes
from R19 and its route from R22, each made by an earlier commit's flow. We
cloned c91d352 into an empty folder and ran the targets of ``make signoff``
in its order, at the thread counts that it pins (10 for the partition, 8 for
the top, 12 for the top's detailed route), so that the build can go on by
stage across working sessions. R25 is the partition of that clone, R26 its
top.

The clone's build ran beside R24's ``--release`` run at the lowest priority,
with its processes set to be the first that the kernel's out-of-memory
handler kills. That happened once: the top's first detailed route reached
25 GB while the sign-off run held about 20 GB, and was killed 15 minutes in
(``Error 137``). Make restarted it from the saved global route once the
sign-off run had ended.

R25: the partition
------------------

``make lb_port-views`` and ``make lb_port-signoff`` rebuilt the partition in
49 minutes to its views (route 2,268 s on 10 threads). Synthesis, floorplan,
the grid and placement repeat R23 exactly, and the final netlist is R23's
(``8157b6efa987``). The detailed route is not repeatable on this machine:
6,327 of the 24,455 nets have other wires than in R23, with the same cells
in the same places. ``signoff run`` on the clone's files:

.. code-block:: text

   SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R23 (``--release`` run)
     - R25
   * - setup slack (ps)
     - +36.7
     - +36.4
   * - hold slack (ps)
     - +10.3
     - +11.0
   * - wire length (um)
     - 96,957
     - 96,940
   * - power (mW, estimate)
     - 6.729
     - 6.730
   * - worst static IR drop, VDD
     - 0.210%
     - 0.211%

R26: the top, so far
--------------------

Synthesis, floorplan and the grid repeat the top's earlier files exactly
(synthesized netlist ``33f6477245e4``). Placement starts from R23's abstract
and differs from R19's. At global route, after repair:

.. code-block:: text

   R26  ss: setup WNS -51.6 ps TNS -1047.4 ps, hold WNS 18.3 ps
        ff: setup WNS 213.6 ps, hold WNS -14.4 ps TNS -67.2 ps
        overflow 1 (M6), 29 before repair; wire 1,296,866 um
   R22  ss: setup WNS -51.4 ps TNS -1064.7 ps, hold WNS 20.4 ps
        ff: setup WNS 191.5 ps, hold WNS -1.0 ps
        overflow 1

The worst setup path is in cycle 4 (``u_barrel.return_data[778]`` into
``u_port0``), as in R22, and the worst hold at FF is a scan shift path
between two return registers. R22 went from the same figures through
detailed route and two ECO rounds to R24's +10.6 ps, so the same steps were
started on R26 without a change.
