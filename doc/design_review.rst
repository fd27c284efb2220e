Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below holds for the plan as it stood, and each fix is
in the specification (:doc:`specification`, :doc:`interface`). The last column
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 720-line frame leaves group {718, 719} full after its last line, so the next frame's writer stalls at line 6 while the reader waits for it; odd heights jam too.
     - serious
     - The reader releases every group of a frame after its last line; frame end travels as ``bm_close``.
     - bench run ``frames``; model test of heights 1 to 20; Murphi model
   * - DR-2
     - At a return-buffer depth of 2 a row can run dry while its next word waits up to 7 cycles for its slot and 5 more to arrive: about 94 windows per 100 cycles.
     - serious if chosen
     - Depth of 3 or more; a line starts only when every row holds its first word and has its second in flight or no read left.
     - ``FIGURE window_rate_pct`` of the workload run
   * - DR-3
     - The eight identical partitions cannot tell which line slot a bank holds for them.
     - minor
     - The map offset equals the barrel rotation, so slot ``s`` is line slot ``s`` for every port; ``bank_slot`` names it.
     - every bench run, all eight ports
   * - DR-4
     - A width decoded at the writer reached the reader's last lines of the previous frame with short blanking or ready held low.
     - serious
     - Each group carries its frame's width and control, stored as the writer fills it.
     - bench run ``width_change``; model test
   * - DR-5
     - A registered bank read mux gave five cycles of latency, and the 4-stage request record filed every word under the wrong request.
     - minor
     - Only the mux select is registered.
     - every window checked in every bench run
   * - DR-6
     - The platform SRAM model ORs each write into the old word, so a 0 never clears.
     - serious
     - Every simulation binds our own model with plain writes and the same corruption on an unknown address or write enable.
     - SRAM model test; gate-level runs
   * - DR-7
     - A reset of one domain moved one FIFO pointer before the other side knew: false overrun, a stale beat, or beats taken before the core side left reset.
     - serious
     - Per-port reset handshake that holds both sides, clears the pointers while both are held, and releases the pixel side last.
     - bench runs ``reset_core``, ``reset_pix``, ``reset_all``
   * - DR-8
     - A ``core_clk_sel`` that reverses mid-switch enabled both legs and made a 22 ps pulse.
     - serious
     - The switch registers its request and takes no new select until the switch under way has settled.
     - bench run ``mode_switch``; gate-level mode-switch simulation
   * - DR-9
     - A pulse-width bound of 444 ps fails outside any switch once an ICG shortens the high phase by a few ps.
     - serious for the exit criterion
     - Measured at the scan mux output in zero-delay gate-level simulation with exactly equal ``clk_isp`` phases.
     - gate-level mode-switch simulation
   * - DR-10
     - A late SRAM clock raises the hold need at the SRAM inputs and takes time from cycle 3, the tightest.
     - serious
     - SRAM clock pins about 50 ps early; return registers at the return barrel's output.
     - flat timing at SS and FF with the SRAM offset reported
   * - DR-11
     - Balancing the top's tree to the partitions' pins puts their registers 200 ps late, twice the skew limit, and ``bank_ret`` misses hold at FF.
     - serious
     - Each ``clk_core`` pin gets the partition's own insertion as pin latency; the top balances to registers.
     - flat skew and insertion script; flat hold at FF
   * - DR-12
     - The top's units exceed 18,000 instances once long-net repeaters are counted.
     - minor
     - Estimates per unit in the specification, corrected from the first synthesis.
     - first synthesis counts in ``runs/``
   * - DR-13
     - No top port carries the core clock, so across a FULL to PARK switch an ISP pipe on ``clk_isp`` takes a frozen window about three more times, and a pipe with its own mux switches at another moment.
     - serious
     - A forwarded core clock ``win<i>_clk`` per port, taken from the partition's tree beside the window registers; the bench samples on it.
     - bench run ``mode_switch``
   * - DR-14
     - A FIFO overrun that drops a frame end leaves the frame's last group open; the next frame then either merges with it or fills the one free group and stalls for good.
     - serious
     - After a drop the pixel side discards image beats until the next frame start, and a frame start with a frame open first closes that frame.
     - bench run ``overrun``; model test; Murphi model
   * - DR-15
     - The top's IR analysis had a load for the SRAMs only, though the partitions draw most of the current through the top's M8 and M9 grid.
     - serious
     - Each partition's power from its own sign-off run is applied at its M6 supply pins in the top's IR run.
     - top ``ir`` check (not built yet)
   * - DR-16
     - If a reset also dropped configuration beats until the next frame start, a camera that configures once after reset would run at the reset width.
     - serious
     - Register writes are taken as soon as the handshake ends; only image beats wait for a frame start; reset values are given, and configuration must be sent again after either reset.
     - bench run ``config_after_reset``; model test

