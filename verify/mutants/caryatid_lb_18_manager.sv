// Buffer manager alone: port 4's width answer is 1 to 128 wherever its read engine takes it.
module caryatid_lb_18_manager (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      bm_hold,
  input  logic [7:0]      bm_open,
  input  logic [7:0]      bm_close,
  input  logic [7:0]      bm_release,
  input  logic [7:0][7:0] bm_wr_width,
  input  logic [7:0][1:0] bm_wr_ctrl,
  input  logic [7:0]      line_end
);

  localparam int PORT = 4;

  logic [7:0]      bm_grant;
  logic [7:0][3:0] bm_lines;
  logic [7:0]      bm_eof;
  logic [7:0][7:0] bm_rd_width;
  logic [7:0][1:0] bm_rd_ctrl;

  lb_buffer_manager u_manager (
    .clk, .rst_n, .bm_hold, .bm_open, .bm_close, .bm_release, .bm_wr_width, .bm_wr_ctrl, .line_end,
    .bm_grant, .bm_lines, .bm_eof, .bm_rd_width, .bm_rd_ctrl
  );

  // WRITER RULES
  // Proved for port 4's partition by caryatid_lb_18_writer.sv. An open in the same cycle as
  // bm_hold is ignored by the manager, so it does not count.
  logic opened;     // an open before this cycle
  logic opened_q;   // an open two or more cycles back

  always_ff @(posedge clk) begin
    opened   <= opened | (bm_open[PORT] & !bm_hold[PORT]);
    opened_q <= opened;
  end

  always_comb begin
    if (bm_open[PORT]) begin
      assume ((bm_wr_width[PORT] >= 8'd1) & (bm_wr_width[PORT] <= 8'd128));
    end
    if (line_end[PORT]) begin
      assume (opened_q);
    end
  end

  // WIDTH RULE
  // As engine_miter.sv takes it with ANSWERS=1: lines held, no bm_hold, and no hold or release
  // in the last five cycles.
  logic [4:0] recent_event;

  always_ff @(posedge clk) begin
    recent_event <= {recent_event[3:0], bm_hold[PORT] | bm_release[PORT]};
  end

  always_comb begin
    if ((bm_lines[PORT] != 4'd0) & !bm_hold[PORT] & (recent_event == 5'd0)) begin
      assert ((bm_rd_width[PORT] >= 8'd1) & (bm_rd_width[PORT] <= 8'd128));
    end
  end

endmodule
