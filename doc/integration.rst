Caryatid-LB integration notes
=============================

``caryatid_lb`` is delivered to the SoC as one hard macro: a rectangle of
564.192 x 353.430 um in ASAP7 that holds the eight hardened ``lb_port``
partitions, the 32 SRAMs of 256 x 128 bits and the top's own logic. The SoC
sees its signal pins on the north and south edges, its supply pins on M9, the
M7 tracks that it keeps free for the SoC, and one forwarded clock for each ISP
pipe. The ports and their protocols are given in :doc:`interface` and the
plan in :doc:`specification`. These notes give what an integrator needs on
top of them.

The finals of release 1.0 (commit 1e56951) are the top of R27 (final
netlist ``1d9c0e8ad74f``, rebuilt by make from RTL with two ECO rounds and
the clock-leaf ECO) with the partition of R25 (final netlist
``8157b6efa987``), on which ``make signoff`` at 1e56951 gave ``SIGNOFF
PASS`` at both levels (doc/release.rst). They are not signed off, because
our own ``clock_skew`` check fails on them (134.6 ps at SS against 100 ps). Netlists are named by the first 12 hex digits of their
SHA-256. Each table names the run that its figures come from; the figures
that still come from older runs (R12, R14, R15) say so. See Open items for
what is open.

On R27's finals with R25's partition, ``verify/window_clock_timing.py``
passes in FULL and PARK at SS and FF. Against each ``win<i>_clk`` the window
outputs keep 320.1 ps or more of setup at SS in FULL and ``win<i>_ready``
47.3 ps or more; against the locked budget, which counts from the core
clock's mean register arrival, ``win<i>_ready`` keeps 12.3 ps or more of
setup at SS and 9.5 ps or more of hold at FF (Forwarded window clocks,
below). On R20's finals the same check passed against ``win<i>_clk`` while
the locked budget read -5.3 to -17.6 ps of setup at SS
(``runs/r20_top_eco2.rst``).

Outline and placement
---------------------

The die is 564.192 x 353.430 um (1.6:1) with its origin at the lower left
corner, and the core is inset by 1.080 um on every side. Coordinates below are
in the block's own frame.

.. list-table::
   :header-rows: 1

   * - object
     - x (um)
     - y (um)
     - orientation
   * - ``u_port0`` to ``u_port3``, west to east
     - 18.144, 152.928, 287.712, 422.496, each 122.904 wide
     - 305.370 to 348.030
     - R0
   * - ``u_port4`` to ``u_port7``, west to east
     - as ``u_port0`` to ``u_port3``
     - 5.400 to 48.060
     - MX
   * - SRAM row of banks 0 to 3 (16 macros)
     - 37.152 to 526.928
     - 181.440 to 265.440
     - mirrored pairs
   * - SRAM row of banks 4 to 7 (16 macros)
     - 37.152 to 526.928
     - 86.400 to 170.400
     - mirrored pairs
   * - clock root (``u_clock_root``)
     - die centre, 24 x 16 um window
     -
     -

Pin map
-------

Every signal pin is an M5 rectangle 0.024 um wide and 0.240 um deep on the
north or south die edge (y 353.190 to 353.430 or 0 to 0.240), on an M5 track.
The west and east edges carry no pin. Each partition's camera, window, status
and scan pins sit right outside its own outer edge, so port ``i`` of the SoC
meets its camera and ISP pipe over ``u_port<i>``. Ports 0 to 3 are on the
north edge and ports 4 to 7 on the south edge, each at the same x as the port
four below or above it.

The pins of port 0 and port 4 are listed below. Ports 1 and 5 lie 134.784 um
further east, ports 2 and 6 269.568 um, and ports 3 and 7 404.352 um. Inside a
group the bits run west to east in ascending order, at 0.336 to 0.384 um.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24

   * - pins, west to east
     - count
     - x of port 0 and 4 (um)
   * - ``clk_pix<i>``
     - 1
     - 19.308
   * - ``rst_pix<i>_n``
     - 1
     - 19.644
   * - ``cam<i>_data[0]`` to ``[23]``
     - 24
     - 19.980 to 27.852
   * - ``cam<i>_dtype[0]`` to ``[5]``
     - 6
     - 28.188 to 29.868
   * - ``cam<i>_frame_end``, ``_frame_start``, ``_line_end``, ``_line_start``, ``_valid``
     - 5
     - 30.204 to 31.596
   * - ``win<i>_clk``
     - 1
     - 31.932
   * - ``win<i>_data[0]`` to ``[299]``
     - 300
     - 32.268 to 134.076
   * - ``win<i>_frame_start``, ``_line_end``, ``_ready``, ``_valid``
     - 4
     - 134.412, 134.748, 135.132, 135.468
   * - ``stat_overrun[i]``, ``stat_parity[i]``
     - 2
     - 135.804, 136.140
   * - ``scan_in[4i]`` to ``[4i+3]``
     - 4
     - 136.812 to 137.820
   * - ``scan_out[4i]`` to ``[4i+3]``
     - 4
     - 138.492 to 139.548