Review of the barrel change
---------------------------

The move of the barrel's registers to the banks' side (8bb405a, after the RTL
freeze) had one more review against the specification and the change alone,
before the top was laid out again. The reviewer re-ran the proof and three
mutants of their own. Each finding below is given with what was done about it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - finding
     - severity
     - action
     - covered by
   * - DR-17
     - Each port's return slot drove 128 muxes a level, a select tree in series with the data at the start of cycle 4, as the request select was in cycle 2 in R14; the cycle 4 estimate of +80 ps left it out. The first tree of the new layout had cycle 4 at -163 ps.
     - blocking
     - Four return slot counters a port, each selecting 32 bits (7db8d4a); the return registers' clock leaves 50 ps early by useful skew (cts_top.tcl).
     - cycle 4 class of the path report; R18
   * - DR-18
     - Nothing kept the new registers near the central column, yet their place along the wire decides how cycles 3 and 4 (and 1 and 2) share it.
     - blocking
     - After global placement the request registers move to the barrel's outputs and the return registers 85% of the way from the bank mux to the barrel (``REGISTER_PULL``). No floorplan check bounds their distance from the column yet.
     - path classes of R18; no floorplan test (open)
   * - DR-19
     - The depth-4 base case compares the return data only at slot 0, so a return-path bug in slots 1 to 7 shows only as an undecided induction; the cited mutants broke the helper invariant, not the port comparison.
     - should fix
     - A BMC of depth 12 beside the induction; a mutant that keeps the invariant fails it at step 5.
     - ``make verify-barrel``
   * - DR-20
     - The path class script skips an empty selector, so a renamed register group drops out of its class silently.
     - should fix
     - The report now counts each register group (8, 8, 80, 1,024 and 1,024 cells) and stops on a mismatch; no other flow, constraint or check names the old ``u_barrel.request_`` or ``u_barrel.bank_ret`` registers.
     - every path class report from R18 on
   * - DR-21
     - The freeze point and the standing of R12 to R15 and the R15 ECO were left unsaid, and the review had no record.
     - should fix
     - The specification's RTL freeze section moves the top's freeze point to 7db8d4a and names R12 to R15 as runs of the earlier RTL; this section.
     - n/a
   * - DR-22
     - The return slot counters no longer derive from the request slot, so an upset misroutes a port's returns until the next core reset.
     - note
     - Left: derived copies would be merged in synthesis and undo DR-17. Listed as a weakness.
     - n/a
   * - DR-23
     - The cycles that the proof leaves out after a reset rest on the interface's reset rules, and the proof leaves ``lb_bank`` out.
     - note
     - The RTL freeze section now gives those rules and the assumption about ``lb_bank``.
     - ``make verify-barrel``; bench runs ``reset_core``, ``reset_all``
   * - DR-24
     - The SRAM inputs now come straight from registers, so their hold margin rests on the SRAM clock offset, which is smaller at FF.
     - note
     - FF hold at the SRAM pins is read in the cycle 2 class of each layout.
     - cycle 2 class of R18
   * - DR-25
     - The text claimed a layout that had not been placed and gave two cell counts for the frozen barrel without their runs.
     - should fix
     - The first layout is R18 (runs/r18_top_rebuild.rst).
     - n/a
   * - DR-26
     - interface.rst said that every register is reset and that the core reset clears the request and return registers.
     - note
     - Reworded: the core reset clears the valid and line-end bits and the slot counts (7db8d4a).
     - n/a

Review of the reset pause correction
------------------------------------

