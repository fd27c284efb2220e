// Engine miter under legal runs of its inputs: one camera's frame at a fixed width, slots in turn and the window array's flush.
module engine_scenario (
  input logic       clk_core,
  input logic [1:0] width_choice,
  input logic       camera_line_end
);

  logic [2:0] cycle;
  logic [2:0] bank_slot;
  logic [7:0] width;

  always_ff @(posedge clk_core) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
    bank_slot <= bank_slot + 3'd1;
    if (cycle == 3'd0) begin
      width <= 8'd2 + {6'd0, width_choice};
    end
  end

  // WINDOW ARRAY
  // Two flush cycles follow a line's last column, as in lb_window. win_ready is 1.
  logic [1:0] flush_left;
  logic       column_ready;

  assign column_ready = flush_left == 2'd0;

  always_ff @(posedge clk_core) begin
    if (cycle < 3'd2) begin
      flush_left <= '0;
    end else if (flush_left != 2'd0) begin
      flush_left <= flush_left - 2'd1;
    end else if (miter.column_valid[0] & miter.column_last[0]) begin
      flush_left <= 2'd2;
    end
  end

  // The camera ends a line whenever it likes and its group is free, and never ends
  // its frame. The top answers 4 cycles after each event, its own lag, reached one
  // step a cycle from the start as the lag rule asks. Return data are zero, since
  // only the timing of the outputs is compared.
  engine_miter #(
    .ANSWERS    (2),
    .SURVIVOR   (100),
    .LEMMA      (0),
    .STRENGTHEN (0)
  ) miter (
    .clk_core        (clk_core),
    .core_hold       (cycle < 3'd2),
    .scan_en         (1'b0),
    .bank_slot       (bank_slot),
    .bank_ret        ('0),
    .queue_valid     (1'b0),
    .queue_slot      (3'd0),
    .queue_addr      (7'd0),
    .queue_line_end  (1'b0),
    .queue_write     (1'b0),
    .queue_data      ('0),
    .free_lines      (4'd0),
    .free_eof        (1'b0),
    .bm_rd_width     ((cycle == 3'd7) ? width : 8'd2),
    .bm_rd_ctrl      (2'd0),
    .clear_parity    (1'b0),
    .column_ready    (column_ready),
    .writer_line_end (camera_line_end & !miter.group_full[miter.write_group] & (cycle == 3'd7)),
    .writer_close    (1'b0),
    .answer_lag      ((cycle < 3'd3) ? cycle[1:0] : 2'd3)
  );

endmodule
