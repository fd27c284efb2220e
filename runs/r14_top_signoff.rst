R14: the top's first full sign-off run, on the routed R12 database
==================================================================

``signoff run signoff/caryatid_lb.toml -j 4`` on the routed, filled and
streamed top of R12 (flow of 235e06c, about 3 million cells with fill), with
the configuration of 86dfe85: six times the tools' time-outs, and the PARK and
SHIFT constraints of that commit, which the timing sessions read (they started
at 21:19 UTC, after the change). It took 3 h 1 min on four cores, without ``--record``.

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 6792 s
   FAIL  slack        41 of 54 items passed, 6793 s
   FAIL  constrained  25 of 26 items passed, 9067 s
   PASS  ir           2 of 2 items passed, 9730 s
   FAIL  routing      5 of 6 items passed, 10844 s
           fail rules/Short/M6: 4 ... inst:u_port6 and net8566 at 344.912 23.120 um ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for caryatid_lb: run once with --record, and commit it
   SIGNOFF FAIL caryatid_lb (not signed off): 25 passed; failed: routing, slack, electrical, constrained, record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, structure, rtl, equiv, bench (25 items), coverage,
placement, gatesim (24), lvs, grid, crossings, mutants, power (13), macros (11),
parasitics, corners, exceptions, clocks (15), sdc (42), drc, ir, levels and
goals. Its figures: 32,417 synthesized cells, die 199,400 um2, 5,551 um2 of
top cells, 1.196 m of wire, 294.2 mW, 43,900 timed endpoints, 18 exceptions
over 375 endpoints. The record check had no row to compare with, since the run
was made without ``--record``. The routing check found the 4 router shorts of
R12 on M6 between ``net8566`` and ``u_port6``'s obstruction.

- IR drop 1.68% on VDD (11.8 mV worst, bound 2%) with 294 mW in all, each
  partition counted at the 6.79 mW of its own run and each SRAM at the 3 mW of
  the specification's estimate, so the figure is an estimate.
- DRC: the deck ran on 411 of the die's 2,052 windows; no judged marker.
- LVS traced the GDS's metal to the cells' pins; the SRAMs are black boxes and
  the partitions are traced to their pins.

Misses, with their causes:

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - cause
   * - setup, FULL at SS
     - -77.4 ps, 237 endpoints
     - cycle 2, ``u_barrel.request_slot[1]`` to ``u_bank4.u_sram0`` ``wd_in[88]``:
       the slot select fans out over four buffers across the die (766 ps of data
       path), launched from one of the latest leaves of the register tree (800 ps
       with the late derate) to an SRAM pin clocked 62 ps ahead of the registers'
       mean at SS
   * - hold, FULL and PARK
     - -591.4 ps SS, -360.6 ps FF, about 300 endpoints
     - ``scan_in[4i+3]`` budgeted on ``clk_pix<i>`` into the partitions' pixel
       registers as their views time them on ``clk_scan``: the views cannot see
       the pixel mux's select, which test_mode holds; a crossing that no
       register makes
   * - hold, FULL and PARK, same clock
     - -47.5 ps SS
     - the same ports on ``clk_pix<i>``: the top's budget counts from the camera
       clock's port, the partition's pixel registers clock 100 ps after its pin
   * - output hold, SHIFT
     - -278.3 ps SS, 8 ports
     - ``scan_out[4i+3]`` launched by ``clk_pix`` in the views, budgeted on
       ``clk_scan``: the same view artefact
   * - hold, SHIFT
     - -12.4 ps SS (``scan_in[33]``), -18.9 ps FF (``win0_ready``)
     - short input paths; ``win0_ready`` is the window port of R12
   * - slew
     - 394.7 ps at ``place21798/A`` (bound 320), 34 pins at SS
     - long barrel nets left after the route
   * - constrained, SHIFT
     - 8 crossings ``clk_pix<i>`` to ``clk_scan``
     - the false path of 86dfe85 on the camera inputs in SHIFT, which the check
       wants bounded by ``set_max_delay -ignore_clock_latency``; taken out in
       2db9469