The block's own clock, reset and test pins sit in the middle channel of each
partition row, so that they reach the clock root at the die centre straight
down or up.

.. list-table::
   :header-rows: 1

   * - edge
     - pin
     - x (um)
   * - north
     - ``clk_isp``
     - 279.084
   * - north
     - ``clk_park``
     - 281.100
   * - north
     - ``core_clk_sel``
     - 283.116
   * - north
     - ``stat_core_park``
     - 285.084
   * - south
     - ``clk_scan``
     - 278.604
   * - south
     - ``rst_core_n``
     - 279.612
   * - south
     - ``scan_en``
     - 280.620
   * - south
     - ``scan_in[32]``, ``scan_in[33]``
     - 281.580, 282.588
   * - south
     - ``scan_out[32]``, ``scan_out[33]``
     - 283.596, 284.604
   * - south
     - ``test_mode``
     - 285.612

That makes 2,828 signal pins: 342 for each port, 16 status bits, 68 scan bits
and the 8 above. The coordinates were read from the final database (R15) with
OpenDB. The order follows ``flow/place_pins.py``, which places each top port
right outside the partition pin that it reaches.

Each port passes one buffer of the top between the pin and the partition. The
specification's budgets take a drive of ``BUFx4f_ASAP7_75t_R`` on every input
and a load of 5 fF on every output.

.. admonition:: Next final run

   Read the pins again from the new final database. They move only if the
   floorplan stage runs again.

Routing layers and the M7 reservation
-------------------------------------

