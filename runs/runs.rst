Runs
====

Every figure below is at the SS corner (0.63 V, 100 C) in FULL at 888.9 ps
with 5% derates and 3% setup uncertainty. Placement figures use estimated
wires and ideal clocks; "hold" is measured from the clock tree on. Cells are
placed instances with taps and end caps counted apart. The records that follow
the table give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells (taps)
     - cell area (um2)
   * - R1
     - lb_port, depth 4
     - 586d80a
     - placement
     - +41.7
     - 0
     - n/a
     - n/a
     - n/a
     - 20,586 (720)
     - 3,369.9
   * - R2
     - caryatid_lb
     - 586d80a
     - placement
     - +1.0
     - 0
     - n/a
     - n/a
     - n/a
     - 44,630 (24,068)
     - 5,882.2
   * - R3
     - lb_port, depth 3
     - 7cf79ff
     - placement
     - +63.4
     - 0
     - n/a
     - n/a
     - n/a
     - 18,505 (604)
     - 3,017.3
   * - R2b
     - caryatid_lb, depth 3
     - 7cf79ff
     - placement
     - +0.6
     - 0
     - n/a
     - n/a
     - n/a
     - 44,272 (23,497)
     - 5,882
   * - R4
     - lb_port, depth 3
     - 7cf79ff
     - clock tree and repair
     - +36.0
     - 0
     - +27.5 (SS), +5.9 (FF)
     - n/a
     - n/a
     - see R3
     - see R3
   * - R5
     - lb_port, depth 3
     - d6bb768
     - detailed route, extracted
     - +24.3
     - 0
     - +11.0 (SS), +3.9 (FF)
     - 0
     - 0 router violations
     - see R3
     - see R3
   * - R6
     - caryatid_lb, depth 3
     - 7360588
     - clock tree, global route
     - -123
     - n/a
     - -1537 (SS, scan ports)
     - 466 gcells
     - not routed
     - 44,272 + 2,437 hold buffers
     - n/a
   * - R7
     - lb_port, depth 3
     - 7360588
     - full signoff run
     - +21.7
     - 0
     - +13.8 (SS), +3.5 (FF)
     - 0
     - 0 (18,649 stock markers)
     - 21,554 placed
     - 3,359.6

   * - R8
     - caryatid_lb, depth 3
     - 2ddf11e, b30a26d
     - clock tree, global route
     - -236.7
     - -14,446
     - -17.0 (SS), -81.4 (FF, win_ready)
     - 75 gcells
     - not routed
     - 47,355 movable cells
     - n/a
   * - R9
     - lb_port, depth 3
     - 2ddf11e
     - full signoff run, current bench
     - +21.7
     - 0
     - +13.8 (SS), +3.5 (FF)
     - 0
     - 0 (stock markers not judged)
     - 21,554 placed
     - 3,359.6
   * - R10
     - caryatid_lb, depth 3
     - b30a26d
     - detailed route, stopped at pin access
     - n/a
     - n/a
     - n/a
     - n/a
     - DRT-0073
     - see R8
     - n/a

   * - R11
     - caryatid_lb, depth 3
     - fabb37d
     - detailed route, stopped in its first pass
     - -252.3 at global route
     - -15,594
     - -17.6 (SS), -84.2 (FF, win_ready)
     - 75 gcells
     - 45 maze failures (DRT-0255)
     - n/a
     - n/a

   * - R12
     - caryatid_lb, depth 3
     - 235e06c
     - detailed route, fill, GDS
     - -77.4 extracted (-40.6 at global route)
     - n/a
     - -14.5 (SS), -26.5 (FF)
     - 75 gcells at global route
     - 4 router shorts
     - n/a
     - n/a

   * - R13
     - lb_port, depth 4
     - 2427fa2
     - full sign-off run of the R5 database: SIGNOFF PASS
     - +21.7
     - 0
     - +13.8 (SS), +3.5 (FF)
     - n/a
     - 0
     - n/a
     - n/a

   * - R14
     - caryatid_lb, depth 3
     - 86dfe85
     - full sign-off run of the R12 database: SIGNOFF FAIL
     - -77.4
     - -3,599
     - -591.4 (view artefact), -47.5 (SS, same clock)
     - n/a
     - 4 router shorts; no judged deck marker
     - 71,231 besides fill
     - 5,551

   * - R15
     - caryatid_lb, depth 3
     - d44ef8a
     - ECO on the routed R12 database, detailed route, extraction
     - -52.7
     - n/a
     - -26.6 (FF, win0_ready)
     - n/a
     - 4 router shorts
     - n/a
     - n/a

   * - R16
     - lb_port, depth 3
     - 48ea8b7
     - clear gates, hold margin 16 ps, per-mode views; full sign-off run: SIGNOFF FAIL (die 124.2 x 43.2 um over the outline; bench park)
     - +23.9
     - 0
     - +29.9 (SS), +12.8 (FF)
     - n/a
     - 0
     - 24,691 (612)
     - 3,601.5

   * - R17
     - lb_port, depth 3
     - 0aba9e3
     - R16 at its frozen outline; full sign-off run: SIGNOFF OPEN (bench park)
     - +21.3
     - 0
     - +23.4 (SS), +10.0 (FF)
     - n/a
     - 0
     - 24,562 (612)
     - 3,592.0

   * - R18
     - caryatid_lb, depth 3
     - d55bccb
     - barrel change, partition clock branches, clear strips; detailed route, extracted
     - -119.3 (cycle 4)
     - n/a
     - -7.2 (SS), -6.9 (FF), scan shift
     - n/a
     - 0 router violations
     - n/a
     - 6,219

   * - R19
     - caryatid_lb, depth 3
     - 321a1ae
     - early return slots, slew limit at the partition pins, 150 um repeaters; after the ECO, extracted
     - -29.5 (win3_ready), cycle 4 -28.5
     - n/a
     - -6.7 (FF), scan shift
     - 3 gcells after repair (M6)
     - 0 router violations
     - 71,144 (23,503)
     - 5,517.3 (taps and fill left out)
   * - R20
     - caryatid_lb, depth 3
     - aaf0185
     - R19 with a second ECO round on its extraction, sign-off's port budgets; extracted
     - +7.5 (cycle 4)
     - 0
     - +1.5 (FF, ``win7_ready``)
     - n/a (incremental)
     - 0 router violations
     - 71,178 (23,503)
     - 5,519.8 (taps and fill left out)
   * - R21
     - lb_port, depth 3
     - 686bbe6
     - R17's placement with a 40 ps hold budget on ``bank_ret`` and mended views; SIGNOFF PASS (``--record``)
     - +37.2
     - 0
     - +12.2
     - n/a
     - 0
     - 24,754 (fill left out)
     - 3,562.0
   * - R22
     - caryatid_lb, depth 3
     - 3dfae82
     - R19's placement rebuilt on R21's views; detailed route, extracted (ECO rounds not finished)
     - -35.6 (cycle 4)
     - n/a
     - -14.6 (FF, cycle 3)
     - n/a
     - 0 router violations
     - n/a
     - n/a
   * - R23
     - lb_port, depth 3
     - f4f17e1
     - rebuilt from the floorplan with 75 ps setup and 35 ps hold margin on ``win_ready`` (flow SDC); SIGNOFF PASS (``--record``)
     - +36.7
     - 0
     - +10.3
     - n/a
     - 0
     - 24,865 (fill left out)
     - 3,570.7
   * - R24
     - caryatid_lb, depth 3
     - f47ec60
     - R22's detailed route with R23's views; two ECO rounds and finish; flat timing passes in all modes; ``SIGNOFF PASS caryatid_lb`` (30 passed) in a ``--release`` run at c91d352
     - +10.6 (cycle 4)
     - 0
     - +7.8 (FF)
     - n/a
     - 0 (drc 3 of 3)
     - 48,002 (sign-off's count)
     - 5,534.3
   * - R25
     - lb_port, depth 4
     - c91d352
     - fresh clone through make; same netlist as R23, other detailed wires; ``SIGNOFF PASS lb_port`` (28 passed), again under the release bars at 6a008e8 and in ``make signoff`` at 1e56951
     - +36.4
     - 0
     - +11.0
     - n/a
     - 0
     - 24,261 (sign-off's count)
     - 3,570.7
   * - R26
     - caryatid_lb, depth 3
     - c91d352, e2fbba7 (second ECO round), 6a008e8 (sign-off)
     - fresh clone through make on R25; detailed route with 0 router violations (-54.0 ps), two ECO rounds (-29.8 ps, then +10.4 ps) and finish; ``SIGNOFF FAIL caryatid_lb`` under the release bars: clocks (one leaf at 64.9 ps at TT against 60 ps), levels and record (the partition's run started beside the top's)
     - +10.4 (sign-off, cycle 4)
     - 0
     - +4.4 (sign-off, FF, ``win7_ready``)
     - 1 (global route)
     - 0 (drc 3 of 3)
     - 47,982 (own count)
     - 5,530.9
   * - R27
     - caryatid_lb, depth 3
     - 31a18b0 (flow), 1e56951 (``make signoff``)
     - R26's second ECO round with the clock-leaf ECO (one leaf split, 69.9 to 26.1 ps of clock-pin slew at SS), 0 router violations, and finish; ``make signoff`` at 1e56951 (R25's sign-off again, then the top's): ``SIGNOFF PASS caryatid_lb`` (30 passed) under the release bars; the release 1.0 database
     - +9.7 (sign-off, cycle 4)
     - 0
     - +4.6 (sign-off, FF, PARK, ``win7_ready``)
     - n/a
     - 0 (drc 3 of 3)
     - 47,983 (sign-off's count)
     - 5,531.1
   * - R28
     - lb_port, depth 4
     - fee543a
     - rebuilt by make on a new machine through its views; final netlist and database R23's (``8157b6efa987``, ``458a3c26a36b``), the detailed route repeated exactly
     - +36.4 (R25's sign-off on the same netlist)
     - 0
     - +11.0
     - n/a
     - 0
     - 24,261
     - 3,570.7
   * - R29
     - caryatid_lb, depth 3
     - 4de9eba
     - release 1.0's tree on R28's placement with the report by register group; stopped by the tree stage's new window check at 90.8 ps estimated skew (85 ps target)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R30
     - caryatid_lb, depth 3
     - 4de9eba
     - new tree (late leaves on their own branches, no register on the SRAM tree, 25 ps useful skew): 53.8 ps estimated skew; global route after repair -62.3 ps (cycle 4)
     - -62.3 (global route)
     - -1,433.2
     - +0.3 (FF)
     - 0 (global route)
     - n/a
     - n/a
     - n/a
   * - R31
     - caryatid_lb, depth 3
     - e31eb34
     - R30's tree with repair margins of 60 ps at the tree and 20 ps at global route, M4 at 12% in global route; detailed route with 0 router violations (-32.0 ps, flat skew 76.8 ps at SS on its extraction); first ECO round with 0 router violations; second round, clock-leaf ECO, finish and sign-off not run yet
     - +5.9 (first ECO round, ``win4_ready``; cycle 4 +9.0)
     - 0
     - +0.9 (first ECO round, FF)
     - 1 (global route)
     - 0 (router)
     - n/a
     - n/a
   * - R32
     - lb_port, depth 3
     - 19074de
     - the read engine one line ahead (c89ee6f); rebuilt by make from RTL through its views; detailed route with 0 router violations, extracted; SIGNOFF FAIL (27 passed, ``rtl`` failed on flop names)
     - +13.9
     - 0
     - +3.8 (FF)
     - n/a
     - 0 (router)
     - 24,936 (fill left out)
     - n/a
   * - R33
     - caryatid_lb, depth 3
     - 19074de
     - the buffer manager counting written lines (19074de), with R32; R31's flow from synthesis; detailed route with 0 router violations, extracted; the first ECO round stopped at DRT-1231 (a scan pin without access point)
     - -15.2 (cycle 4)
     - n/a
     - -3.1 (FF)
     - 1 (global route)
     - 0 (router)
     - n/a
     - n/a
   * - R34
     - lb_port, depth 3
     - 377d5d0
     - R32 with the tracking arrays packed; through its views; ``make lb_port-signoff`` (``--release``): SIGNOFF PASS, 28 passed
     - +38.1 (sign-off)
     - 0
     - +7.2 (sign-off)
     - n/a
     - 0 (router), drc 3 of 3
     - 25,001 (fill left out)
     - 3,598.1 (sign-off)
   * - R35
     - caryatid_lb, depth 3
     - 8889fc8
     - the top on R34; R33's flow with the ECO's detailed route in sessions of its own (the first round routed at its second attempt, after DRT-1231); both ECO rounds, the clock-leaf ECO and the finish, 0 router violations; SIGNOFF PASS (30 passed) at 68f18dd, release 1.1
     - +12.6 (sign-off, SS)
     - 0
     - +0.4 (sign-off, FF)
     - 6 (global route)
     - 0 (router)
     - 70,796 (finish)
     - n/a
   * - R36
     - lb_port, depth 3
     - 440aa7e
     - R34 rebuilt from RTL on a new machine in a clean worktree, through ``make lb_port-signoff``: final netlist and database equal to R34's; SIGNOFF PASS, 27 passed (lock not applicable there); at a83b5a3 in the repository's checkout SIGNOFF PASS, 28 passed
     - +38.1 (sign-off)
     - 0
     - +7.2 (sign-off)
     - n/a
     - 0 (router), drc 3 of 3
     - 25,001 (fill left out)
     - 3,598.1 (sign-off)

.. toctree::

   r1_first_synthesis
   r4_lb_port_clock_tree
   r6_top_clock_tree
   r7_lb_port_signoff
   r8_top_trees
   r9_lb_port_signoff
   r10_top_pin_access
   r11_top_route_sram_pins
   r12_top_rebuild
   r13_lb_port_signoff
   r14_top_signoff
   r15_top_eco
   r16_lb_port_rebuild
   r17_lb_port_outline
   r18_top_rebuild
   r19_top_rebuild
   r20_top_eco2
   r21_partition_views
   r23_ready_margin
   r25_fresh_clone
   r28_clock_window
   r32_reader_ahead
   handoff_models
