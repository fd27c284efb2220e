R1 to R3: first synthesis and placement, and the return-buffer depth
====================================================================

The whole design was synthesized at full size and placed at 888.9 ps on its
floorplan, with ``RETURN_DEPTH`` at the planned 4 (R1, R2), and the partition
again at 3 (R3).

Synthesis counts by unit (``build/*/synth.rpt``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells at depth 4
     - cells at depth 3
   * - ``lb_input_fifo``
     - 3,671
     - 3,671
   * - ``lb_packer``
     - 2,197
     - 2,181
   * - ``lb_read_engine``
     - 8,149
     - 6,182
   * - ``lb_window``
     - 1,683
     - 1,683
   * - ``lb_skid``
     - 3,344
     - 3,344
   * - ``lb_port`` in all
     - 19,201
     - 17,223
   * - ``lb_barrel``
     - 19,351
     -
   * - ``lb_bank`` (8)
     - 9,344
     -
   * - ``lb_buffer_manager``
     - 3,645
     -
   * - ``caryatid_lb`` own logic
     - 32,457
     -

The top came out at nearly twice the plan's 18,000. ASAP7 has no 2:1 mux
cell, so each of the barrel's 6,400 mux bits maps to an AO22 with its share
of select logic, and the bank read muxes and the buffer manager's group tables
add 13,000 more. Placement adds 12,200 port, fan-out and repair buffers. The
plan's size was corrected in the specification; nothing was padded or cut.

Placed totals besides taps were 209,318 at depth 4 and 192,312 at depth 3,
against the plan's 194,000. The bench's workload gave 100 windows per 100
cycles at both depths, so ``RETURN_DEPTH`` became 3 (commit 7cf79ff).

Timing at placement was met at both levels. The partition's worst paths start
at ``win_ready``, which drives the skid buffer's load select directly
(63.4 ps of slack at depth 3). The top's worst paths (+1.0 ps) are the bank
read select to the return registers and the request barrel to the SRAM
enables, the two halves of the SRAM cycle:

.. code-block:: text

   slack_ps  startpoint                                   endpoint
        1.0  u_bank7.read_select[0]$_DFFE_PP_/QN          u_barrel.bank_ret[389]$_DFF_P_/D
        1.0  u_barrel.request_level0[684]$_SDFF_PN0_/QN   u_bank3.u_sram3.u_macro/ce_in
        1.1  u_bank3.u_sram2.u_macro/rd_out[56]           u_barrel.bank_ret[568]$_DFF_P_/D

The top also had 16 slew misses on the barrel's slot-select nets at
placement, which repair_design reduced to 4 (``u_barrel.g748/Y`` at 334 ps
against 320). These nets fan out to every barrel bit and are the first to
split by hand if the routed top misses.

Not checked at this stage: hold, routing, and the top's timing against a
partition view with real clock latency (the view was written from the placed
partition with ideal clocks).
