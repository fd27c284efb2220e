// Top of the shared line buffer.
module caryatid_lb (
  // CLOCKS AND RESETS
  input  logic         clk_isp,
  input  logic         clk_park,
  input  logic         clk_pix0,
  input  logic         clk_pix1,
  input  logic         clk_pix2,
  input  logic         clk_pix3,
  input  logic         clk_pix4,
  input  logic         clk_pix5,
  input  logic         clk_pix6,
  input  logic         clk_pix7,
  input  logic         clk_scan,
  input  logic         core_clk_sel,
  input  logic         rst_core_n,
  input  logic         rst_pix0_n,
  input  logic         rst_pix1_n,
  input  logic         rst_pix2_n,
  input  logic         rst_pix3_n,
  input  logic         rst_pix4_n,
  input  logic         rst_pix5_n,
  input  logic         rst_pix6_n,
  input  logic         rst_pix7_n,

  // PORT 0
  input  logic         cam0_valid,
  input  logic [23:0]  cam0_data,
  input  logic [5:0]   cam0_dtype,
  input  logic         cam0_frame_start,
  input  logic         cam0_frame_end,
  input  logic         cam0_line_start,
  input  logic         cam0_line_end,
  output logic         win0_clk,
  output logic         win0_valid,
  output logic [299:0] win0_data,
  output logic         win0_frame_start,
  output logic         win0_line_end,
  input  logic         win0_ready,

  // PORT 1
  input  logic         cam1_valid,
  input  logic [23:0]  cam1_data,
  input  logic [5:0]   cam1_dtype,
  input  logic         cam1_frame_start,
  input  logic         cam1_frame_end,
  input  logic         cam1_line_start,
  input  logic         cam1_line_end,
  output logic         win1_clk,
  output logic         win1_valid,
  output logic [299:0] win1_data,
  output logic         win1_frame_start,
  output logic         win1_line_end,
  input  logic         win1_ready,

  // PORT 2
  input  logic         cam2_valid,
  input  logic [23:0]  cam2_data,
  input  logic [5:0]   cam2_dtype,
  input  logic         cam2_frame_start,
  input  logic         cam2_frame_end,
  input  logic         cam2_line_start,
  input  logic         cam2_line_end,
  output logic         win2_clk,
  output logic         win2_valid,
  output logic [299:0] win2_data,
  output logic         win2_frame_start,
  output logic         win2_line_end,
  input  logic         win2_ready,

  // PORT 3
  input  logic         cam3_valid,
  input  logic [23:0]  cam3_data,
  input  logic [5:0]   cam3_dtype,
  input  logic         cam3_frame_start,
  input  logic         cam3_frame_end,
  input  logic         cam3_line_start,
  input  logic         cam3_line_end,
  output logic         win3_clk,
  output logic         win3_valid,
  output logic [299:0] win3_data,
  output logic         win3_frame_start,
  output logic         win3_line_end,
  input  logic         win3_ready,

  // PORT 4
  input  logic         cam4_valid,
  input  logic [23:0]  cam4_data,
  input  logic [5:0]   cam4_dtype,
  input  logic         cam4_frame_start,
  input  logic         cam4_frame_end,
  input  logic         cam4_line_start,
  input  logic         cam4_line_end,
  output logic         win4_clk,
  output logic         win4_valid,
  output logic [299:0] win4_data,
  output logic         win4_frame_start,
  output logic         win4_line_end,
  input  logic         win4_ready,

  // PORT 5
  input  logic         cam5_valid,
  input  logic [23:0]  cam5_data,
  input  logic [5:0]   cam5_dtype,
  input  logic         cam5_frame_start,
  input  logic         cam5_frame_end,
  input  logic         cam5_line_start,
  input  logic         cam5_line_end,
  output logic         win5_clk,
  output logic         win5_valid,
  output logic [299:0] win5_data,
  output logic         win5_frame_start,
  output logic         win5_line_end,
  input  logic         win5_ready,

  // PORT 6
  input  logic         cam6_valid,
  input  logic [23:0]  cam6_data,
  input  logic [5:0]   cam6_dtype,
  input  logic         cam6_frame_start,
  input  logic         cam6_frame_end,
  input  logic         cam6_line_start,
  input  logic         cam6_line_end,
  output logic         win6_clk,
  output logic         win6_valid,
  output logic [299:0] win6_data,
  output logic         win6_frame_start,
  output logic         win6_line_end,
  input  logic         win6_ready,

  // PORT 7
  input  logic         cam7_valid,
  input  logic [23:0]  cam7_data,
  input  logic [5:0]   cam7_dtype,
  input  logic         cam7_frame_start,
  input  logic         cam7_frame_end,
  input  logic         cam7_line_start,
  input  logic         cam7_line_end,
  output logic         win7_clk,
  output logic         win7_valid,
  output logic [299:0] win7_data,
  output logic         win7_frame_start,
  output logic         win7_line_end,
  input  logic         win7_ready,

  // STATUS
  output logic [7:0]   stat_overrun,
  output logic [7:0]   stat_parity,
  output logic         stat_core_park,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  // Bits 32 and 33 are the top's own chains, which are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0]  scan_out
);

  // CLOCK ROOT
  logic       clk_core;
  logic [7:0] rst_port_n;
  logic       rst_barrel_n;
  logic       rst_manager_n;

  lb_clock_root u_clock_root (
    .clk_isp        (clk_isp),
    .clk_park       (clk_park),
    .clk_scan       (clk_scan),
    .core_clk_sel   (core_clk_sel),
    .test_mode      (test_mode),
    .rst_core_n     (rst_core_n),
    .clk_core       (clk_core),
    .stat_core_park (stat_core_park),
    .rst_port_n     (rst_port_n),
    .rst_barrel_n   (rst_barrel_n),
    .rst_manager_n  (rst_manager_n)
  );

  // PARTITION BUSES
  logic [7:0][137:0] bank_req;
  logic [7:0][127:0] bank_ret;
  logic [7:0][2:0]   bank_slot;
  logic [7:0]        bm_hold;
  logic [7:0]        bm_open;
  logic [7:0]        bm_close;
  logic [7:0]        bm_release;
  logic [7:0][7:0]   bm_wr_width;
  logic [7:0][1:0]   bm_wr_ctrl;
  logic [7:0]        bm_grant;
  logic [7:0][3:0]   bm_lines;
  logic [7:0]        bm_eof;
  logic [7:0][7:0]   bm_rd_width;
  logic [7:0][1:0]   bm_rd_ctrl;

  // PORT PARTITIONS
  lb_port u_port0 (
    .clk_core        (clk_core),
    .clk_pix         (clk_pix0),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_port_n[0]),
    .rst_pix_n       (rst_pix0_n),
    .cam_valid       (cam0_valid),
    .cam_data        (cam0_data),
    .cam_dtype       (cam0_dtype),
    .cam_frame_start (cam0_frame_start),
    .cam_frame_end   (cam0_frame_end),
    .cam_line_start  (cam0_line_start),
    .cam_line_end    (cam0_line_end),
    .win_clk         (win0_clk),
    .win_valid       (win0_valid),
    .win_data        (win0_data),
    .win_frame_start (win0_frame_start),
    .win_line_end    (win0_line_end),
    .win_ready       (win0_ready),
    .bank_req        (bank_req[0]),
    .bank_ret        (bank_ret[0]),
    .bank_slot       (bank_slot[0]),
    .bm_hold         (bm_hold[0]),
    .bm_open         (bm_open[0]),
    .bm_close        (bm_close[0]),
    .bm_release      (bm_release[0]),
    .bm_wr_width     (bm_wr_width[0]),
    .bm_wr_ctrl      (bm_wr_ctrl[0]),
    .bm_grant        (bm_grant[0]),
    .bm_lines        (bm_lines[0]),
    .bm_eof          (bm_eof[0]),
    .bm_rd_width     (bm_rd_width[0]),
    .bm_rd_ctrl      (bm_rd_ctrl[0]),
    .stat_overrun    (stat_overrun[0]),
    .stat_parity     (stat_parity[0]),
    .scan_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  lb_port u_port1 (
    .clk_core        (clk_core),
    .clk_pix         (clk_pix1),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_port_n[1]),
    .rst_pix_n       (rst_pix1_n),
    .cam_valid       (cam1_valid),
    .cam_data        (cam1_data),
    .cam_dtype       (cam1_dtype),
    .cam_frame_start (cam1_frame_start),
    .cam_frame_end   (cam1_frame_end),
    .cam_line_start  (cam1_line_start),
    .cam_line_end    (cam1_line_end),
    .win_clk         (win1_clk),
    .win_valid       (win1_valid),
    .win_data        (win1_data),
    .win_frame_start (win1_frame_start),
    .win_line_end    (win1_line_end),
    .win_ready       (win1_ready),
    .bank_req        (bank_req[1]),
    .bank_ret        (bank_ret[1]),
    .bank_slot       (bank_slot[1]),
    .bm_hold         (bm_hold[1]),
    .bm_open         (bm_open[1]),
    .bm_close        (bm_close[1]),
    .bm_release      (bm_release[1]),
    .bm_wr_width     (bm_wr_width[1]),
    .bm_wr_ctrl      (bm_wr_ctrl[1]),
    .bm_grant        (bm_grant[1]),
    .bm_lines        (bm_lines[1]),
    .bm_eof          (bm_eof[1]),
    .bm_rd_width     (bm_rd_width[1]),
    .bm_rd_ctrl      (bm_rd_ctrl[1]),
    .stat_overrun    (stat_overrun[1]),
    .stat_parity     (stat_parity[1]),
    .scan_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  lb_port u_port2 (
    .clk_core        (clk_core),
    .clk_pix         (clk_pix2),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_port_n[2]),
    .rst_pix_n       (rst_pix2_n),
    .cam_valid       (cam2_valid),
    .cam_data        (cam2_data),
    .cam_dtype       (cam2_dtype),
    .cam_frame_start (cam2_frame_start),
    .cam_frame_end   (cam2_frame_end),
    .cam_line_start  (cam2_line_start),
    .cam_line_end    (cam2_line_end),
    .win_clk         (win2_clk),
    .win_valid       (win2_valid),
    .win_data        (win2_data),
    .win_frame_start (win2_frame_start),
    .win_line_end    (win2_line_end),
    .win_ready       (win2_ready),
    .bank_req        (bank_req[2]),
    .bank_ret        (bank_ret[2]),
    .bank_slot       (bank_slot[2]),
    .bm_hold         (bm_hold[2]),
    .bm_open         (bm_open[2]),
    .bm_close        (bm_close[2]),
    .bm_release      (bm_release[2]),
    .bm_wr_width     (bm_wr_width[2]),
    .bm_wr_ctrl      (bm_wr_ctrl[2]),
    .bm_grant        (bm_grant[2]),
    .bm_lines        (bm_lines[2]),
    .bm_eof          (bm_eof[2]),
    .bm_rd_width     (bm_rd_width[2]),
    .bm_rd_ctrl      (bm_rd_ctrl[2]),
    .stat_overrun    (stat_overrun[2]),
    .stat_parity     (stat_parity[2]),
    .scan_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  lb_port u_port3 (
    .clk_core        (clk_core),
    .clk_pix         (clk_pix3),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_port_n[3]),
    .rst_pix_n       (rst_pix3_n),
    .cam_valid       (cam3_valid),
    .cam_data        (cam3_data),
    .cam_dtype       (cam3_dtype),
    .cam_frame_start (cam3_frame_start),
    .cam_frame_end   (cam3_frame_end),
    .cam_line_start  (cam3_line_start),
    .cam_line_end    (cam3_line_end),
    .win_clk         (win3_clk),
    .win_valid       (win3_valid),
    .win_data        (win3_data),
    .win_frame_start (win3_frame_start),
    .win_line_end    (win3_line_end),
    .win_ready       (win3_ready),
    .bank_req        (bank_req[3]),
    .bank_ret        (bank_ret[3]),
    .bank_slot       (bank_slot[3]),
    .bm_hold         (bm_hold[3]),
    .bm_open         (bm_open[3]),
    .bm_close        (bm_close[3]),
    .bm_release      (bm_release[3]),
    .bm_wr_width     (bm_wr_width[3]),
    .bm_wr_ctrl      (bm_wr_ctrl[3]),
    .bm_grant        (bm_grant[3]),
    .bm_lines        (bm_lines[3]),
    .bm_eof          (bm_eof[3]),
    .bm_rd_width     (bm_rd_width[3]),
    .bm_rd_ctrl      (bm_rd_ctrl[3]),
    .stat_overrun    (stat_overrun[3]),
    .stat_parity     (stat_parity[3]),
    .scan_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  lb_port u_port4 (
    .clk_core        (clk_core),
    .clk_pix         (clk_pix4),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_port_n[4]),
    .rst_pix_n       (rst_pix4_n),
    .cam_valid       (cam4_valid),
    .cam_data        (cam4_data),
    .cam_dtype       (cam4_dtype),
    .cam_frame_start (cam4_frame_start),
    .cam_frame_end   (cam4_frame_end),
    .cam_line_start  (cam4_line_start),
    .cam_line_end    (cam4_line_end),
    .win_clk         (win4_clk),
    .win_valid       (win4_valid),
    .win_data        (win4_data),
    .win_frame_start (win4_frame_start),
    .win_line_end    (win4_line_end),
    .win_ready       (win4_ready),
    .bank_req        (bank_req[4]),
    .bank_ret        (bank_ret[4]),
    .bank_slot       (bank_slot[4]),
    .bm_hold         (bm_hold[4]),
    .bm_open         (bm_open[4]),
    .bm_close        (bm_close[4]),
    .bm_release      (bm_release[4]),
    .bm_wr_width     (bm_wr_width[4]),
    .bm_wr_ctrl      (bm_wr_ctrl[4]),
    .bm_grant        (bm_grant[4]),
    .bm_lines        (bm_lines[4]),
    .bm_eof          (bm_eof[4]),
    .bm_rd_width     (bm_rd_width[4]),
    .bm_rd_ctrl      (bm_rd_ctrl[4]),
    .stat_overrun    (stat_overrun[4]),
    .stat_parity     (stat_parity[4]),
    .scan_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  lb_port u_port5 (
    .clk_core        (clk_core),
    .clk_pix         (clk_pix5),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_port_n[5]),
    .rst_pix_n       (rst_pix5_n),
    .cam_valid       (cam5_valid),
    .cam_data        (cam5_data),
    .cam_dtype       (cam5_dtype),
    .cam_frame_start (cam5_frame_start),
    .cam_frame_end   (cam5_frame_end),
    .cam_line_start  (cam5_line_start),
    .cam_line_end    (cam5_line_end),
    .win_clk         (win5_clk),
    .win_valid       (win5_valid),
    .win_data        (win5_data),
    .win_frame_start (win5_frame_start),
    .win_line_end    (win5_line_end),
    .win_ready       (win5_ready),
    .bank_req        (bank_req[5]),
    .bank_ret        (bank_ret[5]),
    .bank_slot       (bank_slot[5]),
    .bm_hold         (bm_hold[5]),
    .bm_open         (bm_open[5]),
    .bm_close        (bm_close[5]),
    .bm_release      (bm_release[5]),
    .bm_wr_width     (bm_wr_width[5]),
    .bm_wr_ctrl      (bm_wr_ctrl[5]),
    .bm_grant        (bm_grant[5]),
    .bm_lines        (bm_lines[5]),
    .bm_eof          (bm_eof[5]),
    .bm_rd_width     (bm_rd_width[5]),
    .bm_rd_ctrl      (bm_rd_ctrl[5]),
    .stat_overrun    (stat_overrun[5]),
    .stat_parity     (stat_parity[5]),
    .scan_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  lb_port u_port6 (
    .clk_core        (clk_core),
    .clk_pix         (clk_pix6),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_port_n[6]),
    .rst_pix_n       (rst_pix6_n),
    .cam_valid       (cam6_valid),
    .cam_data        (cam6_data),
    .cam_dtype       (cam6_dtype),
    .cam_frame_start (cam6_frame_start),
    .cam_frame_end   (cam6_frame_end),
    .cam_line_start  (cam6_line_start),
    .cam_line_end    (cam6_line_end),
    .win_clk         (win6_clk),
    .win_valid       (win6_valid),
    .win_data        (win6_data),
    .win_frame_start (win6_frame_start),
    .win_line_end    (win6_line_end),
    .win_ready       (win6_ready),
    .bank_req        (bank_req[6]),
    .bank_ret        (bank_ret[6]),
    .bank_slot       (bank_slot[6]),
    .bm_hold         (bm_hold[6]),
    .bm_open         (bm_open[6]),
    .bm_close        (bm_close[6]),
    .bm_release      (bm_release[6]),
    .bm_wr_width     (bm_wr_width[6]),
    .bm_wr_ctrl      (bm_wr_ctrl[6]),
    .bm_grant        (bm_grant[6]),
    .bm_lines        (bm_lines[6]),
    .bm_eof          (bm_eof[6]),
    .bm_rd_width     (bm_rd_width[6]),
    .bm_rd_ctrl      (bm_rd_ctrl[6]),
    .stat_overrun    (stat_overrun[6]),
    .stat_parity     (stat_parity[6]),
    .scan_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  lb_port u_port7 (
    .clk_core        (clk_core),
    .clk_pix         (clk_pix7),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_port_n[7]),
    .rst_pix_n       (rst_pix7_n),
    .cam_valid       (cam7_valid),
    .cam_data        (cam7_data),
    .cam_dtype       (cam7_dtype),
    .cam_frame_start (cam7_frame_start),
    .cam_frame_end   (cam7_frame_end),
    .cam_line_start  (cam7_line_start),
    .cam_line_end    (cam7_line_end),
    .win_clk         (win7_clk),
    .win_valid       (win7_valid),
    .win_data        (win7_data),
    .win_frame_start (win7_frame_start),
    .win_line_end    (win7_line_end),
    .win_ready       (win7_ready),
    .bank_req        (bank_req[7]),
    .bank_ret        (bank_ret[7]),
    .bank_slot       (bank_slot[7]),
    .bm_hold         (bm_hold[7]),
    .bm_open         (bm_open[7]),
    .bm_close        (bm_close[7]),
    .bm_release      (bm_release[7]),
    .bm_wr_width     (bm_wr_width[7]),
    .bm_wr_ctrl      (bm_wr_ctrl[7]),
    .bm_grant        (bm_grant[7]),
    .bm_lines        (bm_lines[7]),
    .bm_eof          (bm_eof[7]),
    .bm_rd_width     (bm_rd_width[7]),
    .bm_rd_ctrl      (bm_rd_ctrl[7]),
    .stat_overrun    (stat_overrun[7]),
    .stat_parity     (stat_parity[7]),
    .scan_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  assign scan_out[33:32] = 2'b00;

  // BARREL
  logic [7:0]        line_end;
  logic [7:0]        bank_valid;
  logic [7:0]        bank_write;
  logic [7:0][9:0]   bank_addr;
  logic [7:0][127:0] bank_wdata;
  logic [7:0][127:0] bank_rdata;

  lb_barrel u_barrel (
    .clk        (clk_core),
    .rst_n      (rst_barrel_n),
    .bank_req   (bank_req),
    .bank_ret   (bank_ret),
    .bank_slot  (bank_slot),
    .line_end   (line_end),
    .bank_valid (bank_valid),
    .bank_write (bank_write),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  // BANKS
  lb_bank u_bank0 (
    .clk   (clk_core),
    .valid (bank_valid[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  lb_bank u_bank1 (
    .clk   (clk_core),
    .valid (bank_valid[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  lb_bank u_bank2 (
    .clk   (clk_core),
    .valid (bank_valid[2]),
    .write (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  lb_bank u_bank3 (
    .clk   (clk_core),
    .valid (bank_valid[3]),
    .write (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  lb_bank u_bank4 (
    .clk   (clk_core),
    .valid (bank_valid[4]),
    .write (bank_write[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  lb_bank u_bank5 (
    .clk   (clk_core),
    .valid (bank_valid[5]),
    .write (bank_write[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  lb_bank u_bank6 (
    .clk   (clk_core),
    .valid (bank_valid[6]),
    .write (bank_write[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  lb_bank u_bank7 (
    .clk   (clk_core),
    .valid (bank_valid[7]),
    .write (bank_write[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // BUFFER MANAGER
  lb_buffer_manager u_bm (
    .clk         (clk_core),
    .rst_n       (rst_manager_n),
    .bm_hold     (bm_hold),
    .bm_open     (bm_open),
    .bm_close    (bm_close),
    .bm_release  (bm_release),
    .bm_wr_width (bm_wr_width),
    .bm_wr_ctrl  (bm_wr_ctrl),
    .line_end    (line_end),
    .bm_grant    (bm_grant),
    .bm_lines    (bm_lines),
    .bm_eof      (bm_eof),
    .bm_rd_width (bm_rd_width),
    .bm_rd_ctrl  (bm_rd_ctrl)
  );

endmodule
