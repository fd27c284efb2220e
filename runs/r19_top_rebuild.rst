R19: the top rebuilt with early return slots, a slew limit at the partition pins and repeaters
================================================================================================

R18 ended with cycle 4 at -119.3 ps after detailed route. Its worst path
started at a return slot copy behind three leaf delay buffers (747 ps of clock
against about 700 for the return registers) and ended on a 399 ps wire into
``u_port0/bank_ret[54]`` with 1.2 ns of slew at the pin. Repair had never seen
that slew, because the partition's timing views carry no slew limit on their
pins. R19 rebuilt the top from the floorplan on the R17 partition (RTL
7db8d4a, flow bc08d10 and 321a1ae, eight threads to global route, twelve for
the route, eight for the ECO) with:

- the return slot copies among the early registers, each early register
  tapped off its leaf's delay chain on its own (a leaf of mixed registers
  used to follow its majority),
- ``set_max_transition 320`` on the design, so that a net into a partition
  pin is repaired like any other,
- repeaters at most 150 um apart on the top (``REPAIR_MAX_WIRE_UM``) and a 20%
  slew margin (the partition keeps 10% and no wire limit),
- setup repair without buffer removal on the top (``REPAIR_KEEP_BUFFERS``).

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - trial
     - what the report showed
     - cause and fix
   * - first placement with the wire limit
     - six pins over 320 ps after placement (589 ps at ``u_port0/bank_ret[12]``) on five nets
     - setup repair had removed five of design repair's repeaters (RSZ-0059, ``UnbufferMove``): ``-skip_buffer_removal`` on the top (321a1ae); the placement after it has none over the limit
   * - global route with ``-critical_nets_percentage 10``, and with ``-resistance_aware`` as well, from the same tree
     - first route -75.5 ps and -83.1 ps against -75.5 ps without; the run was stopped in its repair
     - no gain: kept out of the flow

Cycles of the bank access
-------------------------

Worst setup at SS in FULL, in ps, from the path class report of each stage
(the partitions as their views):

.. list-table::
   :header-rows: 1

   * - stage
     - cycle 1
     - cycle 2
     - cycle 3
     - cycle 4
     - window inputs
   * - R18 after detailed route, extracted
     - +40.1
     - +102.2
     - +74.7
     - -119.3
     - +6.6
   * - R19 after the tree, before repair
     - +74.9
     - +133.9
     - +67.1
     - -114.7
     - +34.3
   * - R19 after the tree's repair
     - +74.7
     - +133.9
     - +67.3
     - +0.1
     - n/a
   * - R19 at global route after repair
     - +70.1
     - +127.7
     - +3.6
     - -48.2
     - -24.0
   * - R19 after detailed route, extracted
     - +87.5
     - +92.9
     - +80.1
     - -54.5
     - -29.9
   * - R19 after the ECO, extracted
     - +95.7
     - +93.8
     - +43.8
     - -28.5
     - -29.5

After the tree the return slot copies no longer start the worst cycle 4
path, and after detailed route the worst path is 65 ps better than R18's.
It starts at a return slot copy again (``u_barrel.return_slot[81]`` to
``u_port0/bank_ret[106]``, -54.5 ps): its clock-to-output with 23 loads takes
129 ps and its buffer with 18 loads 79 ps, and the crossing to ``u_port0``
takes three repeaters (about 240 ps). The ECO's setup repair resized 450
cells and reached -29.9 ps on the estimate; its detailed route gave back
part of that (-28.5 ps on ``return_data[396]`` to ``u_port3/bank_ret[12]``).

The window-ready inputs now bind as often as cycle 4. ``win3_ready`` misses
setup by 29.5 ps at SS through the partition's flow view (12.9 ps through
its FULL view). Each input has two top buffers on its way to the partition
(the port buffer and a hold buffer, 36.6 ps at SS), and at FF the routed
database holds hold at these pins with 12.3 to 21.7 ps to spare, while each
buffer takes 8.3 ps there. So ``win3_ready`` could lose both buffers and
``win4_ready`` one, but the hold and setup windows of the worst ports do not
both close with any delay at the top: the partitions' registers run 5.4 ps
after the top's mean at SS and 12.5 ps at FF (estimated wires after the
tree), the wrong way round for an input that is budgeted from that mean.

Correction from R20: the flow view and the FULL view have the same arcs at
``win_ready``. The 17.6 ps between the flow's -29.5 ps and sign-off's -11.9 ps
came from the register that the port budgets count from, which the ECO picked
before reading its extraction (r20_top_eco2.rst). Likewise the 38.6 ps by
which flat timing reads cycle 4 worse than the views is not the partition's
hold buffers, which the view's arc holds too (same record).

.. code-block:: text

   router violations after the ECO: 0
   cycle 4 return register to partition   ss     setup     -28.5  u_barrel.return_data[396]$_DFF_P_/QN -> u_port3/bank_ret[12]
   input ports                            ss     setup     -29.5  win3_ready -> u_port3/win_ready
   all                                    ff     hold       -6.7  u_barrel.bank_addr[16]$_DFF_P_/QN -> u_barrel.bank_wdata[104]$_DFF_P_/SI

Clock tree
----------

