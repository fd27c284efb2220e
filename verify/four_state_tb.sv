`timescale 1ps/10fs
module four_state_tb;

  localparam int PORTS = 8;
  localparam real RESET_PS = 30000.0;
  localparam logic [5:0] RAW12 = 6'h2C;
  localparam logic [5:0] USER1 = 6'h30;

  // CLOCKS AND INPUTS
  // Every input has a known value from time 0 and every flop starts unknown.
  logic clk_isp = 1'b0;
  logic clk_park = 1'b0;
  logic clk_scan = 1'b0;
  logic [PORTS-1:0] clk_pix = '0;
  logic rst_core_n = 1'b0;
  logic [PORTS-1:0] rst_pix_n = '0;
  logic [PORTS-1:0] cam_valid = '0;
  logic [PORTS-1:0] cam_frame_start = '0;
  logic [PORTS-1:0] cam_frame_end = '0;
  logic [PORTS-1:0] cam_line_start = '0;
  logic [PORTS-1:0] cam_line_end = '0;
  logic [23:0] cam_data [PORTS];
  logic [5:0] cam_dtype [PORTS];
  logic [PORTS-1:0] win_ready = '1;
  wire [PORTS-1:0] win_clk;
  wire [PORTS-1:0] win_valid;
  wire [PORTS-1:0] win_frame_start;
  wire [PORTS-1:0] win_line_end;
  wire [299:0] win_data [PORTS];
  wire [7:0] stat_overrun;
  wire [7:0] stat_parity;
  wire stat_core_park;
  wire [33:0] scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      cam_data[p] = '0;
      cam_dtype[p] = RAW12;
    end
  end

  always #(444.45) clk_isp = ~clk_isp;
  always #(666.65) clk_park = ~clk_park;
  always #(5000.0) clk_scan = ~clk_scan;

  for (genvar p = 0; p < PORTS; p++) begin : g_pix_clock
    initial begin
      #(331.0 * p + 10.0);
      forever #(2500.0 + 0.21 * p) clk_pix[p] = ~clk_pix[p];
    end
  end

`define LB_PORT(i) \
    .cam``i``_valid(cam_valid[i]), .cam``i``_data(cam_data[i]), .cam``i``_dtype(cam_dtype[i]), \
    .cam``i``_frame_start(cam_frame_start[i]), .cam``i``_frame_end(cam_frame_end[i]), \
    .cam``i``_line_start(cam_line_start[i]), .cam``i``_line_end(cam_line_end[i]), \
    .win``i``_clk(win_clk[i]), .win``i``_valid(win_valid[i]), .win``i``_data(win_data[i]), \
    .win``i``_frame_start(win_frame_start[i]), .win``i``_line_end(win_line_end[i]), \
    .win``i``_ready(win_ready[i]), .clk_pix``i``(clk_pix[i]), .rst_pix``i``_n(rst_pix_n[i])

  caryatid_lb dut (
    .clk_isp        (clk_isp),
    .clk_park       (clk_park),
    .clk_scan       (clk_scan),
    .core_clk_sel   (1'b0),
    .rst_core_n     (rst_core_n),
    `LB_PORT(0), `LB_PORT(1), `LB_PORT(2), `LB_PORT(3),
    `LB_PORT(4), `LB_PORT(5), `LB_PORT(6), `LB_PORT(7),
    .stat_overrun   (stat_overrun),
    .stat_parity    (stat_parity),
    .stat_core_park (stat_core_park),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (34'd0),
    .scan_out       (scan_out)
  );

  // WATCHED CONTROLS
  // scan_out is left out, because its chains are defined only in test mode.
  wire [PORTS-1:0] request_valid;
  wire [PORTS-1:0][13:0] manager_events;

`define WATCH_PORT(i) \
  assign request_valid[i] = dut.u_port``i``.bank_req[137]; \
  assign manager_events[i] = {dut.u_port``i``.bm_hold, dut.u_port``i``.bm_open, dut.u_port``i``.bm_close, \
                              dut.u_port``i``.bm_release, dut.u_port``i``.bm_wr_width, dut.u_port``i``.bm_wr_ctrl};

  `WATCH_PORT(0)
  `WATCH_PORT(1)
  `WATCH_PORT(2)
  `WATCH_PORT(3)
  `WATCH_PORT(4)
  `WATCH_PORT(5)
  `WATCH_PORT(6)
  `WATCH_PORT(7)

  // A +force_x run puts an unknown into the hold register of port 5 after reset.
`ifndef FORCE_X_TARGET
  `define FORCE_X_TARGET dut.u_port5.u_reset.core_hold
`endif
  initial begin
    if ($test$plusargs("force_x")) begin
      #(RESET_PS + 200000.0);
      force `FORCE_X_TARGET = 1'bx;
      #(2000.0);
      release `FORCE_X_TARGET;
    end
  end

  // X CHECK
  bit checking = 1'b0;
  int unknowns = 0;
  int checks = 0;

  // Each control is printed the first time it is unknown, and every unknown sample is counted.
  bit [PORTS-1:0] printed [9];

  task automatic report(int code, string name, int port, string value);
    unknowns++;
    if (!printed[code][port]) begin
      printed[code][port] = 1'b1;
      $display("MISS %0.3f ns: %s of port %0d is %s", $realtime / 1000.0, name, port, value);
    end
  endtask

  // Each packed element is copied first, because Icarus judges $isunknown of an indexed packed array wrongly.
  task automatic check_all();
    logic [13:0] events;
    checks++;
    for (int p = 0; p < PORTS; p++) begin
      events = manager_events[p];
      if ($isunknown(win_valid[p])) report(0, "win_valid", p, $sformatf("%b", win_valid[p]));
      if ($isunknown(win_frame_start[p])) report(1, "win_frame_start", p, $sformatf("%b", win_frame_start[p]));
      if ($isunknown(win_line_end[p])) report(2, "win_line_end", p, $sformatf("%b", win_line_end[p]));
      if ($isunknown(win_clk[p])) report(3, "win_clk", p, $sformatf("%b", win_clk[p]));
      if ($isunknown(stat_overrun[p])) report(4, "stat_overrun", p, $sformatf("%b", stat_overrun[p]));
      if ($isunknown(stat_parity[p])) report(5, "stat_parity", p, $sformatf("%b", stat_parity[p]));
      if ($isunknown(request_valid[p])) report(6, "bank_req[137]", p, $sformatf("%b", request_valid[p]));
      if ($isunknown(events)) report(7, "bm_ outputs", p, $sformatf("%b", events));
    end
    if ($isunknown(stat_core_park)) report(8, "stat_core_park", 0, $sformatf("%b", stat_core_park));
  endtask

  always @(negedge clk_isp) if (checking) check_all();

  always @(win_valid or win_frame_start or win_line_end or win_clk or stat_overrun or stat_parity
           or stat_core_park or request_valid or manager_events) begin
    if (checking) check_all();
  end

  // RESETS
  real run_ps = 3000000.0;

  initial begin
    if ($value$plusargs("run_ps=%f", run_ps)) begin end
    #(RESET_PS);
    rst_core_n = 1'b1;
    rst_pix_n = '1;
    checking = 1'b1;
    check_all();
  end

  // CAMERAS
  // Ports 0 and 5 carry traffic, with one-word and two-word lines.
  int windows [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_camera
    if (p == 0 || p == 5) begin : g_traffic
      initial begin
        logic [23:0] value;
        int words;
        words = (p == 0) ? 1 : 2;
        value = 24'h5A5_00 + p;
        #(RESET_PS + 90000.0);
        @(negedge clk_pix[p]);
        cam_valid[p] = 1'b1;
        cam_dtype[p] = USER1;
        cam_data[p] = {8'h01, 16'(words)};
        @(negedge clk_pix[p]);
        cam_valid[p] = 1'b0;
        cam_dtype[p] = RAW12;
        repeat (3) @(negedge clk_pix[p]);
        forever begin
          for (int line = 0; line < 6; line++) begin
            for (int beat = 0; beat < 5 * words; beat++) begin
              value = value * 24'd1103 + 24'd12345;
              cam_valid[p] = 1'b1;
              cam_data[p] = value;
              cam_frame_start[p] = (line == 0) && (beat == 0);
              cam_line_start[p] = (beat == 0);
              cam_line_end[p] = (beat == 5 * words - 1);
              cam_frame_end[p] = (line == 5) && (beat == 5 * words - 1);
              @(negedge clk_pix[p]);
            end
            cam_valid[p] = 1'b0;
            {cam_frame_start[p], cam_frame_end[p], cam_line_start[p], cam_line_end[p]} = '0;
            repeat (3) @(negedge clk_pix[p]);
          end
          repeat (8) @(negedge clk_pix[p]);
        end
      end
    end

    initial windows[p] = 0;

    always @(posedge win_clk[p]) begin
      if (win_valid[p] === 1'b1 && win_ready[p] === 1'b1) windows[p]++;
    end
  end

  // Port 5 takes two windows in three.
  int ready_count = 0;
  always @(negedge win_clk[5]) begin
    ready_count++;
    win_ready[5] <= (ready_count % 3) != 0;
  end

  // END OF RUN
  initial begin
    #(RESET_PS);
    #(run_ps);
    check_all();
    if (windows[0] == 0 || windows[5] == 0) begin
      unknowns++;
      $display("MISS no windows on a traffic port: port 0 %0d, port 5 %0d", windows[0], windows[5]);
    end
    $display("FOUR_STATE %s: %0d checks over %0.1f us after a %0.0f ns reset, %0d unknown, windows port 0 %0d, port 5 %0d",
             unknowns == 0 ? "PASS" : "FAIL", checks, run_ps / 1.0e6, RESET_PS / 1000.0, unknowns,
             windows[0], windows[5]);
    $finish;
  end

endmodule