The bench's switch sweep showed that the interface's 8 ns low time of the core
clock in a core reset does not hold when the reset meets a switch to
``clk_park``. The first correction of the interface was reviewed against the
requirements, the interface and ``lb_clock_switch``, with edge-by-edge
timelines and a zero-delay simulation of the switch alone (about 34,000 reset
phases each way). The interface's reset section now gives the low times by case.
The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - finding
     - severity
     - action
     - covered by
   * - DR-27
     - A core reset falling 1.2 to 3.9 ns after ``core_clk_sel`` rises keeps the core clock low 8.4 to 11.1 ns into the reset, against the 8 ns that the interface gave for every reset.
     - serious
     - The interface gives the low time by case: 8 ns with no switch to ``clk_park`` pending, 13.5 ``clk_isp`` periods (12 ns) for a reset between the select's change to 1 and ``stat_core_park`` rising.
     - bench run ``park``, switch sweep
   * - DR-28
     - The first correction covered only resets falling after the last ``clk_isp`` pulse. A reset 1.2 ns after the select (the leg still running until 4.0 ns) gives 8.44 ns low, all of it inside the reset, and the bench still judged it against 8 ns.
     - serious
     - The case is stated at the pins (from the select's change to ``stat_core_park``), and the bench judges by the select, not by when the low time starts.
     - bench run ``park``, switch sweep
   * - DR-29
     - A reset falling within two ``clk_park`` cycles of the park leg's start still lets ``clk_park`` give one or two pulses after the fall, and the request then clears through the normal path.
     - should fix
     - Stated in the interface.
     - bench run ``park``, switch sweep
   * - DR-30
     - The total low time was not given. The worst single switch with a reset is 13.5 ``clk_isp`` periods (12.000 ns in the zero-delay simulation), with no margin to the switch's own 12 ns, and the sweep's steps do not reach it.
     - should fix
     - Stated as the bound. Sweep steps between the select's fourth ``clk_isp`` edge and the first ``clk_park`` edge are left to the bench.
     - bench run ``park``
   * - DR-31
     - A second core reset falling 5 to 12 ns after the first rises, with ``core_clk_sel`` at 1, keeps the core clock low for up to 21.5 ``clk_isp`` periods (19.1 ns), because the park leg is still held off from the first reset.
     - should fix
     - Stated in the interface and in the integration notes. Not changed in the RTL (below).
     - none yet
   * - DR-32
     - A select change held over from a switch to ``clk_isp`` gives the same long low times for resets up to about 11 ns after the select's last change.
     - should fix
     - Included in the interface's case.
     - none yet
   * - DR-33
     - From unknown power-up values both legs can run together until about the third ``clk_park`` edge after the clocks start.
     - note
     - Stated in the interface; it lies inside the power-up reset.
     - n/a
   * - DR-34
     - ``RESET_FORCE`` = 5 would end the low time at most 10 ``clk_isp`` periods (8.9 ns) after the fall, and taking the select after a reset only once the park side's hold has ended would remove DR-31. Neither reaches 8 ns with margin.
     - note
     - Left: the RTL is frozen, the requirements set no limit on the low time beyond the shortest pulse, and a change would need its own review.
     - n/a
   * - DR-35
     - The low time on the way to ``clk_park`` after a reset is 12.000 ns at the worst phase, exactly the interface's 12 ns, so a gate-level run with duty-cycle distortion can exceed it.
     - note
     - The interface counts synchronizers at their nominal two stages throughout; listed as a weakness.
     - n/a
   * - DR-36
     - A camera at full rate with lines back to back at one word in FULL, or one to three words in PARK, and one-line or two-line frames back to back, overran the input FIFO: the reader started a line's reads only after the previous line's last column and waited 8 cycles for every answer after a release, 15 to 33 cycles a line on top of its 10 ``W`` columns.
     - serious
     - The request side runs one line ahead of the stream with a two-entry line record, a group is released once its last read is issued, and the answer is read 5 cycles after ``bm_release``. A line then costs 10 ``W`` + 2 cycles and one-line frames follow every 12 to 14 cycles (Reader sequence).
     - bench runs ``frames`` and ``park`` (full-rate cases, failing before the change); Murphi pipeline model
   * - DR-37
     - The stream's start rule, read literally ("second word in flight"), never starts a line whose second word is already buffered while reads remain (``W`` of 3 or more, ``win_ready`` low at a line end).
     - minor
     - The rule says "has been read (in flight or buffered)", which is what the engine tests.
     - bench runs ``edges`` and ``park`` (random ready)
   * - DR-38
     - For even heights of 4 or more the two release rules overlap on a frame's last line, and read literally give one release too many, which would free the next frame's first group.
     - minor
     - Both documents say "every group of that frame that it still holds", ``ceil(H/2)`` releases a frame.
     - bench run ``frames`` (heights 1 to 9)
   * - DR-39
     - Nothing checks the release order at the partition's pins. A release decided one cycle early still leaves the write 7 edges behind, so no pixel comparison would fail.
     - minor
     - Left: the specification says that no check watches the order. A wrong order of more than that would show in the full-rate runs' pixel comparisons.
     - none (listed as a weakness)
   * - DR-40
     - When a line leaves the stream was not defined, and the frame-to-frame figure depends on it (12 to 14 cycles against 12 and 16 in turn).
     - note
     - Defined as the cycle after its last column enters the window array. Either reading is below the 18.75 cycles of PARK.
     - n/a
   * - DR-41
     - The answer rule excluded the cycle of a release decision, while the next sentence sets up a line in that cycle.
     - note
     - Stated as the one exception.
     - n/a
   * - DR-42
     - The spacing of ``bm_release`` pulses was given only in the specification.
     - note
     - The interface gives it: at least two cycles apart, each pulse one release.
     - n/a
   * - DR-43
     - The slot of a request that carries only a line end was not given; in a read row's slot it would delay a word by a cycle.
     - note
     - The interface gives it: the writer's own line slot.
     - n/a
