// Engine miter under one legal run of its inputs, which reaches the mid-frame releases of a frame of 3-word lines.
module engine_scenario (
  input logic         clk_core,
  input logic [127:0] bank_ret,
  input logic [127:0] queue_data
);

  logic [2:0] cycle;
  logic [2:0] bank_slot;

  always_ff @(posedge clk_core) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
    bank_slot <= bank_slot + 3'd1;
  end

  // The camera writes a line into every free group and never ends its frame. The
  // top answers 4 cycles after each event, its own lag, reached one step a cycle
  // from the start as the lag rule asks, and win_ready is never held low.
  engine_miter #(
    .ANSWERS    (2),
    .SURVIVOR   (124),
    .LEMMA      (0),
    .STRENGTHEN (0)
  ) miter (
    .clk_core        (clk_core),
    .core_hold       (cycle < 3'd2),
    .scan_en         (1'b0),
    .bank_slot       (bank_slot),
    .bank_ret        (bank_ret),
    .queue_valid     (1'b0),
    .queue_slot      (3'd0),
    .queue_addr      (7'd0),
    .queue_line_end  (1'b0),
    .queue_write     (1'b0),
    .queue_data      (queue_data),
    .free_lines      (4'd0),
    .free_eof        (1'b0),
    .bm_rd_width     (8'd3),
    .bm_rd_ctrl      (2'd0),
    .clear_parity    (1'b0),
    .column_ready    (1'b1),
    .writer_line_end (!miter.group_full[miter.write_group]),
    .writer_close    (1'b0),
    .answer_lag      ((cycle < 3'd3) ? cycle[1:0] : 2'd3)
  );

endmodule
