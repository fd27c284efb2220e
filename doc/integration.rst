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

The finals of release 1.1 (commit 440aa7e) are the top of R35 (final netlist
``89b362b7476f``, final database ``93e9f9a9fc58``, built by make from RTL
with two ECO rounds and the clock-leaf ECO) with the partition of R34 (final
netlist ``4f2f462eb3ac``, final database ``a714ea98d8a9``). The release runs
of ``signoff run --release`` gave ``SIGNOFF PASS caryatid_lb`` (30 passed) on
R35 and ``SIGNOFF PASS lb_port`` (28 passed) on R34, and ``make -k verify
checks`` at 68f18dd passed every own check on the same finals, the flat core
clock skew among them (77.2 ps at SS against 100 ps). Release 1.1 is
therefore signed off (Releases, Release 1.1). A fresh clone's ``make signoff``,
which rebuilds both levels from RTL, has not been run on it. Netlists and
databases are named by the first 12 hex digits of their SHA-256. Each table
names the run that its figures come from, and the few figures that still
come from an older run say so. See Open items for what is open.

On R35's finals with R34's partition, ``verify/window_clock_timing.py``
passes in FULL and PARK at SS and FF. Against each ``win<i>_clk`` the window
outputs keep 296.9 ps or more of setup at SS in FULL and ``win<i>_ready``
49.1 ps or more. Against the locked budget, which counts from the core
clock's mean register arrival, ``win<i>_ready`` keeps 19.0 ps or more of
setup at SS and 15.6 ps or more of hold at FF (Forwarded window clocks,
below).

Outline and placement
---------------------

The die is 564.192 x 353.430 um (1.6:1) with its origin at the lower left
corner, and the core is inset by 1.080 um on every side. Coordinates below are
in the block's own frame, as R35's final DEF places them.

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
and the 8 above. The coordinates were read from R35's final DEF, written
beside its final database. The order follows ``flow/place_pins.py``, which
places each top port right outside the partition pin that it reaches.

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
final top (R35, sign-off's routing figures in its release run; the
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
     - 248.4
     - 297.7
     - 222.6
     - 165.3
     - 280.5
     - 2.6
     - 1,217.0

M7 runs vertically with a pitch of 0.064 um, its first track at x = 0.016 um.
One third of its tracks is kept free for the SoC's buses over the whole height
of the die: 92 bands from x = 4.096 + 6.144 k to 6.144 + 6.144 k um (k = 0 to
91, the last band ending at the die edge at 564.192). These are the tracks of
index 64 to 95 in every group of 96, 2,928 of the 8,816 tracks (33.2%). The
bands are routing obstructions on M7 in the final database and no wire or
strap of the block lies in them (own check on R35: 33.2% of the tracks, 55,390
routed nets). The hand-off LEF of R35 keeps them as 92 M7 obstruction
strips, and its GDS has no shape in the free M7 area (read-back below). The
top's M7 supply straps run between the bands, 0.544 um wide in pairs every
12.288 um.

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
     - R35, release run
     - 292.3 mW, each partition at 6.79 mW, each SRAM at 6.16 mW
     - 1.37% (9.6 mV)
     - 1.49% (10.4 mV)
     - 2%
   * - ``lb_port``
     - R34, release run
     - 6.79 mW on the workload
     - 0.17% (1.21 mV)
     - 0.18% (1.23 mV)
     - 1%

Both figures are those of the sign-off command at its typical supply of
0.70 V. Against the 0.63 V of the SS corner the two drops together on VDD
(10.8 mV) are 1.72%, and on VSS (11.7 mV) 1.85%, against 3% for each rail.
The top's figures are estimates. The sign-off loads each SRAM with the power
that the platform's typical-only SRAM Liberty gives on the workload (6.16 mW,
where the specification plans 3.0 mW), and the SRAM model has no other
corner.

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
insertion. No register is clocked with the SRAMs. The barrel's 1,120 return
registers (``u_barrel.return_data``, ``return_slot``) are clocked 25 ps
early as useful skew for the crossing to the partitions, and the leaves in
the die's corners have branches of their own from the root. Each camera
clock stays inside its partition. ``clk_isp``, ``clk_park`` and
``clk_scan`` are asynchronous to each other and to every ``clk_pix<i>``, and
every crossing between them is inside the block.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - core insertion from the scan mux, flat, extracted (limit 595 ps)
     - 518.0 ps
     - 325.5 ps
     - own check on R35 with R34 (``verify/clock_skew.py``)
   * - core skew over both levels' 33,791 sinks (limit 100 ps)
     - 77.2 ps
     - 50.5 ps
     - own check on R35 with R34
   * - SRAM clock pins ahead of the registers (about 50 ps by design)
     - 43.8 ps
     - 37.8 ps
     - own check on R35 with R34
   * - mean register arrival from the ``clk_isp`` pin, midway between early and late
     - 730.1 ps
     - 446.3 ps
     - own check on R35 with R34 (``verify/window_clock_timing.py``)
   * - pixel insertion and skew, worst of the eight (limits 350 ps, 80 ps)
     - 102.6 ps, 8.6 ps
     - 64.0 ps, 7.6 ps
     - own check on R35 with R34
   * - worst clock-pin slew (limit 320 ps)
     - 129.9 ps
     - 114.4 ps
     - own check on R35 with R34