.. code-block:: text

   leaves evened with 409 buffers: leaf means 334.4 to 405.4 ps
   partition tree: 23 evening and 0 delay buffers, 4 delay buffers ahead of the registers,
     partition registers 479.8 ps against the top's 474.4 ps at SS
   ss     insertion 499.5 ps, skew 90.4 ps over all registers, SRAM pins 46.9 ps ahead of the top's mean
   ff     insertion 325.2 ps, skew 79.2 ps over all registers, SRAM pins 35.3 ps ahead of the top's mean

Routing and electrical
----------------------

Global route ended with 3 overflowed gcells on M6 after repair (22 before),
detailed route with no violation in 53 minutes on 12 threads (8,769 after the
first pass, 775 after the third). After detailed route 2 pins were over the
slew limit (342.5 ps worst, against 67 pins in R18). The ECO (70 minutes on
8 threads) repaired 109 slew misses with 139 buffers, resized 450 cells for
setup and added 90 hold buffers, rerouted 1,099 nets and ended with no
router violation and no pin over the slew, capacitance or fanout limits in
its own report. Fill added 2,909,441 cells to the 71,144 of the final database.

Own checks on the final netlists
--------------------------------

On R19's final top (netlist, SPEF and database after fill) with R17's final
partition:

.. code-block:: text

   mode   corner check     WNS_ps      TNS_ps
   full   ss     setup      -67.1    -23016.4 FAIL
   full   ff     hold        -7.3      -132.5 FAIL
   park   ss     setup      217.8         0.0 pass
   park   ff     hold        -7.3      -133.5 FAIL
   shift  ss     setup      577.2         0.0 pass
   shift  ff     hold        -7.3      -113.8 FAIL
   MODE_SWITCH PASS: 3430 windows on 8 ports, 0 misses, 0 ports short, shortest phase 444.45 ps (bound 444.45 ps)
   netlist: FOUR_STATE PASS: 5941 checks over 1.0 us after a 30 ns reset, 0 unknown, windows port 0 170, port 5 180
   SCAN_SHIFT lb_port PASS
   SCAN_SHIFT caryatid_lb PASS
   floorplan check: 14 passed, 0 failed

Flat timing reads cycle 4 38.6 ps worse than the views (-67.1 against
-28.5 ps). Inside ``u_port3`` the return bit passes the partition's input
buffer and four hold buffers (146.7 ps at SS, 126.5 of them the hold
buffers) before ``u_read.ret_q[12]``: the partition's hold repair puts them
there against the 0 ps minimum input delay of its bank inputs, which the
specification's port budget sets. The flat hold misses at FF (-7.3 ps) are on
the buffer manager's ``open`` and ``open_width`` registers and on scan shift
paths in the barrel, in every mode. Flat timing against R18's routed netlist
read -322.8 ps.

The next fixes, in order of their figures: clock the partition's return
registers (``u_read.ret_q``) up to 30 ps early, inside the port skew allowance,
so that their hold needs fewer buffers at the 0 ps minimum input delay (about
127 ps of setup at SS back); take the window-ready inputs off the port buffers
and leave only the hold buffer that FF needs, measured per port; clock the
partitions a little later against the top's mean at FF. Each needs a rebuild
of the partition or the top's tree, which this run did not have time for.

Sign-off runs
-------------

``signoff run --record`` ran on the final databases at 3b00e55, the top's on
12 cores and the partition's (R17's database, now with the passing bench) on
3, side by side. Neither reached its end before the session closed, so neither
wrote its record. Up to then:

.. code-block:: text

   caryatid_lb: PASS lock size design equiv structure rtl bench coverage gatesim mutants
                grid lvs drc placement macros power parasitics corners
   FAIL  electrical   19 of 20 items passed, 7832 s
           fail pending/*: nothing fails under the pending row caryatid_lb:electrical: remove the row
   OPEN  slack        50 of 54 items passed, 7833 s
           fail setup/full/SS: -0.028517 ns (at least 0), u_barrel.return_data[396]$_DFF_P_/QN to u_port3/bank_ret[12];
             5 of 12350 endpoints miss, by 0.05577 ns in all
           fail hold/full/FF: -0.006701 ns (at least 0), u_barrel.bank_addr[16]$_DFF_P_/QN to u_barrel.bank_wdata[104]$_DFF_P_/SI;
             3 of 12334 endpoints miss
           fail hold/park/FF, hold/shift/FF: the same path, -0.006701 ns
   lb_port:     PASS lock placement grid size structure design lvs equiv routing crossings
                bench parasitics electrical slack corners power ir (17 checks, 5,621 s); none failed

The top's electrical check passes every item of its own and fails only on
the electrical row that ``signoff/pending`` still held at 3b00e55 (R18's 67
slew pins); the row has since gone. Its slack check reads the same paths as
the ECO's report: cycle 4 at -28.5 ps, then ``win3_ready`` at -11.9 ps (the
flow's report, with the scan paths free in the partition's flow view, read
-29.5 ps), and the scan shift hold miss at FF in every mode. The checks still
to come were clocks, IR, routing, crossings and the constraint checks at the
top, and coverage, mutants, gate-level runs, DRC, clocks and the constraint
checks in the partition.

Not run
-------

The flat clock check (``clock_skew.py``) and the window-clock check on R19's
finals were still running at the end and gave no figure; ``make handoff`` and
the barrel proof (RTL unchanged since 7db8d4a) were not run.
