`timescale 10fs/10fs
module mode_switch_tb;

  localparam int PORTS = 8;
  localparam int MAX_FRAMES = 12;
  localparam int MAX_LINES = 8;
  localparam int MAX_PIXELS = 20;
  localparam logic [5:0] RAW12 = 6'h2C;
  localparam logic [5:0] USER1 = 6'h30;
  // Times are whole ticks of 10 fs, so both clk_isp phases are exactly 444.45 ps and the pulse bound is exact
  localparam longint PS = 100;
  localparam longint NS = 100000;
  localparam longint ISP_HALF = 44445;
  localparam longint PARK_HALF = 66665;
  localparam longint PIX_HALF = 250000;
  localparam longint SCAN_HALF = 500000;
  localparam longint RESET_TIME = 30 * NS;
  localparam longint TRAFFIC_START = RESET_TIME + 120 * NS;
  localparam int ERROR_PRINTS = 10;

  // CLOCKS AND RESETS
  logic clk_isp = 1'b0;
  logic clk_park = 1'b0;
  logic clk_scan = 1'b0;
  logic [PORTS-1:0] clk_pix = '0;
  logic core_clk_sel = 1'b0;
  logic rst_core_n = 1'b0;
  logic [PORTS-1:0] rst_pix_n = '0;

  // CAMERA AND WINDOW SIGNALS
  logic [PORTS-1:0] cam_valid = '0;
  logic [PORTS-1:0] cam_frame_start = '0;
  logic [PORTS-1:0] cam_frame_end = '0;
  logic [PORTS-1:0] cam_line_start = '0;
  logic [PORTS-1:0] cam_line_end = '0;
  logic [23:0] cam_data [PORTS];
  logic [5:0] cam_dtype [PORTS];
  wire [PORTS-1:0] win_clk;
  wire [PORTS-1:0] win_valid;
  wire [PORTS-1:0] win_frame_start;
  wire [PORTS-1:0] win_line_end;
  wire [299:0] win_data [PORTS];
  logic [PORTS-1:0] win_ready = '1;
  wire [7:0] stat_overrun;
  wire [7:0] stat_parity;
  wire stat_core_park;
  wire [33:0] scan_out;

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
    .core_clk_sel   (core_clk_sel),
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

  // Probes into the netlist (core clock at the scan mux output, both leg enables), written by the runner
  `include "mode_switch_probe.svh"

  // RUN SETTINGS
  bit corrupt_pixel;
  bit glitch;
  longint traffic_time = 1600 * NS;
  longint reversal_time = 106668;    // 1.2 clk_isp periods

  initial begin
    corrupt_pixel = $test$plusargs("corrupt_pixel");
    glitch = $test$plusargs("glitch");
    if ($value$plusargs("traffic_ns=%d", traffic_time)) traffic_time *= NS;
    if ($value$plusargs("reversal_ps=%d", reversal_time)) reversal_time *= PS;
  end

  // CLOCK GENERATORS
  // The +glitch run cuts one clk_isp high phase short to show that the pulse check catches it.
  initial begin
    #(123 * PS);
    forever begin
      clk_isp = 1'b1;
      if (glitch && $time > 500 * NS && $time < 500 * NS + 2 * ISP_HALF) begin
        #(ISP_HALF - 100 * PS);
      end else begin
        #(ISP_HALF);
      end
      clk_isp = 1'b0;
      #(ISP_HALF);
    end
  end

  // clk_park starts 311.7 ps in, so its edges do not meet those of clk_isp
  initial begin
    #(31170);
    forever begin
      clk_park = 1'b1;
      #(PARK_HALF);
      clk_park = 1'b0;
      #(PARK_HALF);
    end
  end

  always #(SCAN_HALF) clk_scan = ~clk_scan;

  // Each camera clock starts 617.3 ps after the last and runs 0.13 ps a phase slower
  for (genvar p = 0; p < PORTS; p++) begin : g_pix_clock
    initial begin
      #(61730 * p + 4000);
      forever begin
        clk_pix[p] = 1'b1;
        #(PIX_HALF + 13 * p);
        clk_pix[p] = 1'b0;
        #(PIX_HALF + 13 * p);
      end
    end
  end

  // RESETS
  initial begin
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_pix_n = '1;
  end

  // SENT FRAMES
  logic [11:0] image [PORTS][MAX_FRAMES][MAX_LINES][MAX_PIXELS];
  int frame_lines [PORTS][MAX_FRAMES];
  int frame_pixels [PORTS][MAX_FRAMES];
  int frames_sent [PORTS];
  bit cameras_done [PORTS];

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CAMERAS
  // Lines of 10 or 20 pixels and frames of 5 to 7 lines keep every window short in the netlist.
  for (genvar p = 0; p < PORTS; p++) begin : g_camera
    initial begin : camera
      logic [31:0] random;
      logic [11:0] pixel_even;
      logic [11:0] pixel_odd;
      int words;
      int lines;
      int frame;
      int gap;

      random = 32'h1234_5678 + 32'h9E37_79B9 * p;
      words = 1 + p % 2;
      lines = 5 + p % 3;
      frames_sent[p] = 0;
      cameras_done[p] = 1'b0;
      cam_data[p] = '0;
      cam_dtype[p] = RAW12;
      #(TRAFFIC_START);
      @(negedge clk_pix[p]);

      // configuration
      cam_valid[p] = 1'b1;
      cam_dtype[p] = USER1;
      cam_data[p] = {8'h01, 16'(words)};
      @(negedge clk_pix[p]);
      cam_data[p] = {8'h02, 16'h0001};
      @(negedge clk_pix[p]);
      cam_valid[p] = 1'b0;
      cam_dtype[p] = RAW12;
      repeat (4) @(negedge clk_pix[p]);

      // frames
      frame = 0;
      while ($time < TRAFFIC_START + traffic_time && frame < MAX_FRAMES) begin
        frame_lines[p][frame] = lines;
        frame_pixels[p][frame] = 10 * words;
        for (int line = 0; line < lines; line++) begin
          for (int beat = 0; beat < 5 * words; beat++) begin
            random = next_random(random);
            pixel_even = random[11:0];
            pixel_odd = random[27:16];
            image[p][frame][line][2 * beat] = pixel_even;
            image[p][frame][line][2 * beat + 1] = pixel_odd;
            if (corrupt_pixel && p == 3 && frame == 1 && line == 2 && beat == 2) begin
              pixel_even = pixel_even ^ 12'h001;
            end
            cam_valid[p] = 1'b1;
            cam_data[p] = {pixel_odd, pixel_even};
            cam_frame_start[p] = (line == 0) && (beat == 0);
            cam_line_start[p] = (beat == 0);
            cam_line_end[p] = (beat == 5 * words - 1);
            cam_frame_end[p] = (line == lines - 1) && (beat == 5 * words - 1);
            @(negedge clk_pix[p]);
          end
          cam_valid[p] = 1'b0;
          cam_frame_start[p] = 1'b0;
          cam_frame_end[p] = 1'b0;
          cam_line_start[p] = 1'b0;
          cam_line_end[p] = 1'b0;
          random = next_random(random);
          gap = 2 + random[1:0];
          repeat (gap) @(negedge clk_pix[p]);
        end
        frames_sent[p] = frame + 1;
        frame++;
        repeat (6) @(negedge clk_pix[p]);
      end
      cameras_done[p] = 1'b1;
    end
  end

  // WINDOW READY
  // Ports 2 and 6 take three windows in four, so windows are also held across a switch.
  for (genvar p = 0; p < PORTS; p++) begin : g_ready
    logic [31:0] random = 32'hC0FF_EE00 + p;
    always @(negedge win_clk[p]) begin
      random = next_random(random);
      win_ready[p] <= (p != 2 && p != 6) || (random[1:0] != 2'b00);
    end
  end

  // WINDOW CHECK
  int windows_checked [PORTS];
  int window_errors [PORTS];
  int expect_frame [PORTS];
  int expect_line [PORTS];
  int expect_column [PORTS];
  int error_prints;

  function automatic bit print_miss();
    error_prints++;
    return error_prints <= ERROR_PRINTS;
  endfunction

  function automatic int clamp(int value, int limit);
    if (value < 0) return 0;
    if (value > limit - 1) return limit - 1;
    return value;
  endfunction

  function automatic logic [299:0] expected_window(int p, int frame, int line, int column);
    logic [299:0] window;
    int lines;
    int pixels;
    lines = frame_lines[p][frame];
    pixels = frame_pixels[p][frame];
    for (int row = 0; row < 5; row++) begin
      for (int col = 0; col < 5; col++) begin
        window[12 * (5 * row + col) +: 12] =
          image[p][frame][clamp(line - 2 + row, lines)][clamp(column - 2 + col, pixels)];
      end
    end
    return window;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    initial begin
      windows_checked[p] = 0;
      window_errors[p] = 0;
      expect_frame[p] = 0;
      expect_line[p] = 0;
      expect_column[p] = 0;
    end

    always @(posedge win_clk[p]) begin
      if (rst_core_n && win_valid[p] === 1'b1 && win_ready[p] === 1'b1) begin
        if (expect_frame[p] >= MAX_FRAMES || (expect_frame[p] >= frames_sent[p] && cameras_done[p])) begin
          window_errors[p]++;
          if (print_miss())
            $display("MISS port %0d: window after the last frame at %0.3f ns", p, $time / 1.0e5);
        end else begin : compare
          logic [299:0] expected;
          bit first;
          bit last;
          expected = expected_window(p, expect_frame[p], expect_line[p], expect_column[p]);
          first = expect_line[p] == 0 && expect_column[p] == 0;
          last = expect_column[p] == frame_pixels[p][expect_frame[p]] - 1;
          if (win_data[p] !== expected || win_frame_start[p] !== first || win_line_end[p] !== last) begin
            window_errors[p]++;
            if (print_miss())
              $display("MISS port %0d frame %0d line %0d column %0d at %0.3f ns: got %h flags %b%b, expected %h flags %b%b",
                       p, expect_frame[p], expect_line[p], expect_column[p], $time / 1.0e5,
                       win_data[p], win_frame_start[p], win_line_end[p], expected, first, last);
          end
          windows_checked[p]++;
          if (last) begin
            expect_column[p] = 0;
            if (expect_line[p] == frame_lines[p][expect_frame[p]] - 1) begin
              expect_line[p] = 0;
              expect_frame[p]++;
            end else begin
              expect_line[p]++;
            end
          end else begin
            expect_column[p]++;
          end
        end
      end
    end
  end

  // CORE CLOCK PULSES
  longint last_edge;
  longint shortest_high = 0;
  longint shortest_low = 0;
  longint shortest_at;
  int isp_phases;
  int park_phases;
  int other_phases;
  int short_phases;
  int both_enabled;

  initial last_edge = -1;

  function automatic string phase_name(logic level_after);
    if (level_after) return "low";
    return "high";
  endfunction

  always @(probe_core_clock) begin : pulse
    longint now;
    longint width;
    now = $time;
    if (last_edge >= 0 && rst_core_n) begin
      width = now - last_edge;
      if (width < ISP_HALF) begin
        short_phases++;
        if (print_miss())
          $display("MISS core clock %s phase of %0.2f ps ending at %0.3f ns",
                   phase_name(probe_core_clock), width / 100.0, now / 1.0e5);
      end
      if (width == ISP_HALF) isp_phases++;
      else if (width == PARK_HALF) park_phases++;
      else other_phases++;
      if (!probe_core_clock && (shortest_high == 0 || width < shortest_high)) begin
        shortest_high = width;
        shortest_at = now;
      end
      if (probe_core_clock && (shortest_low == 0 || width < shortest_low)) shortest_low = width;
    end
    last_edge = now;
  end

  always @(probe_isp_enable or probe_park_enable) begin
    if (probe_isp_enable === 1'b1 && probe_park_enable === 1'b1 && rst_core_n) begin
      both_enabled++;
      if (print_miss())
        $display("MISS both clock legs enabled at %0.3f ns", $time / 1.0e5);
    end
  end

  // MODE SWITCHES
  int switch_errors;
  int park_seen;
  int reversal_park;

  task automatic wait_mode(bit park, string step);
    longint limit;
    limit = $time + 200 * NS;
    while (stat_core_park !== park && $time < limit) #(100 * PS);
    if (stat_core_park !== park) begin
      switch_errors++;
      $display("MISS %s: stat_core_park still %b after 200 ns", step, stat_core_park);
    end else begin
      $display("NOTE %s: stat_core_park %b at %0.1f ns", step, park, $time / 1.0e5);
    end
  endtask

  initial begin
    switch_errors = 0;
    #(TRAFFIC_START);
    #(traffic_time / 4);
    core_clk_sel = 1'b1;
    wait_mode(1'b1, "FULL to PARK");
    #(traffic_time / 4);
    park_seen = park_phases;
    core_clk_sel = 1'b0;
    wait_mode(1'b0, "PARK to FULL");
    #(traffic_time / 4);
    reversal_park = park_phases;
    core_clk_sel = 1'b1;
    #(reversal_time);
    core_clk_sel = 1'b0;
    $display("NOTE select reversed after %0.2f ps at %0.1f ns", reversal_time / 100.0, $time / 1.0e5);
    #(100 * NS);
    wait_mode(1'b0, "reversal back to FULL");
    reversal_park = park_phases - reversal_park;
    $display("NOTE reversal ran %0d clk_park phases before returning to clk_isp", reversal_park);
  end

  // END OF RUN
  initial begin : finish
    int total;
    int errors;
    int missing;
    longint limit;
    #(TRAFFIC_START);
    #(traffic_time);
    limit = $time + 3000 * NS;
    forever begin
      bit all_done;
      all_done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        all_done &= cameras_done[p] && expect_frame[p] >= frames_sent[p];
      end
      if (all_done || $time > limit) break;
      #(10 * NS);
    end
    #(50 * NS);

    total = 0;
    errors = switch_errors + short_phases + both_enabled;
    missing = 0;
    for (int p = 0; p < PORTS; p++) begin
      int expected_windows;
      expected_windows = 0;
      for (int f = 0; f < frames_sent[p]; f++) expected_windows += frame_lines[p][f] * frame_pixels[p][f];
      $display("PORT %0d: %0d frames of %0d x %0d, %0d of %0d windows checked, %0d wrong",
               p, frames_sent[p], frame_lines[p][0], frame_pixels[p][0],
               windows_checked[p], expected_windows, window_errors[p]);
      total += windows_checked[p];
      errors += window_errors[p];
      if (windows_checked[p] != expected_windows) missing++;
    end
    if (stat_overrun !== 8'h00 || stat_parity !== 8'h00) begin
      errors++;
      $display("MISS status flags: overrun %b parity %b", stat_overrun, stat_parity);
    end
    if (park_seen == 0 || reversal_park == 0) begin
      errors++;
      $display("MISS a switch to PARK was not taken: %0d clk_park phases in PARK, %0d in the reversal",
               park_seen, reversal_park);
    end
    $display("CORE CLOCK: %0d clk_isp phases, %0d clk_park phases, %0d others; shortest high %0.2f ps, shortest low %0.2f ps; both legs enabled %0d times",
             isp_phases, park_phases, other_phases, shortest_high / 100.0, shortest_low / 100.0, both_enabled);
    errors += missing;
    $display("MODE_SWITCH %s: %0d windows on %0d ports, %0d misses, %0d ports short, shortest phase %0.2f ps (bound %0.2f ps)",
             errors == 0 ? "PASS" : "FAIL", total, PORTS, errors, missing,
             (shortest_low < shortest_high ? shortest_low : shortest_high) / 100.0, ISP_HALF / 100.0);
    $finish;
  end

endmodule
