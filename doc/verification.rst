Verification
============

Caryatid-LB is verified by its self-checking testbench, which checks every
window against a model of the stream, and by the installed ``signoff``
command, which runs that bench on the RTL and the netlists beside equivalence,
crossing, timing and layout checks. Our own scripts in ``verify/`` cover the
rest.

Lines back to back
------------------

The interface gives no minimum line or frame time, and the reader is faster
than any camera (specification, Data flow). The other runs keep every line at
120 ns or more, so ``frames`` and ``park`` end with cameras at full rate on all
eight ports at once:

- a beat on every pixel cycle, with no idle cycle between lines or between
  frames, and ``win_ready`` held at 1,
- on each port one frame of 250 lines and 120 lines of one-line and two-line
  frames (heights 1, 1, 2, 2, 1, 2 in turn), the long frame first on even
  ports and last on odd ports,
- no pacing by the bench's count of held groups, so a writer that waits for a
  group loses beats.

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - run
     - core clock
     - words per line, ports 0 to 7
     - line time
   * - ``frames``
     - ``clk_isp``
     - 1 on every port
     - 25 ns
   * - ``park``, first pass
     - ``clk_park``
     - 3 on every port
     - 75 ns
   * - ``park``, second pass
     - ``clk_park``
     - 1, 2, 1, 2, 2, 1, 2, 1
     - 25 and 50 ns
   * - ``park``, third pass
     - ``clk_park``
     - 128 on every port
     - 3.2 us

The third ``park`` pass sends a tall frame first on every port, 8 lines on
even ports and 6 lines on odd ports, and then one-line and two-line frames of
7 lines in all (heights 1, 2, 1, 1, 2 in turn). The tall frame holds three or
four of the camera's groups at the widest line, so the short frames behind it
wait on its last releases.

The case fails on an overrun flag, on a window that differs from the model or
is missing, on a line with a gap, and on a count of windows or frames per port
below the one sent.

On the reader before the line-ahead change (commit 102cdfa) ``frames`` and
``park`` failed on overruns and wrong windows on every port, and the other
ten runs passed. Weaknesses: the 250-line frame at one word in FULL did not
overrun on that RTL in this bench, only the short frames did; the second
``park`` pass was never reached there; and four words in PARK, which also
overran on that RTL in short frames in a scratch run, is not in the case.

Reset rules
-----------

Each clock domain has its own reset (:doc:`interface`, Resets):
``rst_core_n`` for the core side of the whole block, and ``rst_pix<i>_n`` for
the pixel side of port ``i``. The specification's requirements add how the
resets are to be tested. The table gives every reset rule beside the
testbench run that covers it. A run is named by its plusargs
(``+test=NAME``). The sign-off command adds ``+verilator+seed+1`` and
``+period_ns=0.8889`` to every run, so each run has one fixed seed.

Every reset in these runs is judged the same way:

- no window may be valid from 30 ns after a reset falls until 60 ns after the
  port's later reset rises,
- a frame sent before the rise may only have given a prefix of its windows
  before the hold, and none after it,
- a frame sent in the first 60 ns after the rise may come out whole or not at
  all, and a later one must come out exactly,
- no overrun or parity flag may be set, except the parity flags in the
  frames that read unwritten words (``reset_all``, below),
- the clock monitor judges every core reset: ``clk_isp`` back within 14 ns of
  the fall when ``core_clk_sel`` is 1 at the fall, every low time of the core
  clock that overlaps the reset held to the bound of the reset's case (below),
  and with ``core_clk_sel`` = 1 at the rise, ``clk_park`` within 20 ns and no
  pause over 12 ns on the way.

The monitor sees the core clock on every ``win<i>_clk`` and takes a low phase
longer than half a ``clk_park`` period as a low time. It takes the case of a
core reset at the pins as the reset falls (interface, Resets). A reset soon
after another is taken as such even while a switch is pending.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - case
     - taken when the reset falls
     - bound on each low time
   * - no switch to ``clk_park`` pending
     - neither of the cases below
     - 8 ns inside the reset
   * - in a pending switch to ``clk_park``
     - ``core_clk_sel`` has risen, held over from a switch to ``clk_isp`` or
       not, and since then neither has ``stat_core_park`` risen nor has a core
       reset ended with the select at 0
     - 13.5 ``clk_isp`` periods in all, ending at most 13 periods after the
       fall
   * - soon after another
     - ``core_clk_sel`` is 1 and the previous core reset rose less than 12 ns
       before
     - 21.5 ``clk_isp`` periods in all

The periods are those of the bench's ``clk_isp`` (888 ps), so the three
bounds in periods are 11,988, 11,544 and 19,092 ps. The part of a low time
before the fall must also belong to a switch under way and last at most 12 ns,
as every pause of a switch must.