PARK reads the same core and pixel figures as FULL. Sign-off's own clock
checks on R35 pass too: the slew at the top's 3,262 register clock pins is
41.3 ps at worst at TT against its bar of 60 ps, and the skew of the port
registers 31.3 ps at SS against 44.4 ps in FULL.

Release 1.0 (R27) missed the skew limit with 134.6 ps at SS, because the
bank mux's select registers were clocked with the SRAMs, the return
registers 50 ps early, and every leaf was evened to the late corner leaves.
The tree of release 1.1 removes those three causes (specification, Clock
tree). For the SoC the core skew is internal, and the figures at the
block's edge are the port skew above and the ``win<i>_clk`` figures below.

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
the two clock paths is credited (82 to 89 ps at SS, read on release 1.0's
finals and not read out on R35). For every port, mode and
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

Results on R35 with R34, the finals of release 1.1 (``make checks-window``
within ``make -k verify checks`` at 68f18dd; times in ps after the edge at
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
     - 58.8
     - 209.7
     - +296.9
     - +48.8
     - +252.6 (port 1)
     - +86.4 (port 3)
   * - FULL
     - FF
     - 28.5
     - 100.2
     - +406.4
     - +18.5
     - +381.8 (port 1)
     - +40.1 (port 3)
   * - PARK
     - SS
     - 58.8
     - 209.7
     - +550.3
     - +48.8
     - +505.8 (port 1)
     - +86.2 (port 3)
   * - PARK
     - FF
     - 28.5
     - 100.2
     - +659.8
     - +18.5
     - +634.5 (port 1)
     - +39.4 (port 3)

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
     - 431.4
     - -185.1
     - +49.1
     - +175.1
     - +19.0 (port 0)
     - +54.8 (port 2)
   * - FULL
     - FF
     - 629.8
     - -96.5
     - +247.5
     - +86.5
     - +223.2 (port 3)
     - +15.6 (port 7)
   * - PARK
     - SS
     - 875.8
     - -185.1
     - +302.5
     - +175.1
     - +272.5 (port 0)
     - +55.0 (port 2)
   * - PARK
     - FF
     - 1074.2
     - -96.5
     - +500.9
     - +86.5
     - +477.2 (port 3)
     - +16.3 (port 7)

The window outputs of the eight ports differ by at most 0.5 ps against their
own ``win<i>_clk``, because each clock is taken from its partition's own
tree. ``win<i>_ready`` differs by up to 56.6 ps at SS (24.7 ps at FF). At SS
in FULL port 1 allows it 431.4 ps after the edge, ports 0, 3 and 4 459.9 to
469.0 ps and the other four about 488 ps. The eight partitions are one
hardened block, and the window outputs, timed against the same clocks, do
not differ, so the difference lies on the ``win<i>_ready`` input's way from
the pin to its partition in the top (its wire and buffers). Those paths were
not read one by one. The clocks reach the ``win<i>_clk`` pins 690.5 to
843.1 ps after the core clock's pin at SS and 421.3 to 512.3 ps at FF (early
and late arrivals over both modes). The mean register arrival is 730.1 ps at
SS and 446.3 ps at FF in FULL, and 721.5 ps and 441.1 ps in PARK.

Against ``win<i>_clk`` every port keeps the 40% split in both modes at both
corners, so an ISP pipe constrained as above meets the block. Its tightest
figure is the window outputs' hold, 18.5 ps at FF. The locked budget, which
the sign-off judges and which counts from the mean register arrival, passes
too, with ``win<i>_ready`` at +19.0 ps of setup at SS and +15.6 ps of hold
at FF at worst. No SRAM path enters these figures.