The top routes signals on M2 to M7 and each partition on M2 to M6. M8 and M9
carry only the supply. The SRAMs block M1 to M4 over their outline. In the
final top (R27, sign-off's routing figures in the release run; the
partitions' own wires not counted) the signal wire lengths by layer are:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - all
   * - wire (mm)
     - 250.8
     - 298.5
     - 219.4
     - 165.8
     - 282.0
     - 3.0
     - 1,219.4

M7 runs vertically with a pitch of 0.064 um, its first track at x = 0.016 um.
One third of its tracks is kept free for the SoC's buses over the whole height
of the die: 92 bands from x = 4.096 + 6.144 k to 6.144 + 6.144 k um (k = 0 to
91, the last band ending at the die edge at 564.192). These are the tracks of
index 64 to 95 in every group of 96, 2,928 of the 8,816 tracks (33.2%). The
bands are routing obstructions on M7 in the final database and no wire or
strap of the block lies in them (own check on R27: 33.2% of the tracks, 56,120
routed nets). The hand-off LEF of R27 keeps them as 92 M7 obstruction strips, and its GDS has
no shape in the free M7 area (read-back below). The top's M7 supply straps run between
the bands, 0.544 um wide in pairs every 12.288 um.

A bus of the SoC may cross the block on those M7 tracks only. M8 and M9 carry
the block's supply grid over the whole die. Note that the block's M6 wires
under the bands were extracted without the SoC's M7 wires above them.

Supply and IR drop
------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both come out as
M9 pins from y = 1.071 to 352.359 um, 22 of each net, 1.6 um wide:

.. list-table::
   :header-rows: 1

   * - net
     - M9 pins at x (um), k = 0 to 21
   * - ``VSS``
     - 12.78 + 25 k to 14.38 + 25 k
   * - ``VDD``
     - 16.38 + 25 k to 17.98 + 25 k

Below them the grid has M8 pairs of the same width every 25 um (14 of each
net), M7 pairs between the reserved bands, M6 straps of 0.288 um every 5.4 um,
M5 straps of 0.120 um every 5.4 um, and the M1 and M2 rails. Each partition
brings its supply out on its M6 straps, which the top reaches from M7. The SRAMs' M4 supply bars are reached from M5.

The specification allows 3% static drop per rail and shares it as 2% at the
top and 1% in each partition, because the drops of the two levels add. The
figures are:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - power
     - VDD drop
     - VSS drop
     - share
   * - ``caryatid_lb`` (top)
     - R27, ``make signoff`` at 1e56951
     - 295.1 mW, each partition at 6.73 mW, each SRAM at 3.0 mW
     - 1.61% (11.3 mV)
     - 1.76% (12.3 mV)
     - 2%
   * - ``lb_port``
     - R25, ``make signoff`` at 1e56951
     - 6.73 mW on the workload
     - 0.21% (1.47 mV)
     - 0.16% (1.13 mV)
     - 1%

Both figures are those of the sign-off command at its typical supply of
0.70 V. Against the 0.63 V of the SS corner the two drops together on VDD
(12.8 mV) are 2.03%, and on VSS (13.4 mV) 2.13%, against 3% for each rail. The top's figure is an estimate, because the SRAMs are taken at the
specification's 3.0 mW and the platform's SRAM model is typical-only.

The sign-off feeds each net at its block pins on their highest layer, so the
top's figure takes every M9 strap as held at the supply over its whole length.
The drop in the bumps, in the package and along the M9 straps between bumps
is not in it. The SoC must therefore feed every one of the 44 M9 pins along
its length and count the drop above them in its own budget. The flow plans
bumps at 50 um pitch over the M9 and M8 pairs, so that each bump lands on a
strap of its own net, but no IR run with discrete bumps has been made.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - reaches
   * - ``clk_isp``
     - north centre
     - 888.9 ps (1.125 GHz)
     - the clock switch; the core in FULL
   * - ``clk_park``
     - north centre
     - 1333.3 ps (750 MHz)
     - the clock switch; the core in PARK
   * - ``clk_pix<i>``
     - outer edge of port ``i``
     - 5000 ps (200 MHz)
     - the pixel side of ``u_port<i>`` through its pixel scan mux
   * - ``clk_scan``
     - south centre
     - 10000 ps (100 MHz)
     - every register in SHIFT, through the top's scan mux and each partition's pixel scan mux

``clk_isp`` and ``clk_park`` run through repeaters to the clock root at the
die centre, where a glitch-free switch selects the core clock and a scan mux
follows it. The core tree starts at that mux (``u_clock_root.u_scan_mux``) and
reaches the top's registers, the SRAM clock pins (about 50 ps ahead of the
registers by design) and every partition's ``clk_core`` pin. The tree is
balanced to the partitions' registers through each partition's own
insertion. Each camera clock stays inside its partition.
``clk_isp``, ``clk_park`` and ``clk_scan`` are asynchronous to each other and
to every ``clk_pix<i>``, and every crossing between them is inside the block.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - core insertion from the scan mux, flat, extracted (limit 595 ps)
     - 525.5 ps
     - 326.9 ps
     - own check on R27 with R25 (``verify/clock_skew.py``)
   * - core skew over both levels' 33,487 sinks (limit 100 ps)
     - 134.6 ps (over the limit, open)
     - 90.9 ps
     - own check on R27 with R25
   * - SRAM clock pins ahead of the registers (about 50 ps by design)
     - 59.1 ps
     - 52.5 ps
     - own check on R27 with R25
   * - mean register arrival from the ``clk_isp`` pin, midway between early and late
     - 732.1 ps
     - 448.3 ps
     - R27, ``verify/window_clock_timing.py``
   * - pixel insertion and skew (limits 350 ps, 80 ps)
     - 104.5 ps, 9.0 ps
     - 65.7 ps, 8.1 ps
     - own check on R27 with R25
   * - worst clock-pin slew (limit 320 ps)
     - 139.0 ps
     - 139.8 ps
     - own check on R27 with R25

Sign-off's own clock checks on R27 pass: the slew at the top's 3,230
register clock pins is 38.5 ps at worst at TT against its bar of 60 ps, and
the skew of the port registers 32.8 ps at SS against 44.4 ps in FULL.

The core skew over both levels is open. A one-off OpenSTA session on R27's
finals at SS, which listed every register clock pin's arrival, shows where
its ends lie (mean 474.8 ps from the scan mux):

.. list-table::
   :header-rows: 1

   * - registers
     - pins
     - arrival at SS
     - why
   * - ``u_bank<b>.read_select``
     - 16
     - 390.9 to 442.4 ps
     - clocked with the SRAMs (SRAM pins 390.4 to 441.4 ps), on purpose
   * - ``u_barrel.return_data``, ``return_slot``
     - 1,120
     - 422.2 to 482.1 ps
     - useful skew, 50 ps early, for the return barrel's cycle
   * - the partitions' registers
     - 30,288
     - 446.6 to 498.4 ps
     - the tree's own balance
   * - the barrel's request registers beside the banks (``bank_wdata``, ``bank_addr``, ``bank_valid``, ``bank_write``)
     - 859 of the 945 pins over 500 ps
     - up to 525.5 ps
     - the deepest leaves of the top's tree

