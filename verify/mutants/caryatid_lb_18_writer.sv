// Port 4's config, writer and request path: every open carries a width of 1 to 128 and comes two cycles before any line end.
module caryatid_lb_18_writer (
  input  logic         clk,
  input  logic         rst_n,          // rst_barrel_n
  input  logic         core_hold,      // constrained below
  input  logic         head_valid,     // from the input FIFO
  input  logic [33:0]  head_beat,
  input  logic         bm_grant,       // answers of the top, free
  input  logic [3:0]   bm_lines,
  input  logic         bm_eof,
  input  logic [7:0]   bm_rd_width,
  input  logic [1:0]   bm_rd_ctrl,
  input  logic [2:0]   bank_slot,
  input  logic [127:0] bank_ret,
  input  logic         win_ready
);

  // PORT HOLD
  // The port starts in reset, and lb_port_reset holds core_hold through it. Every later rise and
  // fall of core_hold is left free.
  logic [1:0] start;

  always_ff @(posedge clk) begin
    start <= {start[0], 1'b1};
  end

  always_comb begin
    if (!start[1]) begin
      assume (core_hold);
    end
  end

  // CONFIG, WRITER AND READER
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
  logic         image_valid;
  logic         image_ready;
  logic [27:0]  image_beat;
  logic [7:0]   line_words;
  logic [1:0]   control;
  logic         stat_parity;

  always_ff @(posedge clk) begin
    bm_hold <= core_hold;
  end

  lb_config u_config (
    .clk_core (clk), .core_hold, .head_valid, .head_beat, .head_pop (), .image_valid, .image_beat, .image_ready,
    .line_words, .control, .clear_overrun (), .clear_parity ()
  );

  lb_packer u_packer (
    .clk_core (clk), .core_hold, .image_valid, .image_beat, .image_ready, .line_words, .control,
    .bm_grant, .bm_open, .bm_close, .bm_wr_width, .bm_wr_ctrl,
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data, .queue_pop
  );

  lb_read_engine #(.RETURN_DEPTH(3)) u_read (
    .clk_core (clk), .core_hold, .scan_en (1'b0), .bank_slot, .bank_ret, .bank_req,
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data, .queue_pop,
    .bm_lines, .bm_eof, .bm_rd_width, .bm_rd_ctrl, .bm_release, .clear_parity (1'b0), .stat_parity,
    .column_valid (), .column_pixels (), .column_first (), .column_last (), .column_outside (),
    .column_border_zero (), .column_frame_first (), .column_ready (win_ready)
  );

  // BARREL LINE-END REGISTER
  logic line_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_end <= 1'b0;
    end
    else begin
      line_end <= bank_req[137] && bank_req[135];
    end
  end

  // WRITER RULES
  // As caryatid_lb_18_manager.sv takes them.
  logic opened;
  logic opened_q;

  always_ff @(posedge clk) begin
    opened   <= opened | (bm_open & !bm_hold);
    opened_q <= opened;
  end

  always_comb begin
    if (bm_open) begin
      assert ((bm_wr_width >= 8'd1) & (bm_wr_width <= 8'd128));
    end
    if (line_end) begin
      assert (opened_q);
    end
  end

endmodule