Clock switch, from the SoC's side
---------------------------------

``core_clk_sel`` selects the core clock: 0 for ``clk_isp`` (FULL) and 1 for
``clk_park`` (PARK). It is asynchronous and is synchronized inside the block.

- Both ``clk_isp`` and ``clk_park`` must run whenever ``core_clk_sel`` can change, and until ``stat_core_park`` shows that the switch has ended.
- A switch ends at most 12 ns after the select changes, and the core clock, so every ``win<i>_clk``, pauses low for at most 12 ns in it. No pulse is shorter than half a ``clk_isp`` period (444.45 ps).
- ``stat_core_park`` is 1 once the core runs on ``clk_park`` and 0 once it runs on ``clk_isp``. A select that changes again during a switch is taken when the switch ends.
- The windows keep their order across a switch: an ISP pipe on ``win<i>_clk`` sees each window once.

The gate-level simulation of FULL to PARK to FULL under traffic, with a
select reversal at the shortest interval, passes on the final databases of
R35 with R34 (``verify/mode_switch.py`` within ``make -k verify checks`` at
68f18dd: 3,430 windows on 8 ports, none wrong or missed, shortest core-clock
phase 444.45 ps).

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
   * - ``4i``, ``4i+1``
     - 16, two in each ``u_port<i>``
     - core
     - 1,273
     - inverted
   * - ``4i+2``
     - 8
     - core
     - 1,274
     - as shifted in
   * - ``4i+3``
     - 8
     - pixel
     - 623
     - inverted
   * - 32
     - 1, the top's own
     - core
     - 1,615
     - inverted
   * - 33
     - 1, the top's own
     - core
     - 1,616
     - as shifted in

The chain lengths are those of R34's and R35's final databases. That is 34
chains of at most 1,616 flops. Shift is timed at 100 MHz with 40% of the
``clk_scan`` period (4 ns) as the budget of ``scan_in`` and ``scan_out`` on
the outside. ``scan_out`` is defined only while ``test_mode`` is 1. The scan
shift simulation passes through all 34 chains on the final databases of R35
with R34 (``verify/scan_shift.py`` within ``make -k verify checks`` at
68f18dd, 1,744 shift cycles). In SHIFT the ``win<i>_clk`` pins carry
``clk_scan``.

.. admonition:: Next final run

   The chain lengths come from the placed databases' chain reports and change
   only with a new placement. Run ``make verify-scan`` on the new netlists.

Building the views
------------------

Everything is built by make with the installed tools and the ASAP7 platform
under ``$FLOW_HOME/platforms/asap7``.

- ``make signoff`` rebuilds both levels from RTL to GDS, the top's ECO included, runs the ``signoff`` command on each level, and then our own simulations and checks (``make -k verify checks``). It takes hours.
- ``make handoff`` takes the final databases of both levels and writes the views below into ``build/handoff/``, reads each view back as the SoC would, compares every port group through the models with the netlist, and writes a manifest once the comparison passes.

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
   * - ``PORTS.txt``
     - worst setup and hold slack of every port group through the models and through the netlist, FULL, PARK and SHIFT at SS and FF, and the verdict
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
the two on R34's outputs timed from ``clk_core`` (its views' ``.arcs``
files): 4.4 to 18.7 ps at SS, 3.5 to 12.9 ps at TT and 2.8 to 9.7 ps at FF.
The top's models are mended the same way (``flow/handoff_views.tcl``
measures each mode and corner in a session of its own, ``flow/view_arcs.py``
mends). On R35 that gives 655 check arcs (656 in SHIFT) over the four data
slews, and 2,475 output arcs at the latest change (the earliest at FF). The
eight ``win<i>_clk`` outputs keep the writer's arcs.

The top's models also hold the specified driver (``BUFx4f_ASAP7_75t_R``) of
each clock pin, because the netlist times it into the pin's own wire, and
their boundary SDC drives the clock ports with nothing. An SoC that counts
its own clock driver into the pin adds the same offset to every arc from
that pin, which cancels where the window ports are timed against
``win<i>_clk``. The boundary SDC reads the SPEF into each corner and counts
every budget from the reference arrival on the side of its check (Hand-off
models against the netlist).

Read-back results
~~~~~~~~~~~~~~~~~

