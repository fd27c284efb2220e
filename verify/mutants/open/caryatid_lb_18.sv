// Port 4's config, writer and reader in a loop with the buffer manager: row_filled[1] is already 0 at every line start.
module caryatid_lb_18 (
  input  logic            clk,
  input  logic            rst_n,           // rst_port_n[4], rst_barrel_n and rst_manager_n, copies of one register
  input  logic            core_hold,       // port 4, constrained below
  input  logic            head_valid,      // from the input FIFO
  input  logic [33:0]     head_beat,
  input  logic [2:0]      bank_slot,
  input  logic [127:0]    bank_ret,
  input  logic            win_ready,
  input  logic [7:0]      other_hold,      // events of the other seven ports, free
  input  logic [7:0]      other_open,
  input  logic [7:0]      other_close,
  input  logic [7:0]      other_release,
  input  logic [7:0][7:0] other_width,
  input  logic [7:0][1:0] other_ctrl,
  input  logic [7:0]      other_line_end
);

  localparam int PORT = 4;

  // PORT HOLD
  // lb_port_reset registers rst_core_n into core_rst and sets core_hold from core_rst one cycle later, and
  // core_hold can fall only while core_rst is 0. Any other rise and fall of core_hold is left free.
  logic [1:0] reset_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst_n};
  end

  always_comb begin
    if (!reset_history[1]) begin
      assume (core_hold);
    end
  end

  // PORT 4 CONFIG, WRITER AND READER
  logic         bm_hold;
  logic         bm_open;
  logic         bm_close;
  logic         bm_release;
  logic [7:0]   bm_wr_width;
  logic [1:0]   bm_wr_ctrl;
  logic         queue_valid;
  logic [2:0]   queue_slot;
  logic [6:0]   queue_addr;
  logic         queue_line_end;
  logic         queue_write;
  logic [127:0] queue_data;
  logic         queue_pop;
  logic [137:0] bank_req;
  logic         image_ready;
  logic         stat_parity;

  logic [7:0]      design_grant;
  logic [7:0][3:0] design_lines;
  logic [7:0]      design_eof;
  logic [7:0][7:0] design_rd_width;
  logic [7:0][1:0] design_rd_ctrl;

  // As in lb_port_reset, bm_hold is core_hold one cycle later
  always_ff @(posedge clk) begin
    bm_hold <= core_hold;
  end

  logic         image_valid;
  logic [27:0]  image_beat;
  logic [7:0]   line_words;
  logic [1:0]   control;

  lb_config u_config (
    .clk_core (clk), .core_hold, .head_valid, .head_beat, .head_pop (), .image_valid, .image_beat, .image_ready,
    .line_words, .control, .clear_overrun (), .clear_parity ()
  );

  lb_packer u_packer (
    .clk_core (clk), .core_hold, .image_valid, .image_beat, .image_ready, .line_words, .control,
    .bm_grant (design_grant[PORT]), .bm_open, .bm_close, .bm_wr_width, .bm_wr_ctrl,
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data, .queue_pop
  );

  lb_read_engine #(.RETURN_DEPTH(3)) u_read (
    .clk_core (clk), .core_hold, .scan_en (1'b0), .bank_slot, .bank_ret, .bank_req,
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data, .queue_pop,
    .bm_lines (design_lines[PORT]), .bm_eof (design_eof[PORT]), .bm_rd_width (design_rd_width[PORT]),
    .bm_rd_ctrl (design_rd_ctrl[PORT]), .bm_release, .clear_parity (1'b0), .stat_parity,
    .column_valid (), .column_pixels (), .column_first (), .column_last (), .column_outside (),
    .column_border_zero (), .column_frame_first (), .column_ready (win_ready)
  );

  // BARREL LINE-END REGISTER
  logic line_end_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_end_4 <= 1'b0;
    end
    else begin
      line_end_4 <= bank_req[137] && bank_req[135];
    end
  end

  // MANAGER INPUTS
  logic [7:0]      hold;
  logic [7:0]      open;
  logic [7:0]      close;
  logic [7:0]      release_group;
  logic [7:0][7:0] width;
  logic [7:0][1:0] ctrl;
  logic [7:0]      line_end;

  always_comb begin
    hold = other_hold;
    open = other_open;
    close = other_close;
    release_group = other_release;
    width = other_width;
    ctrl = other_ctrl;
    line_end = other_line_end;
    hold[PORT] = bm_hold;
    open[PORT] = bm_open;
    close[PORT] = bm_close;
    release_group[PORT] = bm_release;
    width[PORT] = bm_wr_width;
    ctrl[PORT] = bm_wr_ctrl;
    line_end[PORT] = line_end_4;
  end

  // MANAGER
  lb_buffer_manager u_manager (
    .clk, .rst_n, .bm_hold (hold), .bm_open (open), .bm_close (close), .bm_release (release_group),
    .bm_wr_width (width), .bm_wr_ctrl (ctrl), .line_end,
    .bm_grant (design_grant), .bm_lines (design_lines), .bm_eof (design_eof),
    .bm_rd_width (design_rd_width), .bm_rd_ctrl (design_rd_ctrl)
  );

  // CHECK
  // Mutant 18 leaves row_filled[1] as it is when a line starts, in place of clearing it. Where it is already 0 the
  // mutant takes the design's next state, so this check makes the mutant's reachable states the design's.
  always_comb begin
    if (u_read.line_go && !core_hold) begin
      assert (u_read.row_filled[1] == 2'd0);
    end
  end

endmodule
