// Port 4's read engine alone: row_filled[1] is already 0 at every line start when each frame's width is 1 to 128.
module caryatid_lb_18_reader (
  input  logic         clk,
  input  logic         core_hold,
  input  logic [2:0]   bank_slot,
  input  logic [127:0] bank_ret,
  input  logic         queue_valid,
  input  logic [2:0]   queue_slot,
  input  logic [6:0]   queue_addr,
  input  logic         queue_line_end,
  input  logic         queue_write,
  input  logic [127:0] queue_data,
  input  logic [3:0]   bm_lines,
  input  logic         bm_eof,
  input  logic [7:0]   bm_rd_width,
  input  logic [1:0]   bm_rd_ctrl,
  input  logic         column_ready
);

  logic         queue_pop;
  logic [137:0] bank_req;
  logic         bm_release;
  logic         stat_parity;

  lb_read_engine #(.RETURN_DEPTH(3)) u_read (
    .clk_core (clk), .core_hold, .scan_en (1'b0), .bank_slot, .bank_ret, .bank_req,
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data, .queue_pop,
    .bm_lines, .bm_eof, .bm_rd_width, .bm_rd_ctrl, .bm_release, .clear_parity (1'b0), .stat_parity,
    .column_valid (), .column_pixels (), .column_first (), .column_last (), .column_outside (),
    .column_border_zero (), .column_frame_first (), .column_ready
  );

  // ENVIRONMENT
  // The check starts in a hold, as after every reset, so that the unpacked arrays start from their reset values.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (core_hold);
    end
  end

  // A frame starts with a width of 1 to 128 words, as lb_config admits it. caryatid_lb_18_width.sby is meant to
  // show that the loop through the writer and the buffer manager keeps to this.
  always_comb begin
    if (u_read.frame_go && !core_hold) begin
      assume (u_read.width_q != 8'd0 && u_read.width_q <= 8'd128);
    end
  end

  // CHECK
  always_comb begin
    if (u_read.line_go && !core_hold) begin
      assert (u_read.row_filled[1] == 2'd0);
    end
  end

endmodule