Bounding the view artefacts was tried next (bbc03b9: a set_max_delay of one
camera period with no hold check between ``clk_pix`` and ``clk_scan`` in every
mode). The sign-off's sdc check caps every set_max_delay at 888.9 ps, which
the 2.75 ns camera budget alone exceeds, and a false path alone fails
``constrained``, so 2db9469 took both out again and the SHIFT false path of
86dfe85 with them. The artefacts stay timed misses until the partition has a
view for each mode, written with test_mode held as the mode holds it.

Own checks on the same final netlists and SPEF (R12):

.. code-block:: text

   mode   corner check     WNS_ps      TNS_ps
   full   ss     setup      -77.4     -5962.3 FAIL
   full   ss     hold       -41.9      -222.8 FAIL
   full   ff     hold       -49.6     -1361.5 FAIL
   park   ss     setup      223.4         0.0 pass
   park   ss     hold       -43.0      -238.1 FAIL
   park   ff     hold       -50.5     -1413.0 FAIL
   shift  ss     setup      564.3         0.0 pass
   shift  ss     hold       -34.7      -153.9 FAIL
   shift  ff     hold       -51.1      -868.0 FAIL

   mode  cnr root      sinks   insert    skew sram_off   limits
   full  ss  core      33407    499.3    59.4    -39.2  595/100 pass
   full  ff  core      33407    335.5    53.8    -43.5  595/100 pass
   full  ss  pixel0..7   623    103.6     9.9        -   350/80 pass

Flat timing reads ``win0_ready`` into ``u_port0``'s skid registers 23 ps worse
at FF (-49.6 ps) than the top's run through the views (-26.5 ps): the views are
written with an ideal slew at ``clk_core``, and the top drives ``u_port0/clk_core``
over about 173 um of wire from one buffer (87.7 ps of wire delay at FF), so the
partition's first tree buffer switches later than the view assumes. The flat
clock check passes in FULL, PARK and SHIFT (SHIFT measured with ``scan_en``
free, since OpenSTA passes no edge through an ICG with SE at 1); the worst
clock slew, 274 ps at FF, is at that same pin's first buffer, and no SDC bounds
it. SLVT share 0% and the floorplan checks pass on both levels.

Clock arrivals on the routed top (from the ``clk_isp`` port, mean over the
barrel's 2,200 registers, the 32 SRAM pins and the 8 partition pins):

.. code-block:: text

   corner  wires      registers  SRAM pins  partition pins  partition registers
   SS      estimated  750.8      706.7      559.9           743.2
   SS      extracted  748.1      686.1      528.7           712.0
   FF      estimated  442.0      416.6      348.5           464.8
   FF      extracted  445.0      406.3      328.5           444.8

With extracted wires the partitions' registers run 36 ps ahead of the top's at
SS and level at FF, and the SRAMs 62 ps ahead at SS against the planned 50.
The tree was balanced at SS on estimated clock wires (M5); the partition
branches end in long unbuffered wires, whose delay is not that estimate's.

The ``win<i>_ready`` inputs fail both ways (setup -39.1 ps at SS on
``win4_ready``, hold -26.5 ps at FF on ``win0_ready`` in R12's own report):
the port sits over the partition's pin, so the top adds only its input
buffer. The partition needs the input 203.9 ps ahead of its clock pin at SS and
75.6 ps after it at FF (its views), and its own margins on that path are +24.3
ps setup and +14.1 ps hold (R13). The top's budget counts from the registers'
mean with the 5% late derate on a 790 ps clock path and no reconvergence credit,
against the partition pin's early-derated arrival; with the partitions 36 ps
early at SS that takes more than the partition's margin. A delay on the input
cannot serve both corners, so this wants the partition pins balanced on
extracted wires and more margin on ``win_ready`` inside the partition.