Without the read-select registers the spread is 103.3 ps, and without them
and the return registers 78.8 ps: the useful skew and the SRAM-side
registers do not stay inside the 100 ps that the specification allows them.
PARK reads the same figures as FULL. For the SoC this skew is internal: the
figures at the block's edge (port skew, ``win<i>_clk``) are those above.

Forwarded window clocks
-----------------------

Each window stream carries its own clock, ``win<i>_clk``. It is the core clock
as the partition's tree delivers it: a buffer (``u_win_clk.u_buf``) hangs on
the tree node whose arrival, plus that buffer and the port, is nearest the
mean arrival at the partition's registers, and the top adds one port buffer.
It therefore runs at 1.125 GHz in FULL, at 750 MHz in PARK and on ``clk_scan``
in SHIFT, and it pauses with the core clock in a switch or a reset. The SDC of
each mode declares it as a generated clock at the pin (``clk_isp_win<i>``,
``clk_park_win<i>``, ``clk_scan_win<i>``, divided by 1 from the core clock's
pin).

The ISP pipe must clock its window input and its ``win<i>_ready`` register on
``win<i>_clk``, never on a copy of ``clk_isp`` or ``clk_park``, because only
``win<i>_clk`` shows the edges that the port sends windows on. Since the clock
pauses, the pipe must not rely on it running freely (no PLL or DLL may lock to
it).

The specification's port budget gives the ISP pipe 40% of the core period for
the window outputs and for ``win<i>_ready`` (355.6 ps in FULL, 533.3 ps in
PARK). The sign-off counts that budget from the core clock's mean register
arrival, which the SoC cannot see. Against ``win<i>_clk`` the same split
reads as follows, and an ISP pipe is constrained with it, the clock defined at
its own ``win<i>_clk`` input:

.. code-block:: tcl

   # FULL; in PARK the period is 1333.3 and the delays are 800.0
   create_clock -name win_clk -period 888.9 [get_ports win_clk]
   set_input_delay -clock win_clk -max 533.3 [get_ports {win_valid win_data* win_frame_start win_line_end}]
   set_input_delay -clock win_clk -min 0 [get_ports {win_valid win_data* win_frame_start win_line_end}]
   set_output_delay -clock win_clk -max 533.3 [get_ports win_ready]
   set_output_delay -clock win_clk -min 0 [get_ports win_ready]

That is, the window data change no earlier than the ``win<i>_clk`` edge at
the pin and are stable 60% of the period after it, less the setup
uncertainty, and ``win<i>_ready`` must reach the pin within 40% of the period
after the edge and must not change before it. The pipe's own insertion from
its ``win<i>_clk`` pin to its registers is then timed by its own tools. The
wires from our pins to the pipe's are taken as equal for the clock and its
data.

Measured against the forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``verify/window_clock_timing.py`` checks that the block keeps that split. It
reads the final netlists and SPEF of both levels flat in OpenSTA, as the flat
timing check does, with the mode's SDC, and adds a zero output delay on every
window output and a zero input delay on ``win<i>_ready``, both on the
generated clock at ``win<i>_clk``. That is an ideal register at the pin.
OpenSTA propagates the generated clock through the tree, so the common part of
the two clock paths is credited (82 to 89 ps at SS). For every port, mode and
corner it prints:

- the earliest and latest change of the window outputs after the ``win<i>_clk`` edge at the pin, without uncertainty,
- for ``win<i>_ready``, the latest time after the edge at which it may arrive, and the time after the edge before which it must not change (negative: it may change that long before the edge), without uncertainty,
- the margins against the 40% budget with the specification's uncertainty, which is what it judges: setup slack less 40% of the period, and hold slack,
- beside them, the same ports' slack against the locked budget as the SDC counts it.

It fails on a negative margin, a missing file, a session that stops or
reports an error, a driver without parasitics, a missing or repeated figure
and any line of its report that it cannot parse.

.. code-block:: sh

   python3 verify/window_clock_timing.py            # final netlists, FULL and PARK at SS and FF
   python3 verify/window_clock_timing.py --top-netlist X.v --top-spef X.spef --modes full --corners ss

Results on R27 with R25, the finals of release 1.0 (``make checks-window``
within ``make -k verify checks`` at 1e56951; times in ps after the edge at
the pin, margins and slacks in ps, worst of the eight ports):