The reset rules and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 28 12

   * - rule
     - source
     - test
     - what it checks
     - result
   * - core reset alone, in mid-traffic
     - requirements (resets); interface, Resets
     - ``reset_core``: 8 resets of 30 to 45 ns with traffic on all ports, each
       0.3 to 12.1 ns after a pixel beat of port 0. ``park``: 34 ns and 30 ns
       with the core on ``clk_park``
     - the common checks on all eight ports; overrun flags clear 65 ns after
       the rise
     - pass (H)
   * - camera reset alone, in mid-traffic; no other port touched
     - requirements (resets); interface, Resets
     - ``reset_pix``: one reset on each of ports 0 to 7 at a random point, 30
       or 36 ns, all ports busy. ``park``: port 4 on ``clk_park``.
       ``overrun``: port 3, 40 ns
     - the common checks for the port, and every window of the other seven
       ports exact
     - pass (H)
   * - no transfer while the logic behind a port is held; beats refused then
       set no flag
     - requirements (resets); interface, Resets and Status flags
     - every reset of every run
     - no valid window (first common check); beats sent while the reset is
       low (the rest of the cut frame, the sweeps' writes) never show; no
       overrun flag
     - pass (H)
   * - a camera beat in the first pixel cycle after each reset ends is
       discarded
     - requirements (resets); interface, Where requests meet
     - ``reset_core`` core sweep: 80 beats, one per port in each of 10
       rounds. ``reset_pix`` camera sweep: 80 beats, 10 on each port. Each
       beat is a frame start or a write of ``CONTROL`` = 0
     - the frame never comes out; the next frame is not disabled by the write
     - pass (H)
   * - ``win_ready`` in the first core cycle after each reset
     - interface, Where requests meet
     - every reset of every run: ``win_ready`` is 1 for 2 ns after the rise
     - no valid window, and the windows that follow are exact
     - pass (H)
   * - ``core_clk_sel`` raised in the first ``clk_isp`` cycle after a core
       reset
     - interface, Resets and Clock switch
     - ``reset_core`` core sweep, rounds 3 and 7; rounds 4 and 8 then reset
       the core on ``clk_park``
     - ``clk_park`` within 20 ns of the rise, pause at most 12 ns
       (the bound for a select of 1 at the rise; none is given for a change
       just after it)
     - pass (H)
   * - a port takes beats again at most 60 ns after its later reset rises, in
       FULL and PARK; a register write is taken at once
     - interface, Resets and Registers
     - ``config_after_reset`` (camera resets of ports 5 and 6, one core
       reset), ``park`` (port 4 and the core on ``clk_park``), and every
       sweep below
     - a ``LINE_WORDS`` write at the first pixel edge 60 ns after the rise and
       a frame start on the next edge; the frame comes out exactly, at the
       width written
     - pass (H)
   * - either reset returns the registers to their reset values; no stale
       beat is read after a reset
     - interface, Registers and Where requests meet
     - ``config_after_reset``; ``reset_pix`` (port 5, a ``CONTROL`` = 0 write
       as the last beat, 9 offsets); both sweeps, whose last beat before each
       reset is a write of ``ENABLE`` = 0 or ``BORDER_ZERO`` = 1
     - the frames after the reset come out with ``ENABLE`` = 1 and a
       replicated border
     - pass (H)
   * - each reset alone at its minimum length (30 ns)
     - requirements (resets); interface, Resets
     - core: ``reset_core`` (4 of the 8, all 10 sweep rounds), ``park``
       (30 ns in mid-traffic on ``clk_park``, and the switch sweep). Camera:
       ``reset_pix`` (17 of 26, the 6 resets behind a closed frame, the sweep)
       and ``park``
     - the common checks
     - pass (H)
   * - all resets together at their minimum length
     - requirements (resets)
     - ``reset_all``: every reset at once for 30 ns in mid-traffic. Overlap
       sweep: the core reset and each camera reset for 30 ns, the camera reset
       of port ``p`` starting ``5.8 (4p + round) - 90`` ns after the core
       reset, 32 offsets from -90 to +89.8 ns over 4 rounds
     - every port takes a frame 60 ns after its later reset, the common checks
     - pass (H)
   * - from a random start state
     - requirements (resets); interface, Resets (switch from unknown power-up values)
     - ``reset_all``: 300 ns of random camera beats, ``win_ready`` and
       ``core_clk_sel`` (changed every 10 ns) with every reset high, first from
       random power-up values and then three times from the state that the
       run has reached, one of them with ``core_clk_sel`` = 1 at the reset.
       Then every reset together for 30 ns
     - both flags clear 61 ns after the rise; every port takes a frame; the
       clock monitor from the rise
     - pass (H, W); see the notes on the start state
   * - camera reset in each cycle of a transfer between clocks
     - requirements (resets); DR-7; interface, Where requests meet
     - ``reset_pix``: ports 2 and 5, the reset 0.3 to 15.9 ns after a beat (9
       offsets). Camera sweep: on each port its last beat, a write, sampled at
       each pixel cycle from about 24 ns before the reset falls to 25 ns after
       (10 rounds)
     - the write never survives the reset; the next frame is exact; no
       overrun
     - pass (H)
   * - core reset in each cycle of a transfer between clocks
     - requirements (resets); DR-7; interface, Where requests meet
     - ``reset_core``: 0.3 to 12.1 ns after a pixel beat of port 0 (8
       offsets). Core sweep: port ``p``'s last beat, a write, sampled at its
       first pixel edge after ``5 (round - 4)`` ns from the fall, so the eight
       pixel phases place 80 writes at most 0.71 ns apart from 20 ns before the
       fall to the end of the reset
     - as above, on all eight ports
     - pass (H)
   * - a reset in each part of the other domain's handshake
     - requirements (resets); DR-7
     - the overlap sweep of ``reset_all`` (above). ``stopped_clock``: a 40 ns
       core reset with each pixel clock stopping at each of its edges in the
       handshake
     - as above; a stopped port stays held until its clock runs, and the
       frame in flight at the restart is dropped
     - pass (H)
   * - core reset in each cycle of a clock switch
     - requirements (resets); interface, Resets and Clock switch; DR-27,
       DR-28, DR-30
     - ``park`` switch sweep: a 30 ns core reset falling 0.3 to 12.0 ns after
       ``core_clk_sel`` changes, 14 steps of 0.9 ns, to ``clk_isp`` and then
       to ``clk_park``. Then 3.6, 4.0, 4.4, 4.5, 5.0 and 6.0 ns into the
       switch to ``clk_park``, each falling 0.15 ns before a ``clk_park``
       rising edge
     - the clock monitor by case; ``stat_core_park`` names the selected clock
       25 ns after the rise; every port takes a frame
     - pass (H)
   * - a second core reset soon after a first, with ``core_clk_sel`` at 1
     - interface, Resets; DR-31
     - ``park``: on ``clk_park``, a 30 ns core reset and a second one 5.0, 8.0,
       10.8 and 11.7 ns after it rises, falling 0.15 ns before a ``clk_park``
       rising edge
     - as above
     - pass (H)
   * - a core reset in a switch to ``clk_park`` held over from a switch to
       ``clk_isp``
     - interface, Resets and Clock switch; DR-32
     - ``park``: on ``clk_park``, ``core_clk_sel`` to 0 and back to 1 after 2.0
       ns (a 30 ns core reset 3.0 or 9.5 ns later) or 5.0 ns (the reset 6.5 ns
       later). The two later resets fall 0.15 ns before a ``clk_park`` rising
       edge
     - as above, and the reset must find a switch to ``clk_park`` pending
     - pass (H)
   * - overrun flag cleared by a reset of its own port only
     - interface, Status flags
     - ``reset_pix``: flags set on ports 0 and 4, then a camera reset of port 0
       and one of port 4. ``reset_core``: flags on ports 1 and 6, then a core
       reset. The cameras keep sending through each reset
     - the reset port's flag clear 65 ns after the rise, the other port's flag
       still set, no flag set again
     - pass (H)
   * - parity flag cleared by a reset of its own port
     - interface, Word format and Status flags
     - ``reset_all``, from random power-up values: after the first reset
       every port sends a frame of three lines of one word with
       ``LINE_WORDS`` = 8, so the reader also returns seven words of each line
       that nothing wrote since power-up. Then a camera reset of port 0 and a
       core reset
     - parity flags may rise during the frames, whose pixels of unsent words
       are not compared. Every flag clear 61 ns after the first reset, port
       0's flag clear 65 ns after its camera reset with the other seven as
       before it, and every flag clear 65 ns after the core reset
     - pass (W); all eight flags were set before the camera reset

The switch sweep failed in every earlier revision of the bench. Runs A to C
(RTL of 48ea8b7) failed it on the 8 ns that the interface then gave for every
core reset: a reset 1.2 to 3.9 ns after ``core_clk_sel`` rose kept the core
clock low for 8.4 to 11.1 ns. Runs D to F, and the hand-built G (RTL of
7db8d4a), failed it on an intermediate correction that judged the case by
when the low time began. The interface was corrected twice (see the design
review, DR-27 to DR-35), and the bench now judges each reset by the cases
above, taken at the pins.

The results of this revision come from these runs, with the RTL of 7db8d4a:

- H: ``signoff run signoff/caryatid_lb.toml --only bench --out
  build/h10/top_bench``. ``PASS bench 25 of 25 items passed``, BENCH PASS in
  all 12 runs. The runs took 62.6 s in all on a loaded machine (``note: the
  runs took 63 s in all; over 40 s makes gatesim and mutants slow``) and
  30.9 s in the first pass (below), for 333 us of simulated time, 30.4 us of
  it in ``park``.
- I: ``signoff run signoff/caryatid_lb.toml --only bench,coverage,mutants
  --out build/h10/top_cov``. Bench as in H. ``PASS coverage 3 of 3 items
  passed``: 99.3% of lines (591 of 595) and 99.2% of branches (256 of 258).
  The lines missed are the parity-error branch of the read engine, which
  that bench did not reach, and a case default. ``PASS
  mutants 2 of 2 items passed``: 27 of 30 caught in the ``all`` draw and 18
  of 20 in the control draw (see Mutants).
- J: ``signoff run signoff/lb_port.toml --only bench,coverage,mutants --out
  build/h10/port_cov``, the same bench through the partition's
  configuration. ``PASS bench 17 of 17 items passed`` (36.3 s of
  simulation), ``PASS coverage``: 99.1% of lines (437 of 441) and 99.0% of
  branches (207 of 209), missing the same read engine lines as I. ``PASS
  mutants``: 27 of 30 in the ``all`` draw (2 more proved equivalent) and 18
  of 20 in the control draw (1 more).
- K: the ``park`` run on a copy of the testbench whose bounds are read from
  plusargs and whose error limit is lifted, built by hand with the sign-off
  command's Verilator options. Each bound was lowered in turn (below).
- L: a copy of the testbench with a run of its own that maps the low time
  against the reset's place, built the same way. It applied 363 resets 0 to
  12 ns after ``core_clk_sel`` rose at three ``clk_park`` phases, 196 from
  3.4 to 4.7 ns with the fall 0 to 1.3 ns before a ``clk_park`` edge, 183 and
  196 second resets 0 to 12 ns and 10.6 to 11.9 ns after a first, 264 and 112
  resets after a held-over select, and 121 in the switch to ``clk_isp``.

H and I were first run before the one-beat frames of ``frames`` (see
Mutants) were added. That pass gave the same ``park`` figures and the same
mutant verdicts. Its checks failed only on the ``signoff/pending`` rows of the
earlier miss (``fail pending/run/test=park: nothing fails under the pending
row *:bench:run/test=park: remove the row``), and those rows have since been
removed. Gate-level runs were not repeated.

The parity row and the random start of ``reset_all`` came with the bench of
1b0c83e, on the RTL of 440aa7e, which has not changed since. Their runs, on
31 December 2026:

- W: ``signoff run signoff/caryatid_lb.toml --only
  lock,design,bench,coverage,mutants -j 3`` at 1b0c83e, 74 min beside the
  other runs. ``PASS bench 25 of 25 items passed`` (27.0 s of simulation),
  and in ``reset_all`` ``parity flags after reads of words never written:
  ff``. ``PASS coverage``: 100% of lines (589 of 589) and of branches (274 of
  274). ``PASS mutants``: 29 of 30 and 19 of 20 caught, with the survivors 14
  and 102 as before.
- Y: the same with ``signoff/lb_port.toml``, 71 min. ``PASS bench 17 of 17
  items passed`` (32.2 s), ``PASS coverage``: 100% of lines (432 of 432) and
  of branches (223 of 223). ``PASS mutants``: 27 of 30 (2 more proved
  equivalent) and 18 of 20 caught, with the survivors 12, 19, 25, 90 and 100
  as before.
- X: ``signoff run signoff/caryatid_lb.toml --only bench`` on a copy of
  1b0c83e without line 228 of ``lb_read_engine.sv`` (``stat_parity <=
  1'b0`` under ``core_hold``). ``FAIL bench 24 of 25 items passed``:
  ``reset_all`` failed with 12 errors, the first ``status flags 00 ff after
  reset`` at 391 ns, then ``port 0: parity flag still set after reset``
  after the camera reset and every port's after the core reset. The other
  eleven runs passed.
- G: ``signoff run signoff/caryatid_lb.toml --only gatesim -j 4 -D
  port_views=build/lb_port/abstract`` at 1b0c83e, on the top's synthesized
  netlist, with the partition's views made from its placed database as in
  CI. 12 of 13 items passed: every run on ``files.synth`` from all ones and
  from seeds 1 to 3. The item of the final netlist could not run (``there is
  no file build/caryatid_lb/final/caryatid_lb.odb``), since the top was not
  rebuilt on this machine, so the check errored. The command appends its own
  start after the run's plusargs, so ``reset_all`` still starts from all ones
  there. From all ones no parity flag rose on the unwritten words (``parity
  flags after reads of words never written: 00``); from each seed all eight
  did.

In ``park`` (H) the low times of the two switch cases reached their bounds
to the picosecond:

.. list-table::
   :header-rows: 1
   :widths: 26 10 24 22 18

   * - case
     - resets
     - longest low time of ``win0_clk``
     - latest end after the fall
     - bound
   * - no switch to ``clk_park`` pending
     - 25
     - 2,870 ps, all of it in the reset
     - 7,472 ps
     - 8 ns in the reset
   * - in a pending switch to ``clk_park``
     - 19
     - 11,988 ps
     - 11,488 ps
     - 11,988 ps, ending by 11,544 ps
   * - soon after another
     - 4
     - 19,092 ps
     - 11,492 ps
     - 19,092 ps

The steps gave these low times (``win0_clk``, the longest in each reset):

.. list-table::
   :header-rows: 1
   :widths: 40 22 20 18

   * - core reset
     - case
     - longest low time
     - latest end after the fall
   * - 0.3 to 8.4 ns into the switch to ``clk_isp``
     - none pending
     - 2.0 to 2.7 ns
     - 0.4 to 6.7 ns
   * - 9.3 to 12.0 ns into the switch to ``clk_isp``
     - none pending
     - none
     -
   * - 9.3 to 12.0 ns into the switch to ``clk_park`` (``stat_core_park``
       already 1)
     - none pending
     - 2.2 to 2.8 ns
     - 5.7 to 7.5 ns
   * - 3.9 to 8.4 ns into the switch to ``clk_park``
     - pending
     - 2.5 to 4.0 ns
     - 5.7 to 6.7 ns
   * - 1.2, 2.1 and 3.0 ns into the switch to ``clk_park``
     - pending
     - 8.4, 9.3 and 10.2 ns
     - 11.1 ns
   * - 0.3 ns into the switch to ``clk_park``
     - pending
     - none
     -
   * - 3.6 and 4.0 ns, 0.15 ns before a ``clk_park`` edge
     - pending
     - 11.1 ns (12.5 periods)
     - 11.4 and 11.0 ns
   * - 4.4 and 4.5 ns, 0.15 ns before a ``clk_park`` edge
     - pending
     - 11.988 ns (13.5 periods)
     - 11.5 and 11.4 ns
   * - 5.0 and 6.0 ns, 0.15 ns before a ``clk_park`` edge
     - pending
     - 3.9 and 3.6 ns
     - 5.6 and 6.3 ns
   * - second reset 5.0, 8.0, 10.8 and 11.7 ns after the first
     - soon after another
     - 12.0, 14.7, 18.2 and 19.092 ns (21.5 periods)
     - 10.7 to 11.5 ns
   * - 3.0 ns after a select held over 2.0 ns into the switch to ``clk_isp``
     - pending
     - 2.4 ns
     - 3.8 ns
   * - 9.5 and 6.5 ns after a select held over 2.0 and 5.0 ns into the switch
       to ``clk_isp``
     - pending
     - 11.988 ns (13.5 periods)
     - 11.5 ns

The map of run L found no longer low time in either switch case, and ends
after the fall of at most 11,532 ps in a pending switch. With no switch
pending, the core clock stayed low for at most 3.9 ns inside a reset. The
longest low times need both clocks at a given phase. In a pending switch, 13.5
periods came only from resets 4.4 to 4.7 ns after the select that fall at most
0.3 ns before a ``clk_park`` rising edge, and 12.5 periods from 3.5 to 4.3 ns.
For a second reset, 21.5 periods came only 11.7 to 11.9 ns after the first
rose and at most 0.3 ns before a ``clk_park`` edge. Below that the low time
grows by one period for each ``clk_isp`` period of the gap, until the park leg
starts before the second reset. After a held-over select, 13.5 periods came
where the reset fell 11.0 to 11.5 ns after the select first changed. The bench
therefore places its fine steps, its second resets and two of its held-over
resets by the phase of its own ``clk_park``, which it can do because its
clocks keep a fixed ratio.

Notes and weaknesses:

- A window in the first 30 ns of a reset is not judged, because the interface
  does not say how soon the hold takes effect. 30 ns is the minimum reset
  length.
- ``reset_all`` starts from random power-up values: its plusargs add
  ``+verilator+rand+reset+2``, so Verilator sets every register, every SRAM
  word and the bench's uninitialised variables at random from the sign-off
  command's seed 1. Its random start state is then one that random inputs
  reach from those values. The other eleven RTL runs start from zero, and
  other start states are left to the sign-off command's gate-level runs,
  which start every run from three random states and from all ones.
- A parity error is made only from power-up data, so the flag's rise is not
  required: from all ones, for example, every word has even parity. From
  seed 1 every flag rises (W), and a reset with no clear under ``core_hold``
  leaves them set (X).
- No case writes ``CLEAR`` bit 1 while a parity flag is set, so the flag's
  clear by register is not checked.
- A camera reset is synchronized on its pixel clock, so the camera sweep steps
  by pixel cycles. Its resets on different ports overlap in time, which the
  interface allows, since no other port is touched.
- The older first-cycle frames of ``reset_core`` (ports 2 and 5) and
  ``reset_pix`` (port 1) accept either outcome. The sweeps hold the first-cycle
  beat to being discarded, as the interface says.
- The clock monitor checks that ``clk_isp`` returns within 14 ns of the fall,
  not the 6 ns stop of the ``clk_park`` leg, and cannot see the request return
  after eight ``clk_isp`` cycles.
- ``stopped_clock`` resets the core for 40 ns, above the 30 ns minimum.
- The two switch cases meet their bounds with no margin: 11,988 and 19,092 ps
  at the worst phases, exactly 13.5 and 21.5 periods (DR-35). A gate-level
  run with duty-cycle distortion can exceed them.
- The monitor counts the bounds in periods of the bench's ``clk_isp``
  (888 ps), so they are 12 to 19 ps below the interface's figures in ns.
- The 8 ns of a reset with no switch pending is taken as the part of the low
  time inside the reset, as the interface's heading reads. A low time that a
  switch began before such a reset is held to 12 ns up to the fall, and in
  run L one lasted 11.8 ns in all (a second reset 12.0 ns after a first, just
  outside the third case, 6.7 ns of it inside the reset).
- A select pulse too short to be taken leaves the monitor's pending switch
  open until ``stat_core_park`` next rises or a core reset ends with the
  select at 0, so a reset in that time would be held to the looser bound. No
  run has a core reset there.
- Each low time is judged alone. Where ``clk_park`` still gives a pulse after
  the fall (DR-29), the low times on either side of it are not added.
- The fine steps, the second resets and two held-over resets reach the worst
  phase only with the bench's own clock ratio. Another ratio would need a new
  map.

Each new check was seen to fail on a bad input, on scratch copies:

- A capture register that keeps a beat taken while the port is held (RTL copy)
  fails ``reset_core`` and ``reset_pix`` in their sweeps, where a beat sent
  in the reset leaks into the frame after it. ``stopped_clock`` fails too.
  The other runs pass, apart from ``park``, which then failed on the design
  itself.
- An overrun flag that no hold clears (RTL copy) fails the flag test in
  ``reset_pix``, with the flag still set after the reset.
- A parity flag that no hold clears (RTL copy, X) fails ``reset_all``: the
  flags set before the first reset are still set after it, and those set
  by the unwritten words after the camera and core resets.
- A flag test that applies a core reset in place of the camera reset of port
  0 (testbench copy) fails with ``port 4: overrun flag cleared by the camera
  reset of port 0``.
- Each bound of the clock monitor, lowered in turn on a testbench copy (K),
  fails ``park``, while the other bounds still pass:

  .. list-table::
     :header-rows: 1
     :widths: 30 70

     * - bound lowered
       - first error
     * - 8 ns to 2.5 ns, no switch pending
       - ``win0_clk: low for 2598 ps inside a core reset with no switch to
         clk_park pending (2598 ps in all), longer than 2500 ps``, on the
         34 ns core reset on ``clk_park``, then on the 30 ns one and on four
         sweep steps. The 14 ns return of ``clk_isp`` falls to 8.5 ns with it
         and fails too
     * - 13.5 to 13.4 periods in all, pending switch
       - ``win0_clk: low for 11988 ps in a core reset in a pending switch to
         clk_park, longer than 11899 ps``, at 4.4 ns and 4.5 ns and both late
         held-over resets
     * - 13 to 12.9 periods after the fall, pending switch
       - ``win0_clk: low until 11484 ps after the fall of a core reset in a
         pending switch to clk_park, later than 11455 ps``, at 4.4 ns and
         both late held-over resets
     * - 21.5 to 21.4 periods, soon after another
       - ``win0_clk: low for 19092 ps in a core reset soon after another with
         core_clk_sel = 1, longer than 19003 ps``, at the 11.7 ns gap

Run time
--------

The sign-off command runs the bench once for each of its twelve runs, and
gate-level simulation and the mutant draws repeat them many times, so all
runs together must stay under 40 s. The simulator's speed was about the same
in every run and phase (about 9 us of simulated time per second), so the time
went into the fixed cost of each time step and not into the scoreboard. A
profile of ``park`` put about a quarter of the time in the simulator's trigger
scheduling and a fifth in processes that were woken and went back to sleep:

- every task that waited with ``@(posedge clk_pix[p])`` gave each of its
  inlined calls a trigger of its own, 175 in all, and each was evaluated and
  scheduled at every time step. The tasks now wait through ``pixel_edge``,
  whose constant indices share one trigger for each clock (16 in all),
- the per-port sequences of ``frames``, ``reset_pix`` and ``overrun`` were 23
  processes that waited on start flags for the whole of every run, and the
  simulator resumed them at every time step. They are now forked from the
  main process where they start.

Neither change touches a stimulus or a check. Every log line of the twelve
runs, the sign-off command's own clock and reset lines included, is the same
before and after. A row cache for the expected windows was also tried and
gave no measurable gain, so it was left out.

CPU time of each run (seconds), the bench built with the sign-off command's
Verilator options and the runs made one after another on a shared machine at
a load of about 7:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before (8889fc8)
     - after (505016f)
   * - ``workload``
     - 3.47
     - 1.38
   * - ``mode_switch``
     - 2.67
     - 1.62
   * - ``reset_core``
     - 2.55
     - 1.13
   * - ``reset_pix``
     - 5.07
     - 1.55
   * - ``reset_all``
     - 1.72
     - 0.81
   * - ``overrun``
     - 1.23
     - 1.01
   * - ``frames``
     - 2.67
     - 1.13
   * - ``width_change``
     - 2.22
     - 0.94
   * - ``edges``
     - 1.64
     - 0.75
   * - ``config_after_reset``
     - 1.87
     - 0.74
   * - ``park``
     - 12.21
     - 4.13
   * - ``stopped_clock``
     - 0.99
     - 0.32
   * - all twelve
     - 38.31
     - 15.51

The sign-off run at 505016f (``signoff run signoff/caryatid_lb.toml --only
design,bench --out /var/cache/wt-bench-out/bench -j 1``, 30 December 2026)
gave ``PASS bench 25 of 25 items passed`` with a simulation time
(``rtl_simulation_s``) of 19.4 s, against 33.8 s for the same command at
8889fc8 on 29 December 2026. Note that the figures move with the load of the
machine by up to a third.

The mutant draws were run again on the changed bench at 505016f
(``signoff run signoff/caryatid_lb.toml --only bench,mutants -j 2``, 30
December 2026, 32 min). ``PASS mutants 2 of 2 items passed``: 29 of 30 caught
in the ``all`` draw and 19 of 20 in the control draw, and the survivors are 14
and 102, as before the change. The bench's runs took 23.4 s of simulation
there, beside the mutant jobs.

Mutants
-------

The sign-off tool draws mutants of the RTL and runs the testbench on each. The
partition's configuration runs the same top-level testbench, with the mutant
in every port. The current draws (runs S and T below) give:

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - level
     - ``all`` draw
     - control draw
     - survivors
   * - ``lb_port``
     - 27 of 30 caught, 2 more proved equivalent
     - 18 of 20 caught
     - 12, 19 and 25 (``all``), 90 and 100 (control)
   * - ``caryatid_lb``
     - 29 of 30 caught
     - 19 of 20 caught
     - 14 (``all``), 102 (control)

Both levels pass the tool's bars. Every survivor that no case catches gets a
proof that no port can see it, or else stays open with the trace that shows
where a port sees it.

Two bench cases were written for earlier survivors. The ``frames`` run ends
with eight one-line frames of one beat on every port, each after a one-line
frame of another width, so that the frame's only line end reaches the top soon
after its open. It does not catch camera 5's inverted ``open`` (102), and the
proof below shows why. The ``stopped_clock`` run ends in test mode
(``test_mode`` = 1, ``scan_en`` = 0) with every port reset again for 100 ns on
``clk_scan``. Each camera then sends one frame of 2 to 5 lines of 10 to 30
pixels, one beat in four ``clk_scan`` cycles, and each beat is held only from
2.5 ns before a rising edge of ``clk_scan`` to 2.5 ns after it. A pixel side
that samples on the falling edge sees no beat, so its frame never comes out.
This catches the inverted ``clk_scan`` input of port 5's pixel-clock scan mux
(draw 16 at the top). The camera is slowed to one beat in four cycles because
the writer needs more than one core cycle for each beat.

``reset_all`` starts from random power-up values and sets the parity flags
from words that nothing wrote, so a reset that leaves a parity flag set (line
228 of ``lb_read_engine.sv`` removed, in neither current draw) fails it (X,
under Reset rules).

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - survivor
     - what settles it
   * - top 14: ``u_clock_root.rst_manager_n`` stuck at 1 (lb_clock_root.sv 72)
     - proved unobservable (``caryatid_lb_14.sby``). The manager's ``rst_n``
       is the only load of ``rst_manager_n``, so the job removes the reset's
       branch (lb_buffer_manager.sv 111), and the manager then keeps its
       group state through a reset until the port's hold clears it.
       ``manager`` runs both managers on shared inputs from zeros, with each
       port's ``core_hold`` set two cycles after every cycle of reset. It
       proves (abc pdr) that a port's grant, line count and end of frame are
       equal once its ``core_hold`` has been 0 for seven cycles, its width
       and control bits once it also has sent no release for four cycles and
       holds lines, and that an answer that ends a frame counts a line.
       ``reader`` and ``writer`` run two copies of the read engine and of the
       writer from any state that is equal in both, with answers that may
       differ outside those cycles, and prove every output equal (k-induction
       of depth 2). The engine reads no answer until ``answer_wait`` is 0,
       which takes 8 cycles after a hold and 5 after a release
   * - top 102: ``open`` of camera 5 inverted in the buffer manager
       (lb_buffer_manager.sv 32)
     - proved unobservable (``caryatid_lb_106.sby``, named after the mutant's
       number in an earlier draw). The mutant takes a frame's width and
       control into the manager one cycle late, so only a line end in the
       cycle after the open register could store the old width. The job
       inverts ``open`` where its only reader takes it (line 139). The proof
       runs port 5's writer and reader, the barrel's line-end register and
       both managers together, with every register from zero, and every
       answer to every port is equal (abc pdr). The manager's answers go only
       to the partitions
   * - partition 12: ``line_go`` stuck at 1 in the load of the line record's
       head (lb_read_engine.sv 395)
     - proved unobservable (``lb_port_12.sby``). The mutant reloads the head
       in every cycle in which the record is empty. The head is read only
       while a line streams or has just ended, and then the record is never
       empty
   * - partition 19: bit 0 of the constant in row 2's ``lines_q - 4'd1``
       (lb_read_engine.sv 138)
     - proved unobservable (``lb_port_19.sby``). A lemma shows that a line
       is never set up with the frame's end in view and its own line past
       the counted lines, so row 2 never takes the bottom clamp, and row 0
       takes it still less
   * - partition 25: ``setup_reach >= lines_q + 2`` stuck at 0 in row 0's
       ``below`` (lb_read_engine.sv 136)
     - proved unobservable (``lb_port_25.sby``), with the lemma of 19 for
       row 0
   * - partition 90: ``head_issued`` stuck at 1 in ``!head_issued``, and 100:
       ``row_count[i] < 2`` stuck at 0 (lb_read_engine.sv 304), both in row 1
       of the start rule
     - open, visible at the window output. Both drop row 1's wait for its
       second read, so a line can start before that read is issued. The
       search ``verify/mutants/open/lb_port_100.sby`` (abc bmc3) fails at
       step 76: one camera sends a frame of 20-pixel (2-word) lines,
       ``win_ready`` stays 1 and the top answers 4 cycles after each event.
       The mutant starts the frame's third line (the first with five
       distinct rows) one cycle early, so ``column_valid`` and then the
       port's ``win_valid`` rise one cycle early. The interface does not fix
       the time between lines, so a case must check the start rule itself

Proof jobs
~~~~~~~~~~

Each proof is an SBY job in ``verify/mutants/``, and ``make verify-mutants``
runs them all through ``verify/mutant_proofs.py``. A job names its mutant in
comment lines as a one-line change to an RTL file::

   # rtl/lb_buffer_manager.sv 139: if (open && !hold) begin => if ((open ^ (port == 5)) && !hold) begin
   # control: rtl/lb_buffer_manager.sv 103: if (release_group) begin => ...

The driver writes the changed file into the job's scratch folder with its
module renamed ``<module>_mutant``, so that the design and the mutant
elaborate side by side. No mutated copy of an RTL module is kept, and a job
fails once its line no longer holds the text. Where the tool mutates one
generated row or one port, the job's change is guarded by the row or port
number. Every job reads the kit cell models from
``verify/mutants/kit_cells.sv``.

The first pass runs every task but ``control`` of each job in
``$(BUILD)/verify/mutants/<job>/`` and prints one line per job: PROVED when
every task ends in ``DONE (PASS)``, or else FAILED, UNDECIDED (a time-out
too) or ERROR. ERROR covers a job that cannot be read, a change that cannot
be applied and an SBY run with no closing status. The second pass
(``--control``) runs the ``control`` task of each job, a bounded search
(smtbmc yices) on a mutant that the bench catches, and fails unless each ends
in a counterexample. make fails unless every job is proved and every control
fails.

The partition's jobs compare the read engine with its mutant at the engine's
ports (``verify/mutants/engine_miter.sv``). The rest of the partition is the
same logic in both copies and the engine's inputs from it are left free, so
equal engine outputs in every cycle give equal partition outputs. The
comparison is a k-induction with every register of the two copies equal,
except the line record's head while the record is empty. 19 and 25 first
prove their lemma on the unmutated engine and then take it as an assumption.
The lemma holds only for answers that follow the interface (Buffer manager
section), which the miter models:

- the groups (free, full, one or two lines, frame end, both pointers, the
  events' order and ``bm_hold``), in which the writer's line ends and closes
  are free but a line goes only into a free group,
- ``bm_lines`` and ``bm_eof`` from that model, counting the first line of the
  writer's group where the count reaches it, at most 4 cycles after the
  event, never stepping back to an older state,
- ``bm_rd_width`` between 1 and 128 while lines are held, once the top has
  taken every hold and release.

The lemma's own proof (k-induction of depth 6) asserts with it how the engine
stands against the model: releases still to reach the top, the reader's line
inside the run of full groups, the last line of a frame as the run's last,
and the answers exact once they show the frame's end.

Runs and figures
~~~~~~~~~~~~~~~~

- S: ``make lb_port-signoff SIGNOFF_JOBS=4 THREADS=10``, that is
  ``signoff run signoff/lb_port.toml --release -j 4``, on the RTL of 377d5d0
  (packed tracking arrays), ended 2026-12-29 22:19 UTC. ``SIGNOFF PASS
  lb_port`` with ``PASS mutants 2 of 2 items passed`` and the partition's
  figures above.
- T: ``signoff run signoff/caryatid_lb.toml --only
  lock,design,bench,coverage,mutants -j 3`` with an out folder of its own, on
  the RTL with the packed tracking arrays (committed as 377d5d0), ended
  2026-12-29 19:21 UTC. ``PASS mutants 2 of 2 items passed`` and the top's
  figures above.
- V: ``make verify-mutants BUILD=<scratch folder>`` at 41d8725, 2026-12-30
  from 00:55 to 01:02 UTC (7 min). All five jobs ``PROVED`` and all five
  controls ``FAILED (expected)``, and make exited 0.
- B: ``python3 verify/mutant_proofs.py --folder <folder>`` on two broken
  copies of jobs at 41d8725, 2026-12-30 00:55 UTC. A copy of
  ``lb_port_19.sby`` whose change names line 137 gave ``ERROR: lemma
  rtl/lb_read_engine.sv:137 does not hold 'lines_q - 4'd1' exactly once``,
  and a copy of ``lb_port_12.sby`` whose change is draw 103 (``line_go``
  inverted, which the bench catches) gave ``FAILED: proof FAIL, 3 s``. The
  driver exited 1.
- O: ``python3 verify/mutant_proofs.py --folder verify/mutants/open`` at
  41d8725, 2026-12-30 from 00:56 to 01:05 UTC. ``lb_port_100: FAILED:
  default FAIL, 523 s`` at step 76 (``column_valid``). make does not run
  this folder.

Run V gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - job
     - proof tasks (time)
     - control (mutant, failing step, time)
   * - ``caryatid_lb_14``
     - ``manager`` 109 s (abc pdr), ``reader`` 152 s and ``writer`` 4 s (k-induction of depth 2)
     - draw 105, ``bm_lines`` at step 3, 2 s
   * - ``caryatid_lb_106``
     - ``proof`` 50 s (abc pdr)
     - draw 105, ``bm_lines`` at step 3, 3 s
   * - ``lb_port_12``
     - ``proof`` 22 s (k-induction of depth 4)
     - draw 103, ``bank_req`` at step 3, 3 s
   * - ``lb_port_19``
     - ``lemma`` 1 s, ``proof`` 25 s (k-induction of depth 6)
     - draw 18, ``bank_req`` at step 7, 3 s
   * - ``lb_port_25``
     - ``lemma`` 1 s, ``proof`` 22 s (k-induction of depth 6)
     - draw 18, ``bank_req`` at step 7, 3 s

The controls of 14 and 106 use draw 105 of the top's control draw before the
packed arrays (camera 5's ``write_lines_next`` at 1 after the close step, on
the path that does not pass the hold), which the bench caught then. The
partition's controls use draws 18 (``read_group[0]`` stuck at 1 in row 1's
``setup_slot``) and 103 (``line_go`` inverted) of run S.

These jobs were removed, because run S or T no longer draws their mutant:

- ``caryatid_lb_18`` and ``caryatid_lb_110`` (a constant write into port 4's ``row_filled`` and port 1's ``last_word`` load, lines that the engine no longer has).
- ``lb_port_347`` and ``lb_port_453`` (the ``row_count`` clear at a line start and the constant in ``bm_release <= 1'b0``).
- ``open/lb_port_124`` (``answer_wait[1]`` in ``line_go``), a search that had shown a read request two cycles early on the earlier engine.

``lb_port_117`` and ``lb_port_119`` became ``lb_port_25`` and ``lb_port_19``.

Notes and weaknesses:

- The partition's jobs and the top's ``manager`` and 106 start from zeros, as
  the sign-off tool's own proof of a mutant does, and a hold can come in any
  cycle. The ``reader`` and ``writer`` halves of 14 start from any state that
  is equal in both copies. Unknown power-up values are otherwise not covered.
- The miter replaces the writer by free line ends and closes under its group
  rule. Whether the partition's own writer keeps that rule is not proved
  here.
- The split of 14 rests on facts read from the RTL rather than proved: the
  port and manager resets are copies of one register in ``lb_clock_root``,
  ``lb_port_reset`` sets ``core_hold`` two cycles after a reset cycle, and
  each answer has one load in ``lb_port`` (the writer's ``grant_q`` or the
  read engine's entry registers) and one source at the top.
- The kit clock gate is a stand-in of its latch and AND
  (``verify/mutants/kit_cells.sv``). The search for 100 runs on one clock
  with the gates held open and zero data, which leaves the outputs' timing
  as it is. Its camera ends lines faster than a real camera can. The shift
  depends only on where the line start falls among the slots, which a real
  camera reaches too, but no gate-level or top-level run has shown it.
- The ``reader`` task maps the engine's arrays to registers, without which
  its base case ran past 30 minutes.
- Counterexamples from abc (``pdr``, ``bmc3``) on the top's harnesses come
  back as ``ERROR``, because ``yosys-witness aiw2yw`` stops on the trace, so
  the top's controls run on smtbmc.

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

The four-state run on the netlists of R12 and R5 failed on an unknown that the
hardware does not have. Synthesis mapped the next state of
``u_read.row_next[4][0]`` in the partition to ``(Q | a) & !(Q & b)``. During
the hold ``a`` is 0 and ``b`` is 1, so the flop is cleared in hardware, but in
simulation ``Q & !Q`` stays unknown while ``Q`` is. The first read of port 0
after reset (304 ns) then carried an unknown address bit, our SRAM model
corrupts the whole macro as the platform's does, and port 0 and then port 5
gave no window. Since 98ffbf3 every synchronous clear is a plain flop behind a
final AND2 or OR2 on D that ABC cannot fold into the data logic. On the
synthesized netlists of both levels the run then passes (0 unknowns in 3,690
checks, 170 windows from port 0 and 180 from port 5), and fails again with
``+force_x``. It has not yet run on final netlists of the rebuilt levels.

All three simulations have run on the final netlists of the earlier build (top R12,
partition R5), and none yet on those of R17 and R18.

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

Flat timing is the only check that sees where the partition's views are
kinder than its layout: sign-off times the top with the views as given
(``signoff help levels``). On R19, flat timing read the same return bit into
``u_port3/bank_ret[12]`` 38.6 ps worse than the sign-off run; about 29.5 ps of
that is inside the partition, where the view's setup arc (-42.3 ps, one value,
written at 0 ps input slew) is kinder than the flat path's -12.8 ps with the
top's 41.6 ps slew at the pin (runs/r20_top_eco2.rst). Every partition input
is written the same way, so a pass through the views does not close flat
timing on its own.

The cause, read on R17's partition (runs/r21_partition_views.rst):
``write_timing_model`` takes every delay at its nominal value, although the
top does not derate a check arc; it times each data input at 0 ps slew; and it
gives an output's earliest change the value of its latest, some ps late. The
views stage now mends each view with figures that ``flow/view_arcs.tcl``
measures on the partition (``flow/view_arcs.py``; its tests are
``tests/test_view_arcs.py``): setup and hold become tables over the data pin's
slew with the derates in them, and each clock-to-output arc gives the measured
arrival, the latest in the SS and TT views and the earliest in the FF view
(OpenSTA keeps only the first of arcs alike between two pins, so one view
cannot carry both). On R20's top (FULL), the top read through R17's mended
views gives setup -53.1 ps at SS, against -52.8 ps flat and +7.5 ps through the
written views, and -5.7 ps of hold at FF on ``u_port2/bm_open`` into
``u_bm.g_camera[2].open`` (-7.2 ps flat, +10.8 ps through the written view).
The top's own Liberty for the hand-off is still written as ``write_timing_model``
gives it.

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

SHIFT is measured too, with no limit, at both levels. OpenSTA passes no rising
edge through an ICG whose SE is held at 1, and SHIFT holds ``scan_en`` at 1,
so each session measures SHIFT's trees with ``scan_en`` free, as the circuit
passes the clock there. The partition's run lacked that line until R26's own
checks: it failed SHIFT with 1,800 of the 3,786 core sinks "without
clk_scan_core" on R26's partition (R25), and passed with the line on R23's
(SHIFT core skew 24.6 ps at SS and 17.2 ps at FF).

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

On R20's final top (after the second ECO round, ``make caryatid_lb-finish`` at
d19d51c) with R17's final partition, run at d19d51c:

.. code-block:: text

   mode   corner check     WNS_ps      TNS_ps
   full   ss     setup      -52.8    -11025.1 FAIL
   full   ss     hold        -0.2        -0.2 FAIL
   full   ff     hold        -7.2       -58.3 FAIL
   park   ss     setup      237.4         0.0 pass
   park   ss     hold         1.5         0.0 pass
   park   ff     hold        -7.2       -58.7 FAIL
   shift  ss     setup      577.2         0.0 pass
   shift  ss     hold        10.2         0.0 pass
   shift  ff     hold        -7.2       -55.1 FAIL
   flat timing FAIL
   SCAN_SHIFT lb_port PASS (4 chains, 1390 shift cycles)
   SCAN_SHIFT caryatid_lb PASS (34 chains, 1728 shift cycles)
   netlist: FOUR_STATE PASS: 5941 checks over 1.0 us after a 30 ns reset, 0 unknown (final netlists)
   MODE_SWITCH PASS: 3430 windows on 8 ports, 0 misses, 0 ports short, shortest phase 444.45 ps (final netlists)
   SLVT share PASS: 0.0% at both levels (top 47,634 cells, partition 24,562)
   floorplan check: 14 passed, 0 failed (top); channels 11.88 um, M7 reserve 33.2%

The setup miss is a partition's return register (``u_port4/u_read.ret_q[72]``),
the hold misses a partition's output register into the buffer manager
(``u_port2/u_packer.bm_open`` into ``u_bm.g_camera[2].open``, the partition's
register clocked 71 ps before the buffer manager's at FF). The sign-off run
passes both through the partition's views; the flat timing note above gives the
views' part. An earlier flat run on the first R20 final database, which still
held an unconnected buffer (``hold30155``), reported that buffer as a driver
without parasitics; it was stopped and run again on the second.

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
