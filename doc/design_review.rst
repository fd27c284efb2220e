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
     - Depth of 3 or more; a line starts only with two words in every row.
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