.. list-table:: Window outputs, worst of the eight ports
   :header-rows: 1

   * - mode
     - corner
     - earliest change
     - latest change
     - setup margin
     - hold margin
     - locked budget, setup
     - locked budget, hold
   * - FULL
     - SS
     - 54.3
     - 186.5
     - +320.1
     - +44.3
     - +282.1 (port 6)
     - +89.9 (port 3)
   * - FULL
     - FF
     - 24.4
     - 93.1
     - +413.5
     - +14.4
     - +392.0 (port 6)
     - +40.7 (port 3)
   * - PARK
     - SS
     - 54.3
     - 186.5
     - +573.5
     - +44.3
     - +534.1 (port 6)
     - +88.5 (port 3)
   * - PARK
     - FF
     - 24.4
     - 93.1
     - +666.9
     - +14.4
     - +645.7 (port 6)
     - +41.0 (port 3)

.. list-table:: ``win<i>_ready``, worst of the eight ports
   :header-rows: 1

   * - mode
     - corner
     - latest arrival allowed
     - earliest change allowed
     - setup margin
     - hold margin
     - locked budget, setup
     - locked budget, hold
   * - FULL
     - SS
     - 429.6
     - -182.4
     - +47.3
     - +172.4
     - +12.3 (port 1)
     - +49.1 (port 7)
   * - FULL
     - FF
     - 620.4
     - -96.3
     - +238.1
     - +86.3
     - +214.4 (port 1)
     - +9.9 (port 7)
   * - PARK
     - SS
     - 874.0
     - -182.4
     - +300.7
     - +172.4
     - +266.8 (port 1)
     - +50.2 (port 7)
   * - PARK
     - FF
     - 1064.8
     - -96.3
     - +491.5
     - +86.3
     - +467.3 (port 1)
     - +9.5 (port 7)

The window outputs of the eight ports differ by at most 0.4 ps against their
own ``win<i>_clk``, because each clock is taken from its partition's own
tree. ``win<i>_ready`` differs by up to 28.6 ps at SS (12.5 ps at FF): ports
1 and 6 allow it 429.6 ps after the edge at SS in FULL and the other six
about 458 ps. The eight partitions are one hardened block, and the window
outputs, timed against the same clocks, do not differ, so the difference
lies on the ``win<i>_ready`` input's way from the pin to its partition in
the top (its wire and buffers); those paths were not read one by one. The
clocks reach the pins
701.8 to 836.1 ps after the ``clk_isp`` pin at SS and 429.7 to 508.9 ps at
FF (early and late arrivals over both modes); the mean register arrival is
732.1 ps at SS and 448.3 ps at FF in FULL.

Against ``win<i>_clk`` every port keeps the 40% split in both modes at both
corners, so an ISP pipe constrained as above meets the block; its tightest
figure is the window outputs' hold, 14.4 ps at FF. The locked budget, which
the sign-off judges and which counts from the mean register arrival, passes
too: ``win<i>_ready`` keeps +12.3 ps of setup at SS and +9.5 ps of hold at
FF at worst. No SRAM path enters these figures.


Clock switch, from the SoC's side
---------------------------------

``core_clk_sel`` selects the core clock: 0 for ``clk_isp`` (FULL) and 1 for
``clk_park`` (PARK). It is asynchronous and is synchronized inside the block.

- Both ``clk_isp`` and ``clk_park`` must run whenever ``core_clk_sel`` can change, and until ``stat_core_park`` shows that the switch has ended.
- A switch ends at most 12 ns after the select changes, and the core clock, so every ``win<i>_clk``, pauses low for at most 12 ns in it. No pulse is shorter than half a ``clk_isp`` period (444.45 ps).
- ``stat_core_park`` is 1 once the core runs on ``clk_park`` and 0 once it runs on ``clk_isp``. A select that changes again during a switch is taken when the switch ends.
- The windows keep their order across a switch: an ISP pipe on ``win<i>_clk`` sees each window once.

The gate-level simulation of FULL to PARK to FULL under traffic passes on the
final netlists of R15 with R5 (3,430 windows, none lost, shortest phase
444.45 ps).

Resets, from the SoC's side
---------------------------

Every reset is active low and asynchronous at the pin. The minimum low time is
30 ns for each, with the clocks below running.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - reset
     - clocks that must run while it is low
     - effect
   * - ``rst_core_n``
     - ``clk_isp``, ``clk_park``, every ``clk_pix<i>``
     - the top's core logic, the clock switch's request and the core side of every port
   * - ``rst_pix<i>_n``
     - ``clk_pix<i>`` and the core clock
     - the pixel side of port ``i``; no other port is touched

