// Miter of the retimed barrel against the frozen one, with the same inputs on both.
module barrel_retiming (
  input logic                 clk,
  input logic                 rst_n,
  input logic [7:0][137:0]    bank_req,
  input logic [7:0][127:0]    bank_rdata
);

  // FROZEN BARREL
  logic [7:0][127:0] frozen_ret;
  logic [7:0][2:0]   frozen_slot;
  logic [7:0]        frozen_line_end;
  logic [7:0]        frozen_valid;
  logic [7:0]        frozen_write;
  logic [7:0][9:0]   frozen_addr;
  logic [7:0][127:0] frozen_wdata;

  lb_barrel_frozen u_frozen (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_req   (bank_req),
    .bank_ret   (frozen_ret),
    .bank_slot  (frozen_slot),
    .line_end   (frozen_line_end),
    .bank_valid (frozen_valid),
    .bank_write (frozen_write),
    .bank_addr  (frozen_addr),
    .bank_wdata (frozen_wdata),
    .bank_rdata (bank_rdata)
  );

  // RETIMED BARREL
  logic [7:0][127:0] retimed_ret;
  logic [7:0][2:0]   retimed_slot;
  logic [7:0]        retimed_line_end;
  logic [7:0]        retimed_valid;
  logic [7:0]        retimed_write;
  logic [7:0][9:0]   retimed_addr;
  logic [7:0][127:0] retimed_wdata;

  lb_barrel u_retimed (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_req   (bank_req),
    .bank_ret   (retimed_ret),
    .bank_slot  (retimed_slot),
    .line_end   (retimed_line_end),
    .bank_valid (retimed_valid),
    .bank_write (retimed_write),
    .bank_addr  (retimed_addr),
    .bank_wdata (retimed_wdata),
    .bank_rdata (bank_rdata)
  );

  // CYCLES SINCE RESET
  // The trace starts in reset, and rst_n stays free after that, so a reset can
  // come in any cycle of the traffic.
  logic       reset_seen = 1'b0;
  logic [1:0] cycles;   // since the last reset, up to 2

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      cycles <= 2'd0;
    end
    else if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // SLOT INVARIANT
  // Every retimed return copy counts three slots behind the request copy of the
  // same position. Outputs alone cannot show it while the read data are free, so
  // it is asserted to let induction close.
  for (genvar position = 0; position < 8; position++) begin : g_slot
    for (genvar copy = 0; copy < 4; copy++) begin : g_copy
      always_comb begin
        if (reset_seen) begin
          assert (u_retimed.return_slot[position][copy] + 3'd3 == u_retimed.request_slot[position]);
        end
      end
    end
  end

  // PORT CHECKS
  // In cycle 0 after a reset the bank fields other than valid carry a request
  // taken during the reset, which the banks ignore because valid is low. In
  // cycles 0 and 1 the frozen return register shows reads issued before the
  // reset, rotated with the slot count that the reset stops, for partitions that
  // the same reset clears.
  always_comb begin
    if (reset_seen) begin
      assert (retimed_valid == frozen_valid);
      assert (retimed_line_end == frozen_line_end);
      assert (retimed_slot == frozen_slot);
    end
    if (reset_seen && cycles >= 2'd1) begin
      assert (retimed_write == frozen_write);
      assert (retimed_addr == frozen_addr);
      assert (retimed_wdata == frozen_wdata);
    end
    if (reset_seen && cycles >= 2'd2) begin
      assert (retimed_ret == frozen_ret);
    end
  end

endmodule