``make handoff`` was run on the finals of release 1.1 (R35's top, R34's
partition) at 440aa7e in this repository's build folder, from 04:53 to
06:39 UTC on 30 December 2026. It wrote every view and ``READBACK.txt``,
and then stopped with exit 2, because the comparison of the models with the netlist failed on the
partition (next section). make therefore wrote neither ``PORTS.txt`` nor
the manifest, so the hand-off of release 1.1 has no ``MANIFEST.txt`` yet.
The comparison's table is ``build/handoff/ports/table.txt``. What the
read-back gave:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - read back and what it gave
   * - GDS (KLayout)
     - ``lb_port``: one top cell, 102 cells, 122.904 x 42.660 um, M1 to M6. ``caryatid_lb``: one top cell, 142 cells, 564.192 x 353.430 um, layers M1 to M9, eight instances of ``lb_port`` (219,546 shapes each) and 32 of ``fakeram_256x128``, whose cell is empty (the SRAM has a model and a LEF only). On every layer no drawn metal lies outside the LEF's obstructions and pins, and the free M7 area holds no shape.
   * - LEF (OpenROAD)
     - ``caryatid_lb``: class BLOCK, 345 inputs and 2,483 outputs on M5, VDD and VSS on M9 (22 shapes each), obstructions on M1 to M6 and M8 to M9 as one rectangle each, M7 as 92 strips covering 65.6% of the width, which leaves 2,850 to 2,943 of the 8,815 M7 tracks free. ``lb_port``: 194 inputs and 462 outputs on M5, supplies on M6 (8 shapes each), obstructions on M1 to M6.
   * - plain SDC with the netlist (OpenSTA, SS)
     - every mode's SDC reads alone with the hand-off netlist, SPEF and Liberty. The top in FULL: setup from the inputs +15.5 ps (``win0_ready``), hold from the inputs +33.6 ps (``scan_in[33]``), setup to the outputs +179.3 ps, hold to the outputs +93.0 ps. PARK reads +268.9 ps of input setup. OpenSTA warns of 10 inputs without an input delay (``core_clk_sel``, ``rst_core_n``, ``rst_pix<i>_n``, which are asynchronous and bounded inside by ``set_max_delay``) and of the 8 ``win<i>_clk`` outputs, which carry the generated clocks. The partition in FULL: +36.4 ps input setup, +17.7 ps input hold, +70.9 ps output setup, +73.3 ps output hold.
   * - timing model and boundary SDC (OpenSTA)
     - the top's models in FULL: input setup +15.5 ps at SS (``win0_ready``), input hold +7.4 ps at FF (``scan_in[28]``) and +34.1 ps at SS, outputs +179.1 ps setup at SS and +46.4 ps hold at FF (``win3_data[65]``). PARK reads +268.8 ps input setup at SS and +7.4 ps input hold at FF, and SHIFT +14.3 ps input hold at FF. The partition's views in FULL: input setup +35.4 ps at SS (``bm_lines[0]``), input hold +5.9 ps at FF (``scan_in[1]``), outputs +72.7 ps setup at SS and +35.2 ps hold at FF. SHIFT reads +4.9 ps input hold at FF (``scan_in[1]``).

No view shows a miss. Every top model uses the SRAM's typical view at every
corner, so its figures are estimates. Output hold must be read from the FF
models and input and output setup from the SS models, because each model
carries one arc per pin pair (the latest change at SS and TT, the earliest
at FF). The SS model of the top reads output hold 92 to 135 ps above the
netlist, and its FF model reads output setup 59 to 77 ps above it.