At power-up the SoC should keep this order:

#. Hold ``test_mode`` and ``scan_en`` at 0, and set ``core_clk_sel`` to the mode wanted.
#. Start ``clk_isp``, ``clk_park`` and every ``clk_pix<i>``, and hold ``rst_core_n`` and every ``rst_pix<i>_n`` low for at least 30 ns while they run.
#. Release the resets in any order. While ``rst_core_n`` is low the core clock may stay low for up to 8 ns, for up to 12 ns where the reset meets a pending switch to ``clk_park``, and for up to 19.1 ns where a second reset follows the first within 12 ns with ``core_clk_sel`` at 1 (the interface's reset section gives the cases). With ``core_clk_sel`` at 1 the core reaches ``clk_park`` at most 20 ns after ``rst_core_n`` rises.
#. A port takes camera beats again at most 60 ns after the later of its two resets rises. Its registers are back at their reset values, so each camera sends its configuration writes again before its next frame.

While any logic behind a port is held, ``win<i>_valid`` is 0 and
``win<i>_ready`` is ignored. Frames in flight at a reset are lost: the windows
sent before it are a prefix of their frame, and none follows. A port whose
pixel clock is stopped stays held after a core reset until its clock runs. A
camera may be reset alone at any time with ``rst_pix<i>_n``.

Test mode and scan
------------------

``test_mode`` is static. At 1 every register but those of the clock switch
runs on ``clk_scan``: the core through the top's scan mux and each pixel side
through its partition's pixel mux. ``scan_en`` at 1 shifts. In FULL and PARK
both must be held at 0. The chains are stitched by location on the placed
database of each level, and scan flops have an inverting output, so a chain
of an odd number of flops delivers its input inverted.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chains
     - domain
     - flops
     - delivered
   * - ``4i``
     - 8, one in each ``u_port<i>``
     - core
     - 1,262
     - as shifted in
   * - ``4i+1``, ``4i+2``
     - 16
     - core
     - 1,263
     - inverted
   * - ``4i+3``
     - 8
     - pixel
     - 623
     - inverted
   * - 32
     - 1, the top's own
     - core
     - 1,551
     - inverted
   * - 33
     - 1, the top's own
     - core
     - 1,552
     - as shifted in

That is 34 chains of at most 1,552 flops. Shift is timed at 100 MHz with 40%
of the ``clk_scan`` period (4 ns) as the budget of ``scan_in`` and
``scan_out`` on the outside. ``scan_out`` is defined only while ``test_mode``
is 1. The scan shift simulation passes through all 34 chains on the final
netlists of R12 with R5 (1,680 shift cycles). In SHIFT the ``win<i>_clk`` pins
carry ``clk_scan``.

.. admonition:: Next final run

   The chain lengths come from the placed databases' chain reports and change
   only with a new placement. Run ``make verify-scan`` on the new netlists.

Building the views
------------------

Everything is built from a clean checkout with the installed tools and the
ASAP7 platform under ``$FLOW_HOME/platforms/asap7``.

- ``make signoff`` rebuilds both levels from RTL to GDS, the top's ECO included, runs the ``signoff`` command on each level, and then our own simulations and checks (``make verify checks``). It takes hours.
- ``make handoff`` takes the final databases of both levels and writes the views below into ``build/handoff/``, reads each view back as the SoC would, and writes a manifest.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - folder
     - contents, for ``lb_port`` and ``caryatid_lb``
   * - ``gds/``
     - GDS of each level; the top holds the partition's layout and an empty cell for the platform SRAM
   * - ``lef/``
     - abstract of each level: outline, pins, obstructions
   * - ``lib/``
     - timing model for each mode (FULL, PARK, SHIFT) at SS, FF and TT
   * - ``netlist/``
     - final netlist of each level
   * - ``spef/``
     - extracted parasitics of each level; ASAP7 has one rule set, so one SPEF serves every corner
   * - ``sdc/``
     - plain SDC for each mode, with the budgets written out as numbers, and a boundary SDC for each timing model
   * - ``READBACK.txt``
     - the read-back of every view in KLayout, OpenROAD and OpenSTA
   * - ``MANIFEST.txt``
     - commit, working tree state, size and SHA-256 of every file

The timing models of the top stand for the whole block with its partitions,
for the SoC's own timing. The SRAM views are the platform's and are not
copied.

