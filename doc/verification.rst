Verification
============

Caryatid-LB is verified by its self-checking testbench, which checks every
window against a model of the stream, and by the installed ``signoff``
command, which runs that bench on the RTL and the netlists beside equivalence,
crossing, timing and layout checks. Our own scripts in ``verify/`` cover the
rest.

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

Not run yet: the routed and final databases, which the flow does not reach
yet, and the top's scan on a top database with the partition's clock tree.