Models against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` then times every data port group through the models with
their boundary SDC and through the netlist with its SPEF and plain SDC, in
FULL, PARK and SHIFT at SS and FF, one corner a session. A group fails when
it misses through a model while the netlist meets it, or when the model
reads more than 1 ps above the netlist (Hand-off models against the
netlist). On the finals of release 1.1, 473 rows passed and 127 failed, and
every failed row is the partition's:

.. list-table::
   :header-rows: 1

   * - view
     - judged rows
     - failed
     - model above the netlist
   * - ``caryatid_lb``, FULL, PARK and SHIFT at SS
     - 26 each
     - 0
     - at most 0.5 ps (``cam<i>_data``, ``scan_in`` and ``win<i>_ready`` hold)
   * - ``caryatid_lb``, FULL, PARK and SHIFT at FF
     - 26 each
     - 0
     - at most 0.2 ps
   * - ``lb_port``, FULL and PARK at SS
     - 48 each
     - 31 each
     - setup on the outputs 1.3 to 3.6 ps, hold on the inputs 4.2 to 4.4 ps (``clk_core``) and 1.5 to 1.7 ps (camera inputs)
   * - ``lb_port``, SHIFT at SS
     - 48
     - 23
     - setup on the outputs 1.3 to 3.6 ps, hold on the inputs 4.2 to 4.4 ps
   * - ``lb_port``, FULL, PARK and SHIFT at FF
     - 35, 35 and 31
     - 14 each
     - hold on the outputs 1.4 to 2.3 ps

The top's models follow its netlist within 0.5 ps on every judged check, in
every mode, and show no miss that the netlist does not have. The failure is
the one that was expected: the partition's views, which its views stage
writes, read optimistic against the partition's netlist by a few ps. The
optimism is the same on every input of one clock (4.2 to 4.4 ps on
``clk_core``, 1.5 to 1.7 ps on ``clk_pix``), as a term on the clock side
gives. As many groups fail as on the test database on which the clock
driver's term of these views was found (Hand-off models against the
netlist): 14 at FF, and at SS 31 of its 45 once output hold, which is no
longer judged at SS, is set aside. The amounts on R34 (up to 4.4 ps at SS
and 2.3 ps at FF) are larger than that record's 3.9 and 1.8 ps, and they
were not traced further on R34. No slack through the views is negative.

Both the top's models and the top's netlist timing, in sign-off as in this
comparison, time the partitions by these views, so the top's comparison
does not see the term. Our flat timing reads both levels' netlists and SPEF
and passes on R35 with R34 (setup +9.9 ps at SS, hold +0.4 ps at FF). The
top's models carry the term on every path that starts or ends inside a
partition, so an SoC that needs the last few ps on such a port should time
the block by the netlists and SPEF of both levels.

Open items
----------

Release 1.1 is signed off. ``signoff run --release`` gave ``SIGNOFF PASS
caryatid_lb`` (30 passed) on R35, with the top's setup at +12.6 ps at SS and
its hold at +0.4 ps at FF, and ``SIGNOFF PASS lb_port`` (28 passed) on R34,
with setup at +38.1 ps and hold at +7.2 ps. Every own check of ``make -k
verify checks`` at 68f18dd passes on the same finals, among them the flat
timing in FULL, PARK and SHIFT at SS and FF and the flat core clock skew
(77.2 ps at SS against 100 ps). Release 1.0's input FIFO overrun at full
camera rate is mended in the RTL of this release, and the bench's full-rate
cases (``frames`` and ``park``) pass in R35's release run. Open items:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - item
     - figure and cause
     - run
   * - thin hold margin at the top
     - +0.4 ps at FF in every mode, on a scan shift path inside the barrel (``u_barrel.return_data[46]`` into ``u_barrel.return_data[50]/SI``), in sign-off and in flat timing alike. Two builds of one commit of release 1.0 differed by about 2 ps of hold at the top (Releases, Repeatability between builds)
     - R35 release run; own check on R35 with R34
   * - the partition's timing views
     - the views that the partition's views stage writes carry the clock driver's term, found on a test database at 1.1 to 1.8 ps of optimism on hold at FF and 2.4 to 3.9 ps on setup at SS against the netlist. On R34 they read 1.3 to 4.4 ps optimistic at SS (output setup, input hold) and 1.4 to 2.3 ps at FF (output hold), so ``make handoff`` fails its comparison on the partition (127 of 600 rows) and writes no manifest (Models against the netlist, above). The top's models pass it within 0.5 ps. The top was built and signed off on these views, and changing the views stage changes them
     - test database (Hand-off models against the netlist); ``make handoff`` at 440aa7e on R35 with R34
   * - partition mutants 90 and 100 survive
     - both let a window line start one cycle early, which the window output shows, and no bench case checks when a line starts (Verification, Mutants). The partition still passes its mutant bars
     - R34 release run
   * - lines shorter than ``P`` pixels back to back
     - a camera that sends short lines faster than the reader sends lines overruns its input FIFO (Interface, Window stream), so a camera that may send short lines at full rate needs line blanking. No bench case sends such lines at full rate
     - the interface; no bench run
   * - SRAM figures
     - every figure that touches an SRAM (timing through the SRAMs, power, IR drop, the top's timing models) rests on the platform's typical-only SRAM model (``fakeram_256x128``) and is an estimate
     - every run