The partition's models are its views stage's, mended since 686bbe6
(``flow/view_arcs.py``): setup and hold arcs are tables over the data pin's
slew (5 to 120 ps) with the 5% derates in them, and each clock-to-output arc
gives the latest change measured at SS and TT and the earliest at FF, since
OpenSTA keeps only the first of two arcs alike between two pins. A tool that
takes each view for both setup and hold at one corner is therefore
optimistic for hold at SS and TT and for setup at FF by the spread between
the two on R23's outputs timed from ``clk_core`` (its views' ``.arcs`` files): 4.5 to 19.9 ps at SS, 3.6 to 14.1 ps at TT and 2.9 to 10.5 ps at FF (R21: 3.5 to 18.8, 2.8 to 13.2 and 2.2 to 9.9 ps). The top's models are mended the same way since
this revision (``flow/handoff_views.tcl`` measures each mode and corner in a
session of its own, ``flow/view_arcs.py`` mends): 655 check arcs (656 in
SHIFT) over the four data slews, and 2,475 output arcs at the latest change
(the earliest at FF); the eight ``win<i>_clk`` outputs keep the writer's
arcs.

Read-back results
~~~~~~~~~~~~~~~~~

``make handoff`` was run on the finals of release 1.0 (R27's top, R25's
partition) at 1e56951 in the fresh clone in which ``make signoff`` had just
passed both levels, on two threads at the lowest priority beside the sign-off run:
2 h 21 min for the top's views, the read-back and the manifest. The
partition's views had been written by the same target at 00:26 to 00:28 of
that day, by a run on the same R25 finals and scripts that was stopped
later, and make kept them. The manifest (``MANIFEST.txt``) names commit
1e56951 with a clean working tree, and lists 62 files with their sizes
and SHA-256 (571 MB). What the read-back (``READBACK.txt``) gave:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - read back and what it gave
   * - GDS (KLayout)
     - ``lb_port``: one top cell, 104 cells, 122.904 x 42.660 um, M1 to M6. ``caryatid_lb``: one top cell, 145 cells, 564.192 x 353.430 um, layers M1 to M9, eight merged ``lb_port`` instances (217,926 shapes each) and 32 ``fakeram_256x128`` instances, whose cell is empty (the SRAM has a model and a LEF only). On every layer no drawn metal lies outside the LEF's obstructions and pins; the free M7 area holds no shape.
   * - LEF (OpenROAD)
     - ``caryatid_lb``: class BLOCK, 345 inputs and 2,483 outputs on M5, VDD and VSS on M9 (22 shapes each), obstructions on M1 to M6 and M8 to M9 as one rectangle each, M7 as 92 strips covering 65.6% of the width, which leaves 2,850 to 2,943 of the 8,815 M7 tracks free. ``lb_port``: 194 inputs and 462 outputs on M5, supplies on M6 (8 shapes each), obstructions on M1 to M6.
   * - plain SDC with the netlist (OpenSTA, SS)
     - every mode's SDC reads alone with the hand-off netlist, SPEF and Liberty. The top in FULL: setup from the inputs +13.1 ps (``win1_ready``), hold from the inputs +19.9 ps (``scan_in[33]``), setup to the outputs +199.5 ps, hold to the outputs +99.0 ps; PARK +266.2 ps input setup, SHIFT +742.1 ps. OpenSTA warns of 10 inputs without an input delay (``core_clk_sel``, ``rst_core_n``, ``rst_pix<i>_n``: asynchronous, bounded inside by ``set_max_delay``) and of the 8 ``win<i>_clk`` outputs, which carry the generated clocks. The partition in FULL: +36.2 ps input setup, +16.3 ps input hold, +58.0 ps output setup, +76.4 ps output hold.
   * - timing model and boundary SDC (OpenSTA)
     - the top's mended models in FULL: input setup +8.6 ps at SS (``win1_ready``), input hold -2.4 ps at FF (``win7_ready``) and +27.0 ps at SS; outputs +159.6 ps setup at SS, +22.5 ps hold at FF. PARK reads +261.6 ps input setup at SS and -1.9 ps input hold at FF (``win7_ready``), SHIFT +4.9 ps input hold at FF. The partition's mended views in FULL: input setup +35.9 ps at SS, input hold +12.1 ps at FF (``bank_ret[55]``), outputs +48.6 ps setup at SS and +30.9 ps hold at FF; SHIFT +8.5 ps input hold at FF (``scan_in[3]``).

