// Buffer manager against a mutant of it, in a loop with the writer and request register of port 5.
module caryatid_lb_106 (
  input  logic            clk,
  input  logic            rst_n,           // rst_manager_n and rst_barrel_n, copies of one register
  input  logic            core_hold,       // any hold sequence of port 5
  input  logic            image_valid,     // from the input FIFO and config
  input  logic [27:0]     image_beat,
  input  logic [7:0]      line_words,
  input  logic [1:0]      control,
  input  logic [2:0]      bank_slot,
  input  logic [127:0]    bank_ret,
  input  logic            win_ready,
  input  logic [7:0]      other_hold,      // events of the other seven ports, free
  input  logic [7:0]      other_open,
  input  logic [7:0]      other_close,
  input  logic [7:0][7:0] other_width,
  input  logic [7:0][1:0] other_ctrl,
  input  logic [7:0]      other_line_end,
  input  logic [7:0]      release_group    // releases of every port, free
);

  localparam int PORT = 5;

  // PORT 5 WRITER AND REQUEST REGISTER
  logic         bm_hold;
  logic         bm_open;
  logic         bm_close;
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
  logic         bm_release;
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
  logic line_end_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_end_5 <= 1'b0;
    end
    else begin
      line_end_5 <= bank_req[137] && bank_req[135];
    end
  end

  // MANAGER INPUTS
  logic [7:0]      hold;
  logic [7:0]      open;
  logic [7:0]      close;
  logic [7:0][7:0] width;
  logic [7:0][1:0] ctrl;
  logic [7:0]      line_end;

  always_comb begin
    hold = other_hold;
    open = other_open;
    close = other_close;
    width = other_width;
    ctrl = other_ctrl;
    line_end = other_line_end;
    hold[PORT] = bm_hold;
    open[PORT] = bm_open;
    close[PORT] = bm_close;
    width[PORT] = bm_wr_width;
    ctrl[PORT] = bm_wr_ctrl;
    line_end[PORT] = line_end_5;
  end

  // DESIGN AND MUTANT
  logic [7:0]      mutant_grant;
  logic [7:0][3:0] mutant_lines;
  logic [7:0]      mutant_eof;
  logic [7:0][7:0] mutant_rd_width;
  logic [7:0][1:0] mutant_rd_ctrl;

  lb_buffer_manager u_design (
    .clk, .rst_n, .bm_hold (hold), .bm_open (open), .bm_close (close), .bm_release (release_group),
    .bm_wr_width (width), .bm_wr_ctrl (ctrl), .line_end,
    .bm_grant (design_grant), .bm_lines (design_lines), .bm_eof (design_eof),
    .bm_rd_width (design_rd_width), .bm_rd_ctrl (design_rd_ctrl)
  );

  lb_buffer_manager_mutant u_mutant (
    .clk, .rst_n, .bm_hold (hold), .bm_open (open), .bm_close (close), .bm_release (release_group),
    .bm_wr_width (width), .bm_wr_ctrl (ctrl), .line_end,
    .bm_grant (mutant_grant), .bm_lines (mutant_lines), .bm_eof (mutant_eof),
    .bm_rd_width (mutant_rd_width), .bm_rd_ctrl (mutant_rd_ctrl)
  );

  // CHECKS
  // Both managers and the port start from zeros, as the sign-off tool's proofs do.
  always_comb begin
    assert (design_grant == mutant_grant);
    assert (design_lines == mutant_lines);
    assert (design_eof == mutant_eof);
    assert (design_rd_width == mutant_rd_width);
    assert (design_rd_ctrl == mutant_rd_ctrl);
  end

endmodule
