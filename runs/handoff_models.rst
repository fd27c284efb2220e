Hand-off models against the netlist
===================================

On the finals of release 1.0 the top's hand-off Liberty at FF read -2.4 ps
of hold on ``win7_ready`` in FULL and -1.9 ps in PARK, where sign-off's run
on the netlist read +4.8 and +4.6 ps. We traced the difference on a test
database, because the finals' folder belongs to a build that was running:

- the top's database after clock tree and repair from that build (a copy),
  with a SPEF written by ``estimate_parasitics -placement`` after the
  platform's wire RC (``setRC.tcl``) and a netlist written from the same
  database with ``write_verilog``;
- copies of the partition's finals and mode views that the same build uses.

The hand-off variables (``HANDOFF``, ``HANDOFF_TOP_FINAL``,
``HANDOFF_PORT_VIEWS``, ``HANDOFF_PORT_FINAL``) pointed at those copies, and
the views were made by ``make`` targets of ``flow/handoff.mk`` on 4 threads
(2026-12-28). The test database has not had its hold repair, so several
inputs miss hold there in the netlist too. Its figures show how the models
follow the netlist, not the design's margins.

The decomposition
-----------------

The path is ``win7_ready`` to ``u_port7/win_ready``, hold, FULL, FF. The
netlist column is ``report_checks -format full_clock_expanded`` in OpenSTA
on the netlist with the partition's FF view, the SPEF and the plain SDC of
the hand-off, at FF alone. The model columns read the top's FF model in its
wrapper with the boundary SDC: as released, with the SPEF read into each
corner, and with the clock port's driver inside the model as well. Times in
ps.

.. list-table::
   :header-rows: 1

   * - term
     - netlist
     - model, as released
     - SPEF per corner
     - and clock driver in the model
   * - input delay: early clock arrival at the reference register (``u_barrel.return_data[160]``)
     - 460.46
     - 447.60
     - 460.46
     - 460.46
   * - ``win7_ready`` driver (``BUFx4f``)
     - 0.56
     - 0.65
     - 0.65
     - 0.65
   * - the top's input buffer and wires
     - 10.42
     - in the hold arc
     - in the hold arc
     - in the hold arc
   * - data arrival
     - 471.43
     - 448.25
     - 461.11
     - 461.11
   * - ``clk_isp`` driver
     - 13.78
     - 7.67
     - 7.67
     - in the hold arc
   * - clock tree to ``u_port7/clk_core``, late
     - 427.15
     - in the hold arc
     - in the hold arc
     - in the hold arc
   * - clock uncertainty
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - clock reconvergence pessimism
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - hold arc (the partition's, or the model's)
     - 51.64
     - 473.07
     - 473.07
     - 482.05
   * - slack
     - -31.14
     - -42.49
     - -29.63
     - -30.94

The released model's hold arc is the writer's nominal 453.03 ps plus the
mended derates, 20.04 ps at the read-back's data slew of 4.5 ps. It equals
the late tree from the ``clk_isp`` pin (431.95 ps, timed from a 0 ps edge
without a driver), plus the partition's 51.64 ps, less the early data path
(10.52 ps). Against the netlist the model's clock side is 1.31 ps early
(7.67 + 431.95 against 440.93 ps) and its data 0.19 ps late, so all but
1.5 ps of the 11.35 ps lies in the input delay.

That input delay is the reference register's early clock arrival, which
``flow/handoff_sdc.tcl`` writes into the boundary SDC. The script times SS,
FF and TT in one session and read the SPEF once without naming a corner.
The first corner (SS) was then timed as in a session of its own, but FF was
2.8% fast. The same register in OpenSTA with the same SDC and SPEF:

.. list-table::
   :header-rows: 1

   * - session
     - early arrival at FF
   * - FF alone
     - 460.46
   * - SS, FF and TT, SPEF read once
     - 447.60
   * - FF, SS and TT, SPEF read once
     - 460.46
   * - SS, FF and TT, SPEF read into each corner
     - 460.46

The delay at the FF model's ports thus counted from an arrival 12.86 ps
early, and every input's data reached the model that much early. At TT the
reference moved by 6.29 ps, at SS not at all. This explains why the
read-back showed the pessimism at FF alone. The other candidates did not
hold on these figures:

- Reconvergence: 0.00 ps in both, because an input delay from a reference
  pin shares no clock path with its capture. The clock root up to the scan
  mux output (157.08 ps early, 180.76 ps late) goes to the derates in both
  alike.
- Uncertainty: 10.00 ps once in each. The mended figures are differences of
  two slacks, so the SDC's uncertainty drops out of them.
- The writer's derates: ``write_timing_model`` gives 453.03 ps for this arc
  with and without the derates, so the mending adds them once.
- The data-slew index: the table reads 473.07 ps at 4.5 ps, and the data
  delay inside it (10.52 ps) is within 0.1 ps of the netlist's.
- The drivers: the ``clk_isp`` driver is the 1.3 ps above, the data
  driver 0.09 ps.

The outputs
-----------

The table of the new check (below) showed the top's output hold at FF
35 to 40 ps pessimistic through the model, from two errors that hid each
other on the ``win<i>_data`` path (``win6_data[73]``):

.. list-table::
   :header-rows: 1

   * - term
     - netlist
     - model, before
   * - data arrival, early
     - 530.05
     - 557.41
   * - required: reference register's clock arrival
     - 460.46 (early)
     - 527.42 (late)
   * - slack
     - +59.60
     - +19.98

- ``flow/handoff_sdc.tcl`` took the late arrival for an output's ``-min``
  and the early one for its ``-max``. OpenSTA takes the reference pin's
  arrival on the side of the check, the early one for hold and the late one
  for setup, at outputs as at inputs.
- The top's output arcs were mended to the earliest change at nominal
  delays, while the model is read without derates. The earliest change of
  ``win6_data[73]`` is 522.0 ps with the derates and 549.5 ps without.

Fixing only the first would have left the outputs' hold 27 ps optimistic.

Fixes
-----

- ``flow/handoff_sdc.tcl`` reads the SPEF into each corner (4bab88b).
- ``flow/handoff_sdc.tcl`` takes the early reference arrival for ``-min``
  and the late one for ``-max`` at inputs and outputs.
  ``flow/handoff_views.tcl`` measures the top's output arrivals with the
  derates and writes them over the nominal ones of ``view_arcs::measure``.
  The partition's views carry the derates in their check arcs alone, since
  the top derates their delay arcs, so the partition's boundary SDC keeps
  the derates (``MODEL_DERATED`` 0) and the top's drops them (1413050).
- The top's model keeps the SDC's driving cell on its clock ports, and its
  boundary SDC leaves them undriven (ed3b47c, below).
- ``make handoff`` compares the models with the netlists (``PORTS.txt``,
  next section) (cc0a114, 264236c).

The 1.5 ps left after the first fix lie in the ``clk_isp`` driver. The
netlist times the SDC's ``BUFx4f`` into the pin's own RC wire, derated
(13.78 ps late), while the reader drove the model pin's 9.92 fF as one
capacitance at nominal delay (7.67 ps) and the model timed the wire from a
0 ps edge. At SS the same term put the model's clock 6.3 ps early, which
read as 9.5 ps of optimism on ``win<i>_ready`` hold and 8.5 ps on the
outputs' setup. Measuring the model at the driver's slew (18.5 ps at FF)
overshot: the hold arc grew by 3.37 ps, to 1.9 ps pessimistic on hold and
2.7 ps optimistic on setup. The top's model now keeps the SDC's driving
cell on its clock ports, and its boundary SDC leaves them undriven, so that
the model's clock arcs are the netlist's (ed3b47c). An SoC whose own driver
is counted into the pin on top sees the same offset on every arc from that
pin, which cancels where the window ports are timed against
``win<i>_clk``.

The check
---------

