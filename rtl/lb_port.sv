// Camera port partition: input FIFO, writer, bank reader and 5x5 window stream of one camera.
module lb_port #(
  parameter int RETURN_DEPTH = 3
) (
  input  logic         clk_core,
  input  logic         clk_pix,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_pix_n,

  input  logic         cam_valid,
  input  logic [23:0]  cam_data,
  input  logic [5:0]   cam_dtype,
  input  logic         cam_frame_start,
  input  logic         cam_frame_end,
  input  logic         cam_line_start,
  input  logic         cam_line_end,

  output logic         win_clk,
  output logic         win_valid,
  output logic [299:0] win_data,
  output logic         win_frame_start,
  output logic         win_line_end,
  input  logic         win_ready,

  output logic [137:0] bank_req,
  input  logic [127:0] bank_ret,
  input  logic [2:0]   bank_slot,

  output logic         bm_hold,
  output logic         bm_open,
  output logic         bm_close,
  output logic         bm_release,
  output logic [7:0]   bm_wr_width,
  output logic [1:0]   bm_wr_ctrl,
  input  logic         bm_grant,
  input  logic [3:0]   bm_lines,
  input  logic         bm_eof,
  input  logic [7:0]   bm_rd_width,
  input  logic [1:0]   bm_rd_ctrl,

  output logic         stat_overrun,
  output logic         stat_parity,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,      // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = 4'b0000;

  // CLOCKS

  logic pix_clk;

  lb_clock_mux u_pix_mux (
    .clk0    (clk_pix),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (pix_clk)
  );

  lb_clock_buf u_win_clk (
    .clk_in  (clk_core),
    .clk_out (win_clk)
  );

  // RESET HANDSHAKE

  logic wr_hold;
  logic wr_clear;
  logic core_hold;
  logic rd_clear;
  logic pix_wr_zero;
  logic pix_rd_zero;
  logic core_wr_zero;
  logic core_rd_zero;
  logic core_drop_zero;

  lb_port_reset u_reset (
    .pix_clk        (pix_clk),
    .rst_pix_n      (rst_pix_n),
    .pix_wr_zero    (pix_wr_zero),
    .pix_rd_zero    (pix_rd_zero),
    .wr_hold        (wr_hold),
    .wr_clear       (wr_clear),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .core_wr_zero   (core_wr_zero),
    .core_rd_zero   (core_rd_zero),
    .core_drop_zero (core_drop_zero),
    .core_hold      (core_hold),
    .rd_clear       (rd_clear),
    .bm_hold        (bm_hold)
  );

  // INPUT FIFO

  logic        head_valid;
  logic [33:0] head_beat;
  logic        head_pop;
  logic        clear_overrun;
  logic        clear_parity;

  lb_input_fifo u_fifo (
    .pix_clk         (pix_clk),
    .cam_valid       (cam_valid),
    .cam_data        (cam_data),
    .cam_dtype       (cam_dtype),
    .cam_frame_start (cam_frame_start),
    .cam_frame_end   (cam_frame_end),
    .cam_line_start  (cam_line_start),
    .cam_line_end    (cam_line_end),
    .wr_hold         (wr_hold),
    .wr_clear        (wr_clear),
    .pix_wr_zero     (pix_wr_zero),
    .pix_rd_zero     (pix_rd_zero),
    .clk_core        (clk_core),
    .core_hold       (core_hold),
    .rd_clear        (rd_clear),
    .head_pop        (head_pop),
    .clear_overrun   (clear_overrun),
    .head_valid      (head_valid),
    .head_beat       (head_beat),
    .core_wr_zero    (core_wr_zero),
    .core_rd_zero    (core_rd_zero),
    .core_drop_zero  (core_drop_zero),
    .stat_overrun    (stat_overrun)
  );

  // CONFIG

  logic        image_valid;
  logic [27:0] image_beat;
  logic        image_ready;
  logic [7:0]  line_words;
  logic [1:0]  control;

  lb_config u_config (
    .clk_core      (clk_core),
    .core_hold     (core_hold),
    .head_valid    (head_valid),
    .head_beat     (head_beat),
    .head_pop      (head_pop),
    .image_valid   (image_valid),
    .image_beat    (image_beat),
    .image_ready   (image_ready),
    .line_words    (line_words),
    .control       (control),
    .clear_overrun (clear_overrun),
    .clear_parity  (clear_parity)
  );

  // WRITER

  logic         queue_valid;
  logic [2:0]   queue_slot;
  logic [6:0]   queue_addr;
  logic         queue_line_end;
  logic         queue_write;
  logic [127:0] queue_data;
  logic         queue_pop;

  lb_packer u_packer (
    .clk_core       (clk_core),
    .core_hold      (core_hold),
    .image_valid    (image_valid),
    .image_beat     (image_beat),
    .image_ready    (image_ready),
    .line_words     (line_words),
    .control        (control),
    .bm_grant       (bm_grant),
    .bm_open        (bm_open),
    .bm_close       (bm_close),
    .bm_wr_width    (bm_wr_width),
    .bm_wr_ctrl     (bm_wr_ctrl),
    .queue_valid    (queue_valid),
    .queue_slot     (queue_slot),
    .queue_addr     (queue_addr),
    .queue_line_end (queue_line_end),
    .queue_write    (queue_write),
    .queue_data     (queue_data),
    .queue_pop      (queue_pop)
  );

  // READER

  logic        column_valid;
  logic [59:0] column_pixels;
  logic        column_first;
  logic        column_last;
  logic [4:0]  column_outside;
  logic        column_border_zero;
  logic        column_frame_first;
  logic        column_ready;

  lb_read_engine #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_read (
    .clk_core           (clk_core),
    .core_hold          (core_hold),
    .scan_en            (scan_en),
    .bank_slot          (bank_slot),
    .bank_ret           (bank_ret),
    .bank_req           (bank_req),
    .queue_valid        (queue_valid),
    .queue_slot         (queue_slot),
    .queue_addr         (queue_addr),
    .queue_line_end     (queue_line_end),
    .queue_write        (queue_write),
    .queue_data         (queue_data),
    .queue_pop          (queue_pop),
    .bm_lines           (bm_lines),
    .bm_eof             (bm_eof),
    .bm_rd_width        (bm_rd_width),
    .bm_rd_ctrl         (bm_rd_ctrl),
    .bm_release         (bm_release),
    .clear_parity       (clear_parity),
    .stat_parity        (stat_parity),
    .column_valid       (column_valid),
    .column_pixels      (column_pixels),
    .column_first       (column_first),
    .column_last        (column_last),
    .column_outside     (column_outside),
    .column_border_zero (column_border_zero),
    .column_frame_first (column_frame_first),
    .column_ready       (column_ready)
  );

  // WINDOW

  logic         window_valid;
  logic [299:0] window_data;
  logic         window_frame_start;
  logic         window_line_end;
  logic         window_ready;

  lb_window u_window (
    .clk_core           (clk_core),
    .core_hold          (core_hold),
    .column_valid       (column_valid),
    .column_pixels      (column_pixels),
    .column_first       (column_first),
    .column_last        (column_last),
    .column_outside     (column_outside),
    .column_border_zero (column_border_zero),
    .column_frame_first (column_frame_first),
    .column_ready       (column_ready),
    .out_valid          (window_valid),
    .out_data           (window_data),
    .out_frame_start    (window_frame_start),
    .out_line_end       (window_line_end),
    .out_ready          (window_ready)
  );

  // OUTPUT SKID

  lb_skid u_skid (
    .clk_core        (clk_core),
    .core_hold       (core_hold),
    .in_valid        (window_valid),
    .in_data         ({window_line_end, window_frame_start, window_data}),
    .in_ready        (window_ready),
    .win_valid       (win_valid),
    .win_data        (win_data),
    .win_frame_start (win_frame_start),
    .win_line_end    (win_line_end),
    .win_ready       (win_ready)
  );

endmodule
