Verification
============

Caryatid-LB is verified by its self-checking testbench, which checks every
window against a model of the stream, and by the installed ``signoff``
command, which runs that bench on the RTL and the netlists beside equivalence,
crossing, timing and layout checks. Our own scripts in ``verify/`` cover the
rest.

Mutants
-------

The sign-off tool draws mutants of the RTL and runs the testbench on each. On
the partition the bench caught 25 of 30 in the last full run (lb_port sign-off
on the routed database, the bench before the ``stopped_clock`` run). With
``stopped_clock`` it catches 27 of 30 in the ``all`` draw and 18 of 20 in the
control draw, from a ``--only mutants`` run of the partition's configuration.
That run catches the two survivors in the reset handshake (``u_reset.wr_hold``
held at 1, and the FIFO's empty test on ``wr_gray_core``), which let the core
side leave the hold while a stopped pixel clock still held old writes.

We judged five survivors unobservable at the ports. Reading the RTL gave
these reasons, and no bench run confirms them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - why no port can see it
   * - ``lines_q - 1`` constant bit, ``setup_reach >= lines_q + 2`` at 0 (lb_read_engine.sv 117, 119)
     - both change ``below`` only for rows 0 to 2, which read lines up to the centre line, and ``bm_lines`` always covers the centre line
   * - ``answer_wait[1]`` at 0 (lb_read_engine.sv 124)
     - ``line_go`` comes 6 cycles after a release instead of 8, and the top updates its answers within 4, so the entry register is already current
   * - ``line_go`` at 0 in the ``row_count`` clear (lb_read_engine.sv 347)
     - at every line end each row has made exactly ``frame_width`` reads and pops, so ``row_count`` is already 0
   * - ``bm_release`` constant bit (lb_read_engine.sv 453)
     - the raised release comes only with ``bm_hold``, and the top ignores every event while ``bm_hold`` is 1

Simulation scripts
------------------

Three simulations cover the scan shift through every chain, a four-state run
in which no control output may stay unknown after reset, and the gate-level
clock switch of requirement 14 (DR-9). Each writes its scratch files under
``build/verify/``, prints one closing line, and exits non-zero on a miss and
on anything it cannot run (a missing file or tool, a crash, a time-out).

They share ``verify/gate_netlist.py``, which prepares a netlist for simulation.
A database (``.odb``) is first written out as Verilog by OpenROAD. The kit
ships Verilog models of the R flavour only, so every L and SL cell is mapped to
its R twin in the scratch copy, and physical-only cells are dropped. Every run
binds our SRAM model ``sim/fakeram_256x128.v``, never the platform's, which
ORs each write into the stored word (DR-6).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - simulator
     - cell models
     - use
   * - Icarus
     - the kit's UDP models, read where they lie
     - four-state runs and the partition's scan shift
   * - Verilator
     - written by Yosys from the kit's Liberty, plus a latch model of the ICG
       cells, whose Liberty carries no function
     - two-state from random values, for the whole chip, which Icarus runs at
       about six core cycles a second

At zero delay a flop behind a clock gate or a longer buffer chain sees its
clock edge in a later delta cycle than the flop that feeds it, and captures the
new data. We saw this in Icarus with four buffers on a gated clock. Icarus
runs therefore wrap every flip-flop with 10 ps from clock to output, while
every combinational cell, and so every clock path, stays at zero delay.
Verilator updates the flops only after the clock logic has settled, so it needs
no delay.

Scan shift
~~~~~~~~~~

``verify/scan_shift.py`` reads the chain order from the flow's
``scan_chains.rpt`` and checks that each ``scan_in`` bit has a chain, that
every listed flop is a scan flop of the netlist, and that every scan flop is on
a chain. It then shifts with ``test_mode`` (``scan_mode`` at the partition),
``scan_en`` and ``clk_scan``, while the functional clocks keep running at
450 MHz, so that a scan mux letting one of them through would corrupt a chain.

- A pseudo-random stream enters every ``scan_in`` bit for the longest chain's
  length plus 128 cycles.
- Every ``scan_out`` bit must give its stream back after exactly the chain's
  length in the report, inverted when that length is odd (each SDFH stage
  inverts). On a miss the script finds the length and polarity that the output
  does fit, or reports the chain as broken.
- After each of the last eight cycles every flop of the level's own chains is
  read by name, which names the first wrong flop.

The partition runs on Icarus and the top on Verilator. At the top the 32
partition chains are checked at the top's pins and the top's two chains flop
by flop.

.. code-block:: sh

   python3 verify/scan_shift.py                     # lb_port, then caryatid_lb, from place.odb
   python3 verify/scan_shift.py lb_port --port build/lb_port/cts.odb

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``verify/four_state.py`` runs ``verify/four_state_tb.sv`` on Icarus against the
RTL (3 us) and the synthesized netlists (1 us). Every flop starts unknown,
every input is driven from time 0, and all resets are held for the
specification's minimum of 30 ns with every clock running. Ports 0 and 5 then
carry camera traffic. From the rise of the resets, at every change and every
falling ``clk_isp`` edge, none of these may be unknown: ``win<i>_valid``,
``win<i>_frame_start``, ``win<i>_line_end``, ``win<i>_clk``,
``stat_overrun``, ``stat_parity``, ``stat_core_park``, and in every partition
``bank_req[137]`` and the ``bm_`` outputs, read by hierarchical name.
``scan_out`` is left out, because the chains are defined only in test mode. A
run in which a traffic port sends no window fails too.

Mode-switch simulation
~~~~~~~~~~~~~~~~~~~~~~

``verify/mode_switch.py`` builds ``verify/mode_switch_tb.sv`` on Verilator
with the top's netlist and eight instances of the partition's netlist, at zero
delay. Time runs in whole ticks of 10 fs, so both ``clk_isp`` phases are
exactly 444.45 ps. All eight cameras send frames of 5 to 7 lines of 10 or 20
pixels for 1.6 us, and ports 2 and 6 take three windows in four. The core
clock goes from FULL to PARK after a quarter of that time and back after a
half. After three quarters ``core_clk_sel`` is raised for 1.2 ``clk_isp``
periods, the shortest select that the synchronizer is sure to see, so the
switch to PARK is reversed while it is under way (DR-8).

The script finds the output net of ``u_clock_root.u_scan_mux.u_ao`` in the
top's netlist (``clk_core`` in every netlist so far) and the enable nets of
both clock gates of the switch. From the end of reset the run fails on:

- a high or low phase of that net shorter than 444.45 ps,
- both gate enables high at once,
- a switch that does not reach ``stat_core_park`` within 200 ns, or no
  ``clk_park`` phase in PARK or in the reversal,
- a window, taken on ``win<i>_clk``, that differs from the one computed from
  the pixels sent with border replication, or has a wrong
  ``win<i>_frame_start`` or ``win<i>_line_end``; the windows are checked in
  raster order, so a lost, repeated or extra window is a miss,
- a port that has not delivered every window of every frame, and
- a ``stat_overrun`` or ``stat_parity`` bit set at the end.

.. code-block:: sh

   python3 verify/mode_switch.py                    # synthesized netlists
   python3 verify/mode_switch.py --top build/caryatid_lb/final/caryatid_lb.odb \
       --port build/lb_port/final/lb_port.odb

The model is rebuilt only when a netlist or the bench changes, so runs with
other plusargs (``+corrupt_pixel``, ``+glitch``, ``+traffic_ns=N``,
``+reversal_ps=N``) take seconds.

Fail checks
~~~~~~~~~~~

Each check was seen to fail on a bad input. The netlist edits were made on
scratch copies under ``build/verify/demo/``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - script
     - bad input
     - outcome
   * - scan shift
     - ``SI`` of chain 1, position 700 (``u_packer.queue_entry[0][86]``),
       tied to 0 in the partition's netlist
     - chain 1 broken, 63 of 129 output bits wrong; first wrong flop at
       position 700
   * - scan shift
     - ``SI`` of chain 2, position 301 taken from the input of position 300,
       which leaves the chain one flop short
     - chain 2 fits 1,262 flops, true, against 1,263 in the report; first wrong
       flop at position 301
   * - four-state
     - ``+force_x``: the hold register of port 5 (``u_reset.core_hold``)
       forced unknown for 2 ns, 200 ns after reset
     - ``bm_hold`` of port 5 unknown from 230.7 ns, 10,049 unknown samples,
       no window from port 5
   * - mode switch
     - ``+corrupt_pixel``: camera 3 sends one pixel of frame 1 with bit 0
       flipped, while the checker keeps the value it meant to send
     - 25 windows of port 3 wrong, exactly those that hold the pixel
   * - mode switch
     - ``+glitch``: one ``clk_isp`` high phase cut to 344.45 ps
     - high phase of 344.45 ps at 500.9 ns
   * - mode switch
     - the top's netlist with the ``clk_isp`` gate's enable tied high
       (``.ENA(1'b1)`` on ``u_clock_root.u_switch.u_gate_isp.u_icg``)
     - both legs enabled in PARK, low phases of 54.45 ps, no ``clk_park``
       phase at the mux output

Results
~~~~~~~

Netlists are named by the first 12 hex digits of their SHA-256, as the
scripts print them. Times are wall-clock on a shared machine and include
writing the netlist from the database and building the model.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 30 12

   * - script
     - netlist
     - simulator
     - result
     - time
   * - scan shift
     - ``lb_port/place.odb`` (dfed175883d5)
     - Icarus
     - PASS, 4 chains of 1,262, 1,263, 1,263 and 623 flops
     - 149 s
   * - scan shift
     - ``lb_port/cts.odb`` (02aba504258d)
     - Icarus
     - PASS, the same chains behind the clock tree
     - 131 s
   * - scan shift
     - ``caryatid_lb/place.odb`` (77965da49053) with ``lb_port/place.odb``
     - Verilator
     - PASS, 34 chains, the top's own of 1,551 and 1,552 flops
     - 357 s
   * - four-state
     - RTL of ``design.json``
     - Icarus
     - PASS, no unknown control in 3 us, 600 and 733 windows on ports 0 and 5
     - 29 s
   * - four-state
     - ``caryatid_lb/synth`` (4a42a92735b2) with ``lb_port/synth``
       (37dc8b9079cd)
     - Icarus
     - FAIL, see below
     - 246 s
   * - mode switch
     - ``caryatid_lb/synth`` (4a42a92735b2) with ``lb_port/synth``
       (37dc8b9079cd)
     - Verilator
     - PASS, 3,430 windows on 8 ports, shortest phase 444.45 ps, 7 ``clk_park``
       phases in the reversal
     - 215 s
   * - mode switch
     - ``caryatid_lb/synth`` (4a42a92735b2) with ``lb_port/cts.odb``
       (02aba504258d)
     - Verilator
     - PASS, as above
     - 468 s
   * - mode switch
     - ``caryatid_lb/final`` (d2137528ca0e, R12) with ``lb_port/final``
       (65cbf52f0758, R5)
     - Verilator
     - PASS, 3,430 windows on 8 ports, 0 lost, shortest phase 444.45 ps,
       4,331 ``clk_isp`` and 618 ``clk_park`` phases, both legs never enabled
       together
     - 362 s
   * - mode switch
     - ``caryatid_lb/final`` (fb2a05e3560f, after the ECO, R15) with
       ``lb_port/final`` (65cbf52f0758, R5)
     - Verilator
     - PASS, 3,430 windows on 8 ports, 0 lost, shortest phase 444.45 ps
     - 315 s
   * - scan shift
     - ``caryatid_lb/final`` (d2137528ca0e, R12) with ``lb_port/final``
       (65cbf52f0758, R5)
     - Verilator
     - PASS, 34 chains, 1,680 shift cycles
     - 322 s
   * - four-state
     - ``caryatid_lb/final`` (d2137528ca0e, R12) with ``lb_port/final``
       (65cbf52f0758, R5)
     - Icarus
     - FAIL, the same unknown as on the synthesized netlists: ``stat_parity``
       of port 0 unknown from 309.8 ns, no window from ports 0 and 5, 68,716
       unknown samples in 1 us
     - 315 s

The four-state run on the netlists fails on an unknown that the hardware does
not have. Synthesis mapped the next state of ``u_read.row_next[4][0]`` in the
partition to ``(Q | a) & !(Q & b)``. During the hold ``a`` is 0 and ``b`` is 1,
so the flop is cleared in hardware, but in simulation ``Q & !Q`` stays unknown
while ``Q`` is. The first read of port 0 after reset (304 ns) then carries an
unknown address bit, our SRAM model corrupts the whole macro as the platform's
does, and ``stat_parity`` of port 0 is unknown from 309.8 ns, ``bank_req[137]``
from 311.6 ns and ``win0_valid`` from 319.6 ns. Port 5 follows 100 ns later.
Every other flop of port 0 still unknown after the reset is unknown in the RTL
run too (data words, FIFO entries and column flags, which are loaded before
use). The RTL run passes, and the mode-switch run, which starts from random
values, delivers every window. The netlist run stays a miss until that flop's
reset is mapped to a gate that blocks the unknown.

All three simulations have run on the final netlists of both levels (top R12,
partition R5).

Flat timing
-----------

The sign-off command times each level alone, and at the top each partition is
its timing model. ``verify/flat_timing.py`` times the chip flat in OpenSTA
instead. The top's netlist is linked with the partition's netlist, which serves
all eight copies. The top's SPEF is read once and the partition's SPEF once for
each copy (``read_spef -path u_port<i>``). Until the final netlists and SPEF
exist, the script writes a netlist and estimated wire parasitics from the
latest database of each level (route, then clock tree, then placement) into
``build/checks/flat/``.

Each mode and corner gets a session of its own (``verify/flat_timing.tcl``),
which reads:

- the flow's SS or FF libraries (``SS_LIBS``, ``FF_LIBS``) and the SRAM's
  Liberty, which has only a typical view and stands in at both corners, so SRAM
  paths are estimates,
- ``constraints/caryatid_lb.<mode>.sdc`` after setting ``clock_tree_built``,
  so that every clock is propagated,
- the partition's crossing bounds for each copy. The top's SDC sees a
  partition only as its model, so the synchronizer first stages and FIFO words
  inside each copy are bounded by one ``clk_isp`` period with no hold check,
  as the partition's own constraints bound them.

Setup is judged at SS, and hold at SS and FF, in FULL, PARK and SHIFT. The
check fails on a negative WNS, on any driver left without parasitics, and on a
session that stops early or prints an error. The top's bound on the camera
resets ends at the partition pins (``u_port<i>/rst_pix_n``), which are no
endpoints in a flat netlist, so OpenSTA warns (1551) and the first-stage bound
inside the copy covers the whole path from the pad.

.. code-block:: sh

   python3 verify/flat_timing.py
   python3 verify/flat_timing.py --modes full --corners ss --top build/caryatid_lb/cts.odb

Clock insertion and skew
------------------------

``verify/clock_skew.py`` measures each clock tree from its scan mux output.
The sinks are the register clock pins in the fanout of that pin. Each sink's
arrival is taken midway between its early and late arrival, so that the 5%
derates cancel, and the root's arrival is subtracted. Insertion is the latest
sink and skew the spread between the earliest and the latest. SRAM clock pins
are kept apart, and the offset of their mean from the registers' mean is
reported without a limit.

.. list-table::
   :header-rows: 1
   :widths: 14 40 24 11 11

   * - tree
     - root
     - sinks
     - insertion
     - skew
   * - core
     - ``u_clock_root.u_scan_mux.u_ao/Y``
     - registers of the top and of all partitions
     - 595 ps
     - 100 ps
   * - pixel
     - ``u_port<i>/u_pix_mux.u_ao/Y``
     - pixel registers of that partition
     - 350 ps
     - 80 ps

Both trees are measured in FULL and PARK at SS and FF. There are two runs:

- ``python3 verify/clock_skew.py caryatid_lb`` runs the flat sessions above
  with the measurement added. It needs a top database with a clock tree and
  fails while the top is only placed.
- ``python3 verify/clock_skew.py lb_port`` runs OpenROAD on the partition's
  own database. The pixel figures are complete there, because the pixel trees
  stay inside the partition. The core figures count from the ``clk_core`` pin
  and leave out the top's share, so only their skew is judged (a partition over
  100 ps cannot meet the limit flat).

``--database`` names another database of the level.

SLVT share
----------

``verify/vt_share.py`` counts the standard cells of each level by the flavour
suffix of their masters (``_SL``, ``_L``, ``_R``). It reads the final database,
or else the latest of route, clock tree and placement. Taps, fill and end caps
are left out by their LEF class, and macros too. SLVT must be at most 35% of
the cells at each level, and a master without a flavour suffix fails the
check.

Fail checks of the physical scripts
-----------------------------------

Each script was run once on a bad input, and each failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - script
     - bad input
     - result
   * - flat timing
     - the top's placed database, which has no clock tree
       (``--top build/caryatid_lb/place.odb``)
     - FULL at SS: setup WNS -6337.1 ps, hold WNS -5343.6 ps, from 17.0 ns of
       clock network delay on the unbuffered top clock net. FAIL in every mode
       and corner.
   * - flat timing
     - a database that does not exist (``--top build/checks/none.odb``)
     - ``FAIL flat timing cannot run: no caryatid_lb database at
       build/checks/none.odb``
   * - clock skew
     - a copy of the partition's placed database, which has no clock tree
       (``lb_port --database build/checks/no_tree.odb``)
     - pixel insertion 355.8 ps and skew 198.1 ps at SS, core skew 1580.7 ps.
       FAIL.
   * - clock skew
     - the top's placed database (``caryatid_lb --database
       build/caryatid_lb/place.odb``)
     - ``FAIL clock check cannot run: the top has no clock tree yet``
   * - SLVT share
     - the partition's clock tree database with two cells in five swapped to
       their SL twins by the script below
     - ``lb_port`` 40.0% SLVT, over 35%. FAIL.

The SLVT input was written by this OpenROAD script:

.. code-block:: tcl

   read_db build/lb_port/cts.odb
   read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
   set index 0
   foreach inst [[ord::get_db_block] getInsts] {
     set twin [[ord::get_db] findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
     if {$twin ne "NULL" && [incr index] % 5 < 2} { $inst swapMaster $twin }
   }
   write_db build/checks/vt/slvt_swap.odb

Results of the physical scripts
-------------------------------

After the top's ECO (R15, final netlist and SPEF of ``make caryatid_lb-finish``
at d44ef8a), flat timing at commit 9e6c991:

.. code-block:: text

   mode   corner check     WNS_ps      TNS_ps
   full   ss     setup      -52.7     -3536.6 FAIL
   full   ss     hold       -26.5      -127.0 FAIL
   full   ff     hold       -48.8     -1216.0 FAIL
   park   ss     setup      225.2         0.0 pass
   park   ss     hold       -29.1      -165.8 FAIL
   park   ff     hold       -50.2     -1289.6 FAIL
   shift  ss     setup      564.3         0.0 pass
   shift  ss     hold       -19.8       -56.4 FAIL
   shift  ff     hold       -49.5      -673.7 FAIL

On the final netlists and SPEF of both levels (top R12, partition R5), run
at commits 86dfe85 (flat timing, FULL and PARK clocks, SLVT, floorplan) and
541d668 (SHIFT clocks, measured with ``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, FULL
     - setup -77.4 ps SS (barrel to SRAM), hold -41.9 ps SS and -49.6 ps FF
       (``win0_ready`` into ``u_port0``'s skid registers), FAIL
   * - flat timing, PARK
     - setup +223.4 ps SS, hold -43.0 ps SS (``scan_in[33]``) and -50.5 ps FF, FAIL
   * - flat timing, SHIFT
     - setup +564.3 ps SS, hold -34.7 ps SS and -51.1 ps FF, FAIL
   * - flat core clock, every mode
     - 33,407 sinks; 499.3 ps and 59.4 ps at SS, 335.5 ps and 53.8 ps at FF;
       SRAM pins 39.2 ps ahead at SS and 43.5 ps at FF, pass
   * - pixel clocks
     - 103.6 ps, 9.9 ps at SS; 65.1 ps, 8.6 ps at FF, pass
   * - clock slew
     - 274.1 ps worst at FF, at ``u_port0/clkbuf_0_clk_core/A``; no SDC sets a limit
   * - SLVT share
     - 0.0% at both levels (top 47,688 cells, partition 21,554), pass
   * - floorplan
     - partition 68.4%, top 47.2% utilization; channels 11.88 um; M7 reserve
       33.2% and free of wires over 55,825 routed nets, pass

The PARK constraint of 86dfe85 removed the hold miss of -523 ps of the earlier
runs below. The SHIFT miss of -438 ps went with a false path on the camera
inputs in SHIFT, which the sign-off's ``constrained`` check then rejected
(R14); it now stands in ``verify/flat_timing.tcl`` alone, for the flat run,
where scan_en holds every scan flop on SI. Flat hold on ``win0_ready`` is 23 ps
worse than the top's run through the partition's views, because the top drives
``u_port0/clk_core`` over about 173 um of unbuffered wire, and the views were
written with an ideal slew at that pin.

The earlier runs:

The newest runs used the top's R8 tree (``build/caryatid_lb/cts.odb``, commit
2ddf11e) with estimated top wires and the final partition, and the R11 tree
for the scan shift. The R8 tree named 651 nets after their buffers, so the
SPEF written for flat timing lost their parasitics. The tree stage no longer
does this, but no flat run has been made since.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, FULL
     - setup -122.7 ps SS, hold -13.6 ps SS and -28.2 ps FF, FAIL
   * - flat timing, PARK
     - setup +228.6 ps SS, hold -523.4 ps SS and -311.7 ps FF (``park_on`` into ``u_sync_park``), FAIL
   * - flat timing, SHIFT
     - setup +564.3 ps SS, hold -438.2 ps SS (camera inputs budgeted on ``clk_pix``, captured on ``clk_scan``), FAIL
   * - flat core clock, FULL and PARK
     - 477.6 ps and 38.8 ps at SS, 316.6 ps and 44.8 ps at FF; SRAM pins read 163 ps ahead; FAIL on the SRAM offset and on 14,400 SHIFT sinks that get no ``clk_scan`` through ICGs with SE held at 1
   * - pixel clocks
     - 103.6 ps, 9.9 ps at SS, pass
   * - clock slew
     - 208.6 ps worst, at ``u_port4/clkbuf_0_clk_core/A``; no SDC sets a limit
   * - SLVT share
     - 0.0% at both levels, pass
   * - floorplan
     - partition 68.4%, top 47.1% utilization; M7 reserve 33.2%; channels 12.00 um in R8 and 11.88 um from R11
   * - scan shift
     - 34 chains through the final partition and the R11 tree, 1,680 shift cycles, pass

The tables below come from the earlier tree.

The partition is routed and extracted (``build/lb_port/final``). The top had
a clock tree only before its repair (``build/caryatid_lb/cts_tree.odb``), with
estimated wires, so the flat figures below are early. The top's tree buffers
``clk_delay_*``, ``clk_port_delay_*`` and ``clk_sram_*`` were left partly
without parasitics in that database (54 drivers in FULL and PARK, 468 in
SHIFT), which fails
both flat checks by itself. SRAM paths rest on the typical-only SRAM model and
are estimates.

Flat timing, top ``cts_tree.odb`` with the final partition:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - FULL
     - SS
     - -152.9
     - -153,418
     - -118.9
     - -6,353
   * - FULL
     - FF
     -
     -
     - -90.2
     - -16,984
   * - PARK
     - SS
     - 190.8
     - 0
     - -616.9
     - -6,985
   * - PARK
     - FF
     -
     -
     - -369.3
     - -17,989
   * - SHIFT
     - SS
     - 558.9
     - 0
     - -2810.1
     - -626,132
   * - SHIFT
     - FF
     -
     -
     - -2134.8
     - -685,909

The worst hold path in PARK runs from ``u_clock_root.u_switch.park_on``, on the
park leg ahead of the switch, to ``u_clock_root.u_sync_park`` on the core
tree, and is left to the top's hold repair. In SHIFT the camera inputs miss
hold at the pixel capture registers (``u_fifo.capture_beat``) by about 2.8 ns,
because ``clk_scan`` reaches them that late in this database.

Clock trees, FULL and PARK alike (ps):

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - core insertion
     - core skew
     - SRAM offset
     - pixel insertion, worst copy
     - pixel skew
     - result
   * - flat, top ``cts_tree.odb``
     - SS
     - 695.7
     - 208.0
     - -111.9
     - 115.7
     - 9.9
     - core FAIL
   * - flat, top ``cts_tree.odb``
     - FF
     - 439.4
     - 146.0
     - -83.3
     - 70.2
     - 8.6
     - core FAIL
   * - partition alone, final
     - SS
     - 218.4 from ``clk_core``
     - 21.6
     - -
     - 103.6
     - 9.9
     - pass
   * - partition alone, final
     - FF
     - 133.1 from ``clk_core``
     - 14.4
     - -
     - 65.0
     - 8.6
     - pass

The flat core tree has 33,407 register sinks (3,103 at the top and 3,788 in
each partition) and 32 SRAM clock pins.

SLVT share: the final partition has 21,554 cells (10,230 LVT, 11,324 RVT) and
the placed top 44,272 (20,660 LVT, 23,612 RVT). Neither has an SLVT cell,
because the flow maps to the L and R flavours only.