``flow/handoff_ports.tcl`` writes, for every data port, the worst setup and
hold slack through the port, once with the model in its wrapper and
boundary SDC and once with the netlist, SPEF and plain SDC, one corner a
session. ``flow/handoff_ports.py`` groups the ports by name (``win<i>_ready``,
``scan_in``) and fails when a group misses through a model while the netlist
meets it, when the model reads more than 1 ps above the netlist, or when a
report is missing, cut short, holds a line it does not parse or times other
ports than its twin. Setup at FF is tabulated and not judged, because the
FF models carry each output's earliest change and the specification times
setup at SS. ``core_clk_sel``, ``rst_core_n`` and ``rst_pix<i>_n`` (and the
partition's ``rst_pix_n``) are timed by the netlist alone: their
``set_max_delay`` to a synchronizer's first stage stays in the netlist.

The run on the test database (``make HANDOFF=... HANDOFF_COMPARE_MODES="full
park" HANDOFF_COMPARE_CORNERS="ss ff" .../PORTS.txt``, 2026-12-28, scripts
at ed3b47c) ended with 266 rows passed and 134 failed, so the step failed.
Judged rows and the largest amount by which a model reads above its
netlist:

.. list-table::
   :header-rows: 1

   * - view
     - judged rows
     - failed
     - largest, group and check
   * - ``caryatid_lb`` FULL and PARK, FF
     - 26 each
     - 0
     - +0.3 ps, ``scan_out`` hold
   * - ``caryatid_lb`` FULL and PARK, SS
     - 34 each
     - 8 each
     - +146.5 ps, ``stat_core_park`` hold
   * - ``lb_port`` FULL and PARK, FF
     - 46 each
     - 14 each
     - +1.8 ps, ``bm_release`` hold
   * - ``lb_port`` FULL and PARK, SS
     - 62 each
     - 45 each
     - +18.1 ps, ``win_valid`` hold

The top's rows in FULL, before the fixes and after (worst port of each
group, model against netlist, ps). PARK reads the same to 0.2 ps.

.. list-table::
   :header-rows: 1

   * - group, check, corner
     - netlist
     - model before
     - model after
   * - ``win<i>_ready`` hold, FF
     - -37.5
     - -48.8
     - -37.3
   * - ``win<i>_ready`` setup, SS
     - +16.1
     - not run
     - +16.0
   * - ``win<i>_ready`` hold, SS
     - +4.1
     - not run
     - +4.6
   * - ``scan_in`` hold, FF
     - -43.9
     - -55.2
     - -43.6
   * - ``cam<i>_data`` hold, FF
     - +8.7
     - +9.0
     - +9.0
   * - ``win<i>_data`` hold, FF
     - +59.6
     - +33.8
     - +59.9
   * - ``win<i>_data`` setup, SS
     - +241.7
     - not run
     - +241.2
   * - ``win<i>_data`` hold, SS
     - +124.3
     - not run
     - +242.2 (fails)

Before the fixes the check passed on this database: the models were
pessimistic wherever it judges, and the netlist itself misses hold on
``win<i>_ready``. On the release's finals the same models read -2.4 ps
where the netlist read +4.8 ps, which the check fails as a miss through
the model alone.

The failures that remain:

- The top's outputs at SS (``win<i>_*``, ``stat_*``, ``scan_out``): hold
  reads 118 to 147 ps optimistic. The SS model carries each output's latest
  change, because OpenSTA keeps one arc between two pins, and the spread
  between the latest and the earliest change is that large over the whole
  block. Hold at the outputs can be read from the FF model, which agrees
  within 0.3 ps, but not from the SS model. This holds for any model with
  one arc per pin pair.
- The partition's views, which its views stage writes and which were not
  changed here: 1.1 to 1.8 ps optimistic on hold at FF and 2.4 to 3.9 ps on
  setup at SS, the clock-pin driver term that the top's model had (the
  views are measured at a fixed ``clk_core`` slew without a driver), and
  10.6 to 18.1 ps on output hold at SS, the single arc's spread.

The step was also seen to fail on a bad input: with every ``win<i>_ready``
hold arc of the top's FF model lowered by 20 ps, it printed
``caryatid_lb_full_ff win<i>_ready hold: model -17.3 ps (win3_ready),
netlist -37.5 ps (win3_ready): optimistic`` and make stopped with exit 2.
Lowering ``win7_ready``'s arc alone did not fail it, because the check
compares each group's worst port and ``win3_ready`` stayed the worst.

What was not run
----------------

- SHIFT, and the TT corner.
- The finals of release 1.0: ``make handoff`` has not been run again on
  them, so the release's read-back figures are those of the scripts before
  these fixes, and the R27 pessimism of 6.5 to 7.2 ps was not traced on its
  own database.
- ``make handoff`` as a whole on the test database: the GDS, LEF, read-back
  and manifest steps were not run. The models, the SDC and the check were.
