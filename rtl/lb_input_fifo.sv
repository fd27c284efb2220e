// Asynchronous FIFO of camera beats from the pixel clock into the core clock.
module lb_input_fifo (
  input  logic        pix_clk,
  input  logic        cam_valid,
  input  logic [23:0] cam_data,
  input  logic [5:0]  cam_dtype,
  input  logic        cam_frame_start,
  input  logic        cam_frame_end,
  input  logic        cam_line_start,
  input  logic        cam_line_end,
  input  logic        wr_hold,
  input  logic        wr_clear,
  output logic        pix_wr_zero,
  output logic        pix_rd_zero,

  input  logic        clk_core,
  input  logic        core_hold,
  input  logic        rd_clear,
  input  logic        head_pop,
  input  logic        clear_overrun,
  output logic        head_valid,
  output logic [33:0] head_beat,
  output logic        core_wr_zero,
  output logic        core_rd_zero,
  output logic        core_drop_zero,
  output logic        stat_overrun
);

  localparam logic [5:0] DTYPE_RAW12  = 6'h2C;
  localparam logic [5:0] DTYPE_CONFIG = 6'h30;

  // PIXEL SIDE

  logic        capture_valid;
  logic [33:0] capture_beat;     // {frame_start, frame_end, line_start, line_end, dtype, data}
  logic        capture_image;
  logic        capture_config;
  logic [34:0] fifo_mem [16];     // {loss before this beat, beat}
  logic [4:0]  wr_bin;
  logic [4:0]  wr_bin_next;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray_pix;
  logic        fifo_full;
  logic        discard;
  logic        drop_toggle;
  logic        loss_pending;
  logic        beat_wanted;
  logic        beat_write;
  logic        beat_drop;

  // camera capture
  always_ff @(posedge pix_clk) begin
    capture_valid <= cam_valid;
    capture_beat  <= {cam_frame_start, cam_frame_end, cam_line_start, cam_line_end, cam_dtype, cam_data};
  end

  assign capture_image  = capture_beat[29:24] == DTYPE_RAW12;
  assign capture_config = capture_beat[29:24] == DTYPE_CONFIG;
  assign fifo_full      = wr_gray == {~rd_gray_pix[4:3], rd_gray_pix[2:0]};

  // After a lost beat only image beats are skipped, up to the next frame start
  assign beat_wanted = capture_valid & !wr_hold & (capture_config | (capture_image & (!discard | capture_beat[33])));
  assign beat_write  = beat_wanted & !fifo_full;
  assign beat_drop   = beat_wanted & fifo_full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge pix_clk) begin
    if (beat_write) begin
      fifo_mem[wr_bin[3:0]] <= {loss_pending, capture_beat};
    end
  end

  // write pointer and loss flags
  always_ff @(posedge pix_clk) begin
    if (wr_clear) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      discard      <= 1'b0;
      drop_toggle  <= 1'b0;
      loss_pending <= 1'b0;
    end else begin
      if (beat_write) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (beat_drop) begin
        discard      <= 1'b1;
        drop_toggle  <= !drop_toggle;
        loss_pending <= 1'b1;
      end else if (beat_write) begin
        loss_pending <= 1'b0;
      end
      if (beat_write & capture_image & capture_beat[33]) begin
        discard <= 1'b0;
      end
    end
  end

  assign pix_wr_zero = wr_bin == '0;
  assign pix_rd_zero = rd_gray_pix == '0;

  // CROSSINGS

  logic [4:0] wr_gray_core;
  logic [4:0] rd_gray;
  logic       drop_core;

  lb_sync #(.WIDTH(5)) u_sync_rd_ptr (
    .clk (pix_clk),
    .d   (rd_gray),
    .q   (rd_gray_pix)
  );

  lb_sync #(.WIDTH(5)) u_sync_wr_ptr (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  lb_sync #(.WIDTH(1)) u_sync_drop (
    .clk (clk_core),
    .d   (drop_toggle),
    .q   (drop_core)
  );

  // CORE SIDE

  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic       fifo_empty;
  logic       head_load;
  logic       drop_seen;
  logic       head_loss;

  assign fifo_empty  = rd_gray == wr_gray_core;
  assign head_load   = !fifo_empty & (!head_valid | head_pop) & !core_hold;
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge clk_core) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (head_load) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // head beat register
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_load) begin
      {head_loss, head_beat} <= fifo_mem[rd_bin[3:0]];
    end
  end

  // Sticky overrun. The toggle shows a loss within a few cycles. The mark on the next beat
  // sets the flag again when that beat is taken, so that a CLEAR written before the loss
  // but decoded after it cannot hide it.
  always_ff @(posedge clk_core) begin
    drop_seen <= drop_core;
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      stat_overrun <= 1'b0;
    end else if ((drop_core != drop_seen) | (head_pop & head_loss)) begin
      stat_overrun <= 1'b1;
    end else if (clear_overrun) begin
      stat_overrun <= 1'b0;
    end
  end

  assign core_wr_zero   = wr_gray_core == '0;
  assign core_rd_zero   = rd_bin == '0;
  assign core_drop_zero = !drop_core;

endmodule