The top's mended models read 4.5 ps below its netlist on input setup at SS
(+8.6 against +13.1 ps on ``win1_ready``), and the partition's within 0.3 ps
of its netlist (+35.9 against +36.2 ps). At FF the read-back has no netlist
run, so the models compare with sign-off's run on the same netlist:
``win7_ready`` reads +4.8 ps of hold there in FULL and +4.6 ps in PARK, and
the top's models -2.4 and -1.9 ps. The models are thus 6.5 to 7.2 ps more
pessimistic than the netlist on that input at FF (R24's were 6.6 ps), and
with R27's smaller hold margin they now show a hold miss that the netlist
does not have. An SoC that times the block by its Liberty at FF will see
``win7_ready`` fail
hold by up to 2.4 ps: it must either time the block by its netlist and SPEF,
or hold ``win<i>_ready`` 2.4 ps longer after its ``win<i>_clk`` edge than the
boundary SDC asks. This is listed under Open items. Every top model uses the
SRAM's typical view at every corner, so its figures are estimates.

The cause lies in the boundary SDC, not in the model (``runs/handoff_models.rst``).
``flow/handoff_sdc.tcl`` timed SS, FF and TT in one session with the SPEF
read once, which left FF timed about 3% fast, so the input delays at the FF
model's ports counted from a reference arrival that was early by 12.9 ps on
a test database. The same script counted each output's ``-min`` from the
late reference arrival, and the top's output arcs carried no derates, two
errors of 67 and 27 ps that hid each other. Since this revision the SPEF is
read into each corner, every budget counts from the arrival on the side of
its check, the top's output arcs carry the derates, and ``make handoff``
compares every port group through the models with the netlist
(``PORTS.txt``). The top's models also hold the specified driver
(``BUFx4f_ASAP7_75t_R``) of each clock pin, because the netlist times it
into the pin's own wire, and their boundary SDC drives the clock ports with
nothing. An SoC that counts its own clock driver into the pin adds the same
offset to every arc from that pin, which cancels where the window ports are
timed against ``win<i>_clk``. The hand-off of release 1.0 has not been made
again with these scripts, so the figures above are those of the release.

Open items
----------

Release 1.0 is not signed off, because our own ``clock_skew`` check fails
(134.6 ps at SS against 100 ps). ``make signoff`` at 1e56951
gave ``SIGNOFF PASS lb_port`` (28 passed) on R25 and ``SIGNOFF PASS
caryatid_lb`` (30 passed) on R27, both under the release bars, with the
top's setup at +9.7 ps at SS and its hold at +4.6 ps at FF
(doc/release.rst). Our flat timing passes in FULL, PARK and SHIFT at SS and
FF. Open items:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - item
     - figure and cause
     - run
   * - input FIFO overrun at full camera rate
     - release 1.0's RTL overruns a port's input FIFO when a camera sends lines back to back at one word a line in FULL or one to three in PARK, or short frames back to back, with ``win_ready`` at 1; the frame is cut and ``stat_overrun`` rises. With blanking, a camera is exposed only while a line, blanking included, takes less than about 10 W + 33 core cycles (the reader's columns and its fixed cost in that release). The RTL is mended after release 1.0 (reader one line ahead, buffer manager counting written lines); no layout of it is signed off yet
     - bench runs ``frames`` and ``park`` on 102cdfa; ``runs/r32_reader_ahead.rst``
   * - clock skew across both levels (``signoff/pending``)
     - 134.6 ps at SS over the registers of both levels against 100 ps on R27's finals (90.9 ps at FF; R24 135.9 ps, R20 127.2 ps); its ends are the bank read-select registers clocked with the SRAMs, the return registers clocked early by useful skew and the barrel's request registers beside the banks (Clocks, above)
     - R27 (own script and a one-off OpenSTA session)
   * - the top's timing models at FF
     - ``win7_ready`` reads -2.4 ps of hold in FULL and -1.9 ps in PARK through the hand-off Liberty at FF, against +4.8 and +4.6 ps in sign-off's run on the netlist: the mended models are 6.5 to 7.2 ps pessimistic on that input, so an SoC that times the block by its Liberty sees a hold miss that the netlist does not have (read-back above). The boundary SDC's FF reference arrivals were the cause and are fixed in the scripts, and the release's views are to be made again. On a test database the top's fixed models read within 0.6 ps of the netlist on every judged check except output hold at SS, 118 to 147 ps optimistic because the SS model carries each output's latest change; the partition's views read up to 1.8 ps optimistic at FF and 3.9 ps on setup at SS. ``make handoff`` therefore stops at ``PORTS.txt`` until these are resolved
     - R27 hand-off at 1e56951; test database in ``runs/handoff_models.rst``

The figures of the sections above that name R12, R14 or R15 (the pin
positions' spans aside, which the floorplan fixes) have not been refreshed on
R27 unless they say so.
