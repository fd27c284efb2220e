module caryatid_lb_tb;

  localparam int PORTS = 8;
  localparam int STRICT = 0;     // delivered exactly
  localparam int OPTIONAL = 1;   // delivered exactly or not at all
  localparam int LOOSE = 2;      // may be lost or cut, content not checked
  localparam int DROPPED = 3;    // must not be delivered
  localparam logic [5:0] RAW12 = 6'h2C;
  localparam logic [5:0] USER1 = 6'h30;
  localparam int NOTE_CLEAR = 1;
  localparam int NOTE_GROUP = 2;
  localparam int GROUPS = 4;
  localparam int ERROR_LIMIT = 12;
  localparam real HANDSHAKE_NS = 60.0;
  localparam real HOLD_GRACE_NS = 30.0;
  localparam real RESET_NS = 30.0;
  localparam longint SWITCH_PS = 12000;        // end of a switch and its pause
  localparam longint RESET_PAUSE_PS = 8000;    // low in a core reset with no switch to clk_park pending
  localparam real SWITCH_RESET_PERIODS = 13.5; // low in all, core reset in a pending switch to clk_park
  localparam real SWITCH_RESET_END_PERIODS = 13.0;  // end of that low time after the fall
  localparam real REPEAT_RESET_PERIODS = 21.5; // low, core reset soon after another with core_clk_sel = 1
  localparam longint REPEAT_WINDOW_PS = 12000; // soon: from the earlier reset's rise to the fall
  localparam int RESET_QUIET = 0;              // core reset cases
  localparam int RESET_IN_SWITCH = 1;
  localparam int RESET_REPEATED = 2;
  localparam longint PARK_HALF_PS = 667;
  localparam longint PARK_PERIOD_PS = 1333;
  localparam longint PARK_STOP_PS = 6000;      // a core reset stops the clk_park leg
  localparam longint RESET_PARK_PS = 20000;    // clk_park after a core reset with core_clk_sel = 1
  localparam int SWEEP_ROUNDS = 10;

  // FRAME RECORD
  class Frame;
    int port;
    int id;
    int height;
    int words;
    bit zero;
    bit enable;
    int kind;
    int trim;            // up to this many pixel pairs short on a line
    int extra;           // pixels sent past the line
    int last_length;     // pixels kept on a cut last line, 0 if whole
    int first_length;    // pixels of a short first line, 0 if whole
    int sent_words;      // words sent on every line, 0 if whole
    bit hold_end;        // ready held low from line height-2
    real hold_ns;
    bit done;
    realtime start;
    int epoch;           // resets of the port before the frame was sent
    int opened;          // line groups taken by the writer
    int released;

    function int pixels();
      return 10 * words;
    endfunction

    function int length(int line);
      if (last_length > 0 && line == height - 1)
        return last_length;
      if (first_length > 0 && line == 0)
        return first_length;
      if (sent_words > 0)
        return 10 * sent_words;
      if (trim > 0)
        return pixels() - 2 * ((line * 3 + id) % (trim + 1));
      return pixels() + extra;
    endfunction
  endclass

  // FRAME STYLE
  class Style;
    int flags;           // 1 no line start with frame start, 2 no frame end, 4 last line open, 8 middle line open,
                         // 16 no gap after the last line, 32 no gap between lines
    int trim;
    int extra;
    int first_length;
    int sent_words;
    int mid_address [$]; // register writes inside the last line
    int mid_value [$];
    bit hold_end;
    real hold_ns;
  endclass

  typedef struct packed {
    logic valid;
    logic [5:0] dtype;
    logic [23:0] data;
    logic frame_start;
    logic frame_end;
    logic line_start;
    logic line_end;
    logic [23:0] tag;    // frame table index + 1 on a line that opens a group, idle cycles on a gap
    logic [1:0] note;
  } beat_t;

  // CLOCKS AND RESETS
  logic clk_isp = 1'b0;
  logic clk_park = 1'b0;
  logic clk_scan = 1'b0;
  logic [7:0] clk_pix = '0;
  logic core_clk_sel = 1'b0;
  logic rst_core_n = 1'b0;
  logic [7:0] rst_pix_n = '0;
  logic [7:0] pix_stopped = '0;  // pixel clock held low from its next falling edge

  // CAMERA INPUTS
  logic [7:0] cam_valid = '0;
  logic [7:0] cam_frame_start = '0;
  logic [7:0] cam_frame_end = '0;
  logic [7:0] cam_line_start = '0;
  logic [7:0] cam_line_end = '0;
  logic [23:0] cam_data [PORTS];
  logic [5:0] cam_dtype [PORTS];

  // WINDOW STREAMS
  wire [7:0] win_clk;
  wire [7:0] win_valid;
  wire [7:0] win_frame_start;
  wire [7:0] win_line_end;
  wire [299:0] win_data [PORTS];
  logic [7:0] win_ready = '0;

  // STATUS AND TEST
  wire [7:0] stat_overrun;
  wire [7:0] stat_parity;
  wire stat_core_park;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;

  caryatid_lb dut (
    .clk_isp(clk_isp), .clk_park(clk_park), .clk_scan(clk_scan),
    .clk_pix0(clk_pix[0]), .clk_pix1(clk_pix[1]), .clk_pix2(clk_pix[2]), .clk_pix3(clk_pix[3]),
    .clk_pix4(clk_pix[4]), .clk_pix5(clk_pix[5]), .clk_pix6(clk_pix[6]), .clk_pix7(clk_pix[7]),
    .core_clk_sel(core_clk_sel), .rst_core_n(rst_core_n),
    .rst_pix0_n(rst_pix_n[0]), .rst_pix1_n(rst_pix_n[1]), .rst_pix2_n(rst_pix_n[2]), .rst_pix3_n(rst_pix_n[3]),
    .rst_pix4_n(rst_pix_n[4]), .rst_pix5_n(rst_pix_n[5]), .rst_pix6_n(rst_pix_n[6]), .rst_pix7_n(rst_pix_n[7]),
    .cam0_valid(cam_valid[0]), .cam0_data(cam_data[0]), .cam0_dtype(cam_dtype[0]),
    .cam0_frame_start(cam_frame_start[0]), .cam0_frame_end(cam_frame_end[0]),
    .cam0_line_start(cam_line_start[0]), .cam0_line_end(cam_line_end[0]),
    .cam1_valid(cam_valid[1]), .cam1_data(cam_data[1]), .cam1_dtype(cam_dtype[1]),
    .cam1_frame_start(cam_frame_start[1]), .cam1_frame_end(cam_frame_end[1]),
    .cam1_line_start(cam_line_start[1]), .cam1_line_end(cam_line_end[1]),
    .cam2_valid(cam_valid[2]), .cam2_data(cam_data[2]), .cam2_dtype(cam_dtype[2]),
    .cam2_frame_start(cam_frame_start[2]), .cam2_frame_end(cam_frame_end[2]),
    .cam2_line_start(cam_line_start[2]), .cam2_line_end(cam_line_end[2]),
    .cam3_valid(cam_valid[3]), .cam3_data(cam_data[3]), .cam3_dtype(cam_dtype[3]),
    .cam3_frame_start(cam_frame_start[3]), .cam3_frame_end(cam_frame_end[3]),
    .cam3_line_start(cam_line_start[3]), .cam3_line_end(cam_line_end[3]),
    .cam4_valid(cam_valid[4]), .cam4_data(cam_data[4]), .cam4_dtype(cam_dtype[4]),
    .cam4_frame_start(cam_frame_start[4]), .cam4_frame_end(cam_frame_end[4]),
    .cam4_line_start(cam_line_start[4]), .cam4_line_end(cam_line_end[4]),
    .cam5_valid(cam_valid[5]), .cam5_data(cam_data[5]), .cam5_dtype(cam_dtype[5]),
    .cam5_frame_start(cam_frame_start[5]), .cam5_frame_end(cam_frame_end[5]),
    .cam5_line_start(cam_line_start[5]), .cam5_line_end(cam_line_end[5]),
    .cam6_valid(cam_valid[6]), .cam6_data(cam_data[6]), .cam6_dtype(cam_dtype[6]),
    .cam6_frame_start(cam_frame_start[6]), .cam6_frame_end(cam_frame_end[6]),
    .cam6_line_start(cam_line_start[6]), .cam6_line_end(cam_line_end[6]),
    .cam7_valid(cam_valid[7]), .cam7_data(cam_data[7]), .cam7_dtype(cam_dtype[7]),
    .cam7_frame_start(cam_frame_start[7]), .cam7_frame_end(cam_frame_end[7]),
    .cam7_line_start(cam_line_start[7]), .cam7_line_end(cam_line_end[7]),
    .win0_clk(win_clk[0]), .win0_valid(win_valid[0]), .win0_data(win_data[0]),
    .win0_frame_start(win_frame_start[0]), .win0_line_end(win_line_end[0]), .win0_ready(win_ready[0]),
    .win1_clk(win_clk[1]), .win1_valid(win_valid[1]), .win1_data(win_data[1]),
    .win1_frame_start(win_frame_start[1]), .win1_line_end(win_line_end[1]), .win1_ready(win_ready[1]),
    .win2_clk(win_clk[2]), .win2_valid(win_valid[2]), .win2_data(win_data[2]),
    .win2_frame_start(win_frame_start[2]), .win2_line_end(win_line_end[2]), .win2_ready(win_ready[2]),
    .win3_clk(win_clk[3]), .win3_valid(win_valid[3]), .win3_data(win_data[3]),
    .win3_frame_start(win_frame_start[3]), .win3_line_end(win_line_end[3]), .win3_ready(win_ready[3]),
    .win4_clk(win_clk[4]), .win4_valid(win_valid[4]), .win4_data(win_data[4]),
    .win4_frame_start(win_frame_start[4]), .win4_line_end(win_line_end[4]), .win4_ready(win_ready[4]),
    .win5_clk(win_clk[5]), .win5_valid(win_valid[5]), .win5_data(win_data[5]),
    .win5_frame_start(win_frame_start[5]), .win5_line_end(win_line_end[5]), .win5_ready(win_ready[5]),
    .win6_clk(win_clk[6]), .win6_valid(win_valid[6]), .win6_data(win_data[6]),
    .win6_frame_start(win_frame_start[6]), .win6_line_end(win_line_end[6]), .win6_ready(win_ready[6]),
    .win7_clk(win_clk[7]), .win7_valid(win_valid[7]), .win7_data(win_data[7]),
    .win7_frame_start(win_frame_start[7]), .win7_line_end(win_line_end[7]), .win7_ready(win_ready[7]),
    .stat_overrun(stat_overrun), .stat_parity(stat_parity), .stat_core_park(stat_core_park),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  real period_ns = 0.8889;
  int isp_half_ps = 444;
  int errors = 0;
  bit checking = 1'b0;
  bit status_checking = 1'b0;
  bit chaos = 1'b0;
  bit scan_camera = 1'b0;        // camera beats timed on clk_scan in test mode
  realtime deadline_ns = 100000.0;
  int resets_applied = 0;
  int switches_applied = 0;
  bit reset_tracking = 1'b0;     // port bookkeeping follows the reset inputs
  bit [7:0] in_reset = '0;

  // PORT STATE
  beat_t beats [PORTS][$];
  Frame frames [$];
  Frame expected [PORTS][$];
  Frame current [PORTS];
  int idle_count [PORTS];
  int shadow_words [PORTS];
  logic [15:0] shadow_control [PORTS];
  int frame_count [PORTS];
  int beat_count [PORTS];
  int hblank [PORTS];
  int gap_pct [PORTS];
  bit junk [PORTS];
  int line_index [PORTS];
  int column_index [PORTS];
  longint cycle [PORTS];
  longint line_first_cycle [PORTS];
  bit line_ready_high [PORTS];
  bit held [PORTS];
  logic [301:0] held_window [PORTS];
  int ready_pct [PORTS];
  realtime ready_low_until [PORTS];
  realtime reset_start [PORTS];
  realtime reset_release [PORTS];
  realtime quiet_until [PORTS];
  realtime optional_until [PORTS];
  realtime loose_from [PORTS];
  realtime loose_until [PORTS];
  realtime clear_time [PORTS];
  bit overrun_allowed [PORTS];
  bit parity_allowed [PORTS];
  bit flag_may_fall [PORTS];
  int overrun_beat [PORTS];
  realtime overrun_time [PORTS];
  bit pacing [PORTS];
  int port_epoch [PORTS];
  int groups_held [PORTS];
  realtime release_time [PORTS];
  int claim_pending [PORTS];
  int pacing_stalls [PORTS];
  int windows_checked [PORTS];
  int frames_checked [PORTS];
  int frames_skipped [PORTS];
  int frames_loose [PORTS];
  int lines_timed [PORTS];
  real min_rate = 1000.0;
  int lines_with_gaps = 0;
  bit rate_is_figure = 1'b0;   // the workload leaves the judgement of the rate to its goal
  logic [7:0] last_overrun = '0;
  logic [7:0] last_parity = '0;

  // CLOCK MONITOR STATE
  bit pulse_checking = 1'b0;
  longint last_edge_ps [PORTS];
  longint last_rise_ps = 0;
  int isp_run = 0;
  int park_run = 0;
  int park_highs = 0;
  int isp_highs = 0;
  longint longest_gap_ps = 0;
  longint longest_pause_ps = 0;
  longint switch_until_ps = -1;     // pauses up to here belong to a switch
  bit leg_due = 1'b0;               // a switch must reach leg_park by leg_due_ps
  bit leg_park;
  longint leg_due_ps;
  longint leg_within_ps;
  string leg_cause;
  longint core_reset_fall_ps = -1;
  longint core_reset_rise_ps = -1;
  longint park_rise_ps = 0;
  bit park_pending = 1'b0;          // core_clk_sel rose and stat_core_park has not yet
  int reset_kind = RESET_QUIET;     // case of the latest core reset, taken at its fall
  longint reset_low_ps = 0;         // longest win0_clk low time in the latest core reset
  longint reset_low_end_ps = 0;     // latest end of such a low time after the fall
  longint kind_low_ps [3] = '{0, 0, 0};
  longint kind_inside_ps [3] = '{0, 0, 0};
  longint kind_end_ps [3] = '{0, 0, 0};
  int kind_resets [3] = '{0, 0, 0};

  // REPORTING
  function automatic real now();
    return $realtime;
  endfunction

  function automatic void finish_run();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d windows checked, %0d frames exact, %0d skipped, %0d damaged, %0d lines timed, %0d beats sent, %0d paced",
               p, windows_checked[p], frames_checked[p], frames_skipped[p], frames_loose[p], lines_timed[p], beat_count[p],
               pacing_stalls[p]);
    $display("run %s: %0d resets, %0d clock switches, %0d park and %0d isp high phases on win0_clk, longest clock gap %0d ps, longest pause %0d ps, %0.1f ns",
             test_name, resets_applied, switches_applied, park_highs, isp_highs, longest_gap_ps, longest_pause_ps, now());
    for (int k = 0; k < 3; k++)
      if (kind_resets[k] > 0)
        $display("%0d core resets %0s: win0_clk low at most %0d ps, %0d ps in the reset, until %0d ps after the fall",
                 kind_resets[k], reset_kind_name(k), kind_low_ps[k], kind_inside_ps[k], kind_end_ps[k]);
    if (min_rate < 1000.0)
      $display("lowest window rate within a line %0.2f per 100 cycles, %0d lines with gaps", min_rate, lines_with_gaps);
    if (errors > 0)
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", now(), text);
    if (errors == ERROR_LIMIT)
      finish_run();
  endfunction

  // PIXELS AND WINDOWS
  function automatic logic [11:0] pixel_value(int port, int id, int line, int column);
    logic [31:0] h;
    h = (port * 32'h9E3779B1) ^ (id * 32'h85EBCA77) ^ (line * 32'hC2B2AE3D) ^ (column * 32'h27D4EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 13);
    return h[11:0];
  endfunction

  function automatic logic [11:0] image_pixel(Frame f, int line, int column);
    if (column >= f.length(line))
      return 12'h000;
    return pixel_value(f.port, f.id, line, column);
  endfunction

  function automatic logic [299:0] expected_window(Frame f, int line, int column);
    logic [299:0] w;
    int width;
    int y;
    int x;
    w = '0;
    width = f.pixels();
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        y = line - 2 + r;
        x = column - 2 + c;
        if (f.zero && (y < 0 || y >= f.height || x < 0 || x >= width)) begin
          w[12 * (5 * r + c) +: 12] = 12'h000;
        end else begin
          y = y < 0 ? 0 : (y >= f.height ? f.height - 1 : y);
          x = x < 0 ? 0 : (x >= width ? width - 1 : x);
          w[12 * (5 * r + c) +: 12] = image_pixel(f, y, x);
        end
      end
    end
    return w;
  endfunction

  // Pixels of words that the camera did not send on a line are not defined
  function automatic logic [299:0] defined_pixels(Frame f, int line, int column);
    logic [299:0] m;
    int y;
    int x;
    m = '1;
    if (f.sent_words == 0)
      return m;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        y = line - 2 + r;
        x = column - 2 + c;
        if (f.zero && (y < 0 || y >= f.height || x < 0 || x >= f.pixels()))
          continue;
        x = x < 0 ? 0 : (x >= f.pixels() ? f.pixels() - 1 : x);
        if (x >= 10 * f.sent_words)
          m[12 * (5 * r + c) +: 12] = 12'h000;
      end
    end
    return m;
  endfunction

  function automatic string border_name(bit zero);
    if (zero)
      return "zero";
    return "replicated";
  endfunction

  function automatic string window_difference(logic [299:0] want, logic [299:0] got);
    for (int k = 0; k < 25; k++)
      if (want[12 * k +: 12] !== got[12 * k +: 12])
        return $sformatf("pixel (%0d,%0d) expected %03h got %03h", k / 5, k % 5, want[12 * k +: 12], got[12 * k +: 12]);
    return "no difference";
  endfunction

  // STIMULUS QUEUES
  function automatic void push_idle(int p, int cycles);
    beat_t b;
    if (cycles <= 0)
      return;
    b = '0;
    b.tag = cycles;
    beats[p].push_back(b);
  endfunction

  function automatic void push_write(int p, int address, int value);
    beat_t b;
    b = '0;
    b.valid = 1'b1;
    b.dtype = USER1;
    b.data = {address[7:0], value[15:0]};
    {b.frame_start, b.frame_end, b.line_start, b.line_end} = 4'($urandom);
    b.note = address == 3 ? 2'(NOTE_CLEAR) : 2'd0;
    beats[p].push_back(b);
    if (address == 1 && value >= 1 && value <= 128)
      shadow_words[p] = value;
    if (address == 2)
      shadow_control[p] = 16'(value);
  endfunction

  function automatic void push_config(int p, int words, bit zero, bit enable = 1'b1);
    push_write(p, 1, words);
    push_write(p, 2, {$urandom_range(0, 3) == 0 ? 14'($urandom) : 14'd0, zero, enable});
  endfunction

  function automatic void push_junk(int p, bit image);
    beat_t b;
    b = '0;
    b.valid = 1'b1;
    b.data = $urandom;
    if (image) begin
      b.dtype = RAW12;
    end else begin
      b.dtype = 6'($urandom_range(0, 63));
      if (b.dtype == RAW12 || b.dtype == USER1)
        b.dtype = 6'h12;
      {b.frame_start, b.frame_end, b.line_start, b.line_end} = 4'($urandom);
    end
    beats[p].push_back(b);
  endfunction

  function automatic int line_gap(int p, int pixels);
    int least;
    least = (120 - 5 * pixels / 2) / 5;
    return hblank[p] > least ? hblank[p] : least;
  endfunction

  function automatic Frame push_frame(int p, int height, Style style = null);
    Frame f;
    Style s;
    beat_t b;
    int length;
    int count;
    int middle;
    if (style == null)
      s = new();
    else
      s = style;
    f = new();
    f.port = p;
    f.id = frame_count[p]++;
    f.height = height;
    f.words = shadow_words[p];
    f.zero = shadow_control[p][1];
    f.enable = shadow_control[p][0];
    f.kind = STRICT;
    f.trim = s.trim;
    f.extra = s.extra;
    f.first_length = s.first_length;
    f.sent_words = s.sent_words;
    f.hold_end = s.hold_end;
    f.hold_ns = s.hold_ns;
    frames.push_back(f);
    middle = height / 2;
    for (int n = 0; n < height; n++) begin
      length = f.length(n);
      count = length / 2;
      for (int k = 0; k < count; k++) begin
        b = '0;
        b.valid = 1'b1;
        b.dtype = RAW12;
        b.data = {image_pixel(f, n, 2 * k + 1), image_pixel(f, n, 2 * k)};
        if (2 * k >= f.pixels())
          b.data = $urandom;
        b.frame_start = n == 0 && k == 0;
        b.line_start = k == 0 && !(n == 0 && s.flags[0]);
        b.line_end = k == count - 1;
        b.frame_end = n == height - 1 && k == count - 1 && (s.flags & 6) == 0;
        if (n == height - 1 && s.flags[2])
          b.line_end = 1'b0;
        if (height >= 3 && n == middle && s.flags[3])
          b.line_end = 1'b0;
        if (k == 0 && (n == 0 || (f.enable && n % 2 == 0))) begin
          b.tag = 24'(frames.size());
          b.note = f.enable ? 2'(NOTE_GROUP) : 2'd0;
        end
        if (k > 0 && gap_pct[p] > 0 && $urandom_range(0, 99) < gap_pct[p])
          push_idle(p, $urandom_range(1, 3));
        if (k > 0 && junk[p] && $urandom_range(0, 99) < 3)
          push_junk(p, 1'b0);
        if (n == height - 1 && k == count / 2)
          foreach (s.mid_address[j])
            push_write(p, s.mid_address[j], s.mid_value[j]);
        beats[p].push_back(b);
      end
      if (n == height - 1 && s.flags[4])
        break;
      if (n < height - 1 && s.flags[5])
        continue;
      push_idle(p, line_gap(p, f.pixels()));
      if (junk[p] && $urandom_range(0, 99) < 10)
        push_junk(p, 1'b1);
    end
    return f;
  endfunction

  function automatic real frame_ns(Frame f);
    real t;
    t = 0.0;
    for (int n = 0; n < f.height; n++)
      t += 5.0 * (f.length(n) / 2 + line_gap(f.port, f.pixels()));
    return t;
  endfunction

  // Frame A of one line carries the writes for frame B inside its line, and B's frame start is the next beat, so
  // that A's line end and close are still on their way to the top when B opens. A ends by its frame end (cut 0),
  // is cut by B's frame start after its line end (cut 1), or is cut inside its line (cut 2).
  function automatic Frame push_quick_change(int p, int words_a, bit zero_a, int words_b, int cut, int height_b,
                                            int first_length_b = 0);
    Style s;
    push_config(p, words_a, zero_a);
    s = new();
    s.flags = 16 | (cut == 1 ? 2 : 0) | (cut == 2 ? 4 : 0);
    s.mid_address.push_back(1);
    s.mid_value.push_back(words_b);
    s.mid_address.push_back(2);
    s.mid_value.push_back({14'($urandom), !zero_a, 1'b1});
    void'(push_frame(p, 1, s));
    s = new();
    s.first_length = first_length_b;
    return push_frame(p, height_b, s);
  endfunction

  // One-line frames of one beat, each after a frame of another width, so that the only line end of the frame follows
  // its open closely. The line must be stored with the new frame's width and border.
  function automatic void push_one_beat_frames(int p);
    Style s;
    for (int k = 0; k < 8; k++) begin
      push_config(p, 2, 1'($urandom));
      void'(push_frame(p, 1));
      push_idle(p, k);
      push_config(p, 1, 1'($urandom));
      s = new();
      s.first_length = 2;
      void'(push_frame(p, 1, s));
      push_idle(p, 3);
    end
  endfunction

  // Whole frames of random size and setting, until the port has been given about duration_ns of beats.
  task automatic random_traffic(int p, real duration_ns, int words_low, int words_high, int height_low, int height_high,
                                int vblank_low, int vblank_high);
    real t;
    Frame f;
    int vblank;
    t = 0.0;
    while (t < duration_ns) begin
      push_config(p, $urandom_range(words_low, words_high), 1'($urandom));
      f = push_frame(p, $urandom_range(height_low, height_high));
      vblank = $urandom_range(vblank_low, vblank_high);
      push_idle(p, vblank);
      t += frame_ns(f) + 5.0 * (vblank + 2);
    end
  endtask

  function automatic void cut_traffic(int p, int keep);
    int k;
    int count;
    count = 0;
    for (k = 0; k < beats[p].size(); k++) begin
      if (beats[p][k].valid && (beats[p][k].dtype == USER1 || beats[p][k].frame_start))
        break;
      if (beats[p][k].valid)
        count++;
      if (count > keep)
        break;
    end
    while (beats[p].size() > k)
      void'(beats[p].pop_back());
    idle_count[p] = 0;
  endfunction

  task automatic wait_sent(int p);
    while (beats[p].size() > 0 || idle_count[p] > 0)
      #50;
  endtask

  function automatic int pending(int p);
    int count;
    count = current[p] != null && current[p].kind != LOOSE ? 1 : 0;
    foreach (expected[p][k])
      if (expected[p][k].kind == STRICT)
        count++;
    return count;
  endfunction

  task automatic wait_done(Frame f, real timeout_ns);
    realtime limit;
    limit = now() + timeout_ns;
    while (!f.done && now() < limit)
      #20;
    if (!f.done)
      error($sformatf("port %0d: frame %0d (%0d lines of %0d pixels) not delivered within %0.0f ns",
                      f.port, f.id, f.height, f.pixels(), timeout_ns));
  endtask

  task automatic drain(real timeout_ns);
    realtime limit;
    bit busy;
    for (int p = 0; p < PORTS; p++)
      wait_sent(p);
    limit = now() + timeout_ns;
    do begin
      #100;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (beats[p].size() > 0 || idle_count[p] > 0 || pending(p) > 0)
          busy = 1'b1;
    end while (busy && now() < limit);
    for (int p = 0; p < PORTS; p++) begin
      if (current[p] != null && current[p].kind != LOOSE)
        error($sformatf("port %0d: frame %0d stopped at line %0d column %0d of %0d lines of %0d pixels",
                        p, current[p].id, line_index[p], column_index[p], current[p].height, current[p].pixels()));
      foreach (expected[p][k])
        if (expected[p][k].kind == STRICT)
          error($sformatf("port %0d: frame %0d (%0d lines of %0d pixels, sent at %0.1f ns) never delivered",
                          p, expected[p][k].id, expected[p][k].height, expected[p][k].pixels(), expected[p][k].start));
    end
  endtask

  // CAMERA DRIVERS
  function automatic void frame_sent(int p, Frame f);
    f.start = now() + 2.5;
    f.epoch = port_epoch[p];
    if (!f.enable || f.kind == DROPPED)
      return;
    if (f.kind == STRICT && f.start <= optional_until[p])
      f.kind = OPTIONAL;
    if (f.start >= loose_from[p] && f.start <= loose_until[p])
      f.kind = LOOSE;
    expected[p].push_back(f);
  endfunction

  function automatic void drive_idle(int p);
    cam_valid[p] = chaos ? 1'($urandom) : 1'b0;
    cam_data[p] = $urandom;
    cam_dtype[p] = chaos && $urandom_range(0, 1) ? ($urandom_range(0, 1) ? RAW12 : USER1) : 6'($urandom);
    cam_frame_start[p] = 1'($urandom);
    cam_frame_end[p] = 1'($urandom);
    cam_line_start[p] = 1'($urandom);
    cam_line_end[p] = 1'($urandom);
  endfunction

  // A paced line that opens a group waits after its first beat until the bench's count of the groups that the
  // reader still holds leaves one free. The writer stalls at the same point, so a camera paced this way never
  // overruns a port whose reader keeps to the release rule. The first beat goes ahead because a frame start
  // closes the previous frame, which the reader may be waiting for.
  function automatic bit claim_group(int p, Frame f);
    if (groups_held[p] >= GROUPS || now() < release_time[p] + 20.0)
      return 1'b0;
    groups_held[p]++;
    f.opened++;
    return 1'b1;
  endfunction

  function automatic void release_groups(int p, Frame f, bit all);
    if (f.epoch != port_epoch[p])
      return;
    while (f.released < f.opened) begin
      f.released++;
      groups_held[p]--;
      release_time[p] = now();
      if (!all)
        break;
    end
  endfunction

  function automatic void camera_cycle(int p);
    beat_t b;
    int index;
    if (claim_pending[p] >= 0 && idle_count[p] == 0) begin
      index = claim_pending[p];
      if (frames[index].epoch != port_epoch[p] || claim_group(p, frames[index])) begin
        claim_pending[p] = -1;
      end else begin
        pacing_stalls[p]++;
        drive_idle(p);
        return;
      end
    end
    if (idle_count[p] > 0 || beats[p].size() == 0) begin
      if (idle_count[p] > 0)
        idle_count[p]--;
      drive_idle(p);
      return;
    end
    b = beats[p].pop_front();
    if (!b.valid) begin
      idle_count[p] = int'(b.tag) - 1;
      drive_idle(p);
      return;
    end
    cam_valid[p] = 1'b1;
    cam_data[p] = b.data;
    cam_dtype[p] = b.dtype;
    cam_frame_start[p] = b.frame_start;
    cam_frame_end[p] = b.frame_end;
    cam_line_start[p] = b.line_start;
    cam_line_end[p] = b.line_end;
    beat_count[p]++;
    if (b.tag != 0) begin
      index = int'(b.tag) - 1;
      if (b.frame_start)
        frame_sent(p, frames[index]);
      if (b.note == NOTE_GROUP && pacing[p] && frames[index].epoch == port_epoch[p] && !claim_group(p, frames[index]))
        claim_pending[p] = index;
    end
    if (b.note == NOTE_CLEAR) begin
      clear_time[p] = now();
      flag_may_fall[p] = 1'b1;
    end
  endfunction

  for (genvar i = 0; i < PORTS; i++) begin : g_camera
    initial begin
      #(1.1 + 0.613 * i);
      forever #2.5 if (!pix_stopped[i] || clk_pix[i]) clk_pix[i] = ~clk_pix[i];
    end

    always @(negedge clk_pix[i])
      if (!scan_camera)
        camera_cycle(i);
  end

  // Tasks wait for a pixel edge through this case. A variable index gives every inlined call its own trigger, which
  // the simulator then evaluates at every step, while the constant ones are shared.
  task automatic pixel_edge(int p);
    case (p)
      0: @(posedge clk_pix[0]);
      1: @(posedge clk_pix[1]);
      2: @(posedge clk_pix[2]);
      3: @(posedge clk_pix[3]);
      4: @(posedge clk_pix[4]);
      5: @(posedge clk_pix[5]);
      6: @(posedge clk_pix[6]);
      default: @(posedge clk_pix[7]);
    endcase
  endtask

  // In test mode the pixel side runs on clk_scan. Each beat is driven 2.5 ns before a rising edge and taken away
  // 2.5 ns after it, so a pixel side that sampled on the falling edge would see no beat at all. The camera takes one
  // clk_scan cycle in four, near the ratio of the core clock to the pixel clock in PARK, because the writer needs
  // more than one core cycle per beat.
  int scan_cycle = 0;

  always @(negedge clk_scan)
    if (scan_camera) begin
      #2.5;
      scan_cycle++;
      for (int p = 0; p < PORTS; p++)
        if (scan_cycle % 4 == 0)
          camera_cycle(p);
    end

  always @(posedge clk_scan)
    if (scan_camera) begin
      #2.5;
      for (int p = 0; p < PORTS; p++)
        drive_idle(p);
    end

  // WINDOW CHECKERS
  function automatic bit choose_ready(int p);
    if (now() < ready_low_until[p])
      return 1'b0;
    if (now() >= reset_release[p] && now() < reset_release[p] + 2.0)
      return 1'b1;
    if (ready_pct[p] >= 100)
      return 1'b1;
    return $urandom_range(0, 99) < ready_pct[p];
  endfunction

  function automatic Frame pick_frame(int p, logic [299:0] data);
    Frame f;
    Frame next;
    while (expected[p].size() > 0) begin
      f = expected[p][0];
      if (f.kind == STRICT) begin
        void'(expected[p].pop_front());
        return f;
      end
      if (f.kind == OPTIONAL) begin
        void'(expected[p].pop_front());
        if (data == expected_window(f, 0, 0))
          return f;
        release_groups(p, f, 1'b1);
        f.done = 1'b1;
        frames_skipped[p]++;
        continue;
      end
      next = null;
      foreach (expected[p][k])
        if (next == null && expected[p][k].kind != LOOSE)
          next = expected[p][k];
      void'(expected[p].pop_front());
      f.done = 1'b1;
      if (next != null && data == expected_window(next, 0, 0)) begin
        release_groups(p, f, 1'b1);
        frames_skipped[p]++;
        continue;
      end
      frames_loose[p]++;
      return f;
    end
    error($sformatf("port %0d: frame start with no frame expected, first pixel %03h", p, data[11:0]));
    return null;
  endfunction

  function automatic void take_window(int p, logic [299:0] data, logic first, logic last);
    Frame f;
    int n;
    int x;
    int width;
    longint cycles;
    logic [299:0] want;
    logic [299:0] mask;
    if (current[p] != null && first) begin
      if (current[p].kind == LOOSE && column_index[p] == 0 && line_index[p] > 0) begin
        release_groups(p, current[p], 1'b1);
        current[p] = null;
      end else begin
        error($sformatf("port %0d: frame start inside frame %0d at line %0d column %0d",
                        p, current[p].id, line_index[p], column_index[p]));
        current[p] = null;
      end
    end
    if (current[p] == null) begin
      if (!first) begin
        error($sformatf("port %0d: window with no frame open (line end %0b, first pixel %03h)", p, last, data[11:0]));
        return;
      end
      current[p] = pick_frame(p, data);
      if (current[p] == null)
        return;
      line_index[p] = 0;
      column_index[p] = 0;
    end
    f = current[p];
    n = line_index[p];
    x = column_index[p];
    width = f.pixels();
    if (first !== (n == 0 && x == 0))
      error($sformatf("port %0d: frame %0d line %0d column %0d: frame start is %0b", p, f.id, n, x, first));
    if (last !== (x == width - 1))
      error($sformatf("port %0d: frame %0d line %0d column %0d of %0d: line end is %0b", p, f.id, n, x, width, last));
    if (f.kind != LOOSE) begin
      mask = defined_pixels(f, n, x);
      want = expected_window(f, n, x) & mask;
      if ((data & mask) !== want)
        error($sformatf("port %0d: frame %0d (%0d lines of %0d pixels, border %0s) line %0d column %0d: %0s",
                        p, f.id, f.height, width, border_name(f.zero), n, x, window_difference(want, data & mask)));
      windows_checked[p]++;
    end
    if (x == 0) begin
      line_first_cycle[p] = cycle[p];
      line_ready_high[p] = 1'b1;
    end
    if (x == width - 1 && f.kind != LOOSE && line_ready_high[p]) begin
      cycles = cycle[p] - line_first_cycle[p] + 1;
      lines_timed[p]++;
      if (100.0 * width / cycles < min_rate)
        min_rate = 100.0 * width / cycles;
      if (cycles != width)
        lines_with_gaps++;
      if (cycles != width && !rate_is_figure)
        error($sformatf("port %0d: frame %0d line %0d took %0d cycles for %0d windows with ready high",
                        p, f.id, n, cycles, width));
    end
    if (x == width - 1 && n == f.height - 1)
      release_groups(p, f, 1'b1);
    else if (x == width - 1 && 2 * f.released + 1 < n - 1)
      release_groups(p, f, 1'b0);
    if (f.hold_end && x == 0 && n == (f.height >= 3 ? f.height - 2 : 0))
      ready_low_until[p] = now() + f.hold_ns;
    x++;
    if (x == width) begin
      x = 0;
      n++;
      if (n == f.height) begin
        f.done = 1'b1;
        if (f.kind != LOOSE)
          frames_checked[p]++;
        current[p] = null;
      end
    end
    line_index[p] = n;
    column_index[p] = x;
  endfunction

  function automatic void window_cycle(int p);
    logic valid;
    logic first;
    logic last;
    logic [299:0] data;
    bit ready;
    bit resetting;
    cycle[p]++;
    valid = win_valid[p];
    first = win_frame_start[p];
    last = win_line_end[p];
    data = win_data[p];
    resetting = now() >= reset_start[p] && now() <= quiet_until[p];
    if (held[p]) begin
      held[p] = 1'b0;
      if (!resetting && (valid !== 1'b1 || {first, last, data} !== held_window[p]))
        error($sformatf("port %0d: window changed while ready was low (valid %0b)", p, valid));
    end
    ready = choose_ready(p);
    win_ready[p] = ready;
    if (valid && now() >= reset_start[p] + HOLD_GRACE_NS && now() <= quiet_until[p]) begin
      error($sformatf("port %0d: window valid during reset or handshake", p));
      return;
    end
    if (valid && !ready) begin
      held[p] = 1'b1;
      held_window[p] = {first, last, data};
    end
    if (current[p] != null && column_index[p] > 0 && !ready)
      line_ready_high[p] = 1'b0;
    if (valid && ready)
      take_window(p, data, first, last);
  endfunction

  for (genvar i = 0; i < PORTS; i++) begin : g_window
    always @(negedge win_clk[i])
      if (checking)
        window_cycle(i);
  end

  // STATUS MONITOR
  always @(stat_overrun or stat_parity) begin
    if (status_checking) begin
      for (int p = 0; p < PORTS; p++) begin
        if (stat_overrun[p] && !last_overrun[p]) begin
          overrun_beat[p] = beat_count[p];
          overrun_time[p] = now();
          flag_may_fall[p] = 1'b0;
          if (!overrun_allowed[p])
            error($sformatf("port %0d: overrun flag set", p));
        end
        if (!stat_overrun[p] && last_overrun[p] && !flag_may_fall[p])
          error($sformatf("port %0d: overrun flag fell with no clear and no reset", p));
        if (stat_parity[p] && !last_parity[p] && !parity_allowed[p])
          error($sformatf("port %0d: parity flag set", p));
      end
    end
    last_overrun = stat_overrun;
    last_parity = stat_parity;
  end

  // CLOCK MONITOR
  // The time is copied before scaling, because a product of $realtime and a constant comes out in whole nanoseconds.
  function automatic longint ps_now();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic longint ns_to_ps(real ns);
    return longint'(ns * 1000.0);
  endfunction

  // A low phase longer than half a clk_park period is a pause. One that overlaps a core reset is held to the bound of
  // the reset's case, and the part of it before the fall must belong to a switch. Any other pause must belong to a
  // switch, last at most 12 ns and end by the switch's deadline.
  function automatic bit core_reset_at(longint t);
    if (core_reset_fall_ps < 0 || t < core_reset_fall_ps)
      return 1'b0;
    return core_reset_rise_ps < core_reset_fall_ps || t < core_reset_rise_ps;
  endfunction

  function automatic longint isp_periods_ps(real periods);
    return longint'(periods * 2 * isp_half_ps);
  endfunction

  function automatic string reset_kind_name(int kind);
    case (kind)
      RESET_QUIET: return "with no switch to clk_park pending";
      RESET_IN_SWITCH: return "in a pending switch to clk_park";
      default: return "soon after another with core_clk_sel = 1";
    endcase
  endfunction

  function automatic void check_reset_low(int i, longint start, longint t);
    longint length;
    longint reset_part;
    longint end_after;
    length = t - start;
    reset_part = start > core_reset_fall_ps ? length : t - core_reset_fall_ps;
    end_after = t - core_reset_fall_ps;
    if (i == 0) begin
      if (length > reset_low_ps)
        reset_low_ps = length;
      if (end_after > reset_low_end_ps)
        reset_low_end_ps = end_after;
      if (length > kind_low_ps[reset_kind])
        kind_low_ps[reset_kind] = length;
      if (reset_part > kind_inside_ps[reset_kind])
        kind_inside_ps[reset_kind] = reset_part;
      if (end_after > kind_end_ps[reset_kind])
        kind_end_ps[reset_kind] = end_after;
    end

    case (reset_kind)
      RESET_QUIET:
        if (reset_part > RESET_PAUSE_PS)
          error($sformatf("win%0d_clk: low for %0d ps inside a core reset %0s (%0d ps in all), longer than %0d ps", i,
                          reset_part, reset_kind_name(reset_kind), length, RESET_PAUSE_PS));
      RESET_IN_SWITCH: begin
        if (length > isp_periods_ps(SWITCH_RESET_PERIODS))
          error($sformatf("win%0d_clk: low for %0d ps in a core reset %0s, longer than %0d ps", i, length,
                          reset_kind_name(reset_kind), isp_periods_ps(SWITCH_RESET_PERIODS)));
        if (end_after > isp_periods_ps(SWITCH_RESET_END_PERIODS))
          error($sformatf("win%0d_clk: low until %0d ps after the fall of a core reset %0s, later than %0d ps", i,
                          end_after, reset_kind_name(reset_kind), isp_periods_ps(SWITCH_RESET_END_PERIODS)));
      end
      default:
        if (length > isp_periods_ps(REPEAT_RESET_PERIODS))
          error($sformatf("win%0d_clk: low for %0d ps in a core reset %0s, longer than %0d ps", i, length,
                          reset_kind_name(reset_kind), isp_periods_ps(REPEAT_RESET_PERIODS)));
    endcase
  endfunction

  function automatic void check_pause(int i, longint start, longint t);
    longint length;
    length = t - start;
    if (i == 0 && length > longest_pause_ps)
      longest_pause_ps = length;

    if (!core_reset_at(start) && core_reset_at(t)) begin
      if (core_reset_fall_ps - start > PARK_HALF_PS && core_reset_fall_ps > switch_until_ps && !leg_due)
        error($sformatf("win%0d_clk: low for %0d ps before a core reset with no clock switch under way", i,
                        core_reset_fall_ps - start));
      else if (core_reset_fall_ps - start > SWITCH_PS)
        error($sformatf("win%0d_clk: low for %0d ps in a clock switch before a core reset, longer than 12 ns", i,
                        core_reset_fall_ps - start));
    end
    if (core_reset_at(start) || core_reset_at(t)) begin
      check_reset_low(i, start, t);
    end else if (t > switch_until_ps && !leg_due) begin
      error($sformatf("win%0d_clk: low for %0d ps with no clock switch or core reset under way", i, length));
    end else if (length > SWITCH_PS) begin
      error($sformatf("win%0d_clk: low for %0d ps in a clock switch, longer than 12 ns", i, length));
    end
  endfunction

  function automatic void expect_leg(bit park, string cause, longint within_ps = SWITCH_PS);
    leg_due = 1'b1;
    leg_park = park;
    leg_due_ps = ps_now() + within_ps;
    leg_within_ps = within_ps;
    leg_cause = cause;
    if (leg_due_ps > switch_until_ps)
      switch_until_ps = leg_due_ps;
  endfunction

  // The first high phase of the new leg starts the core on it, within the bound counted from the switch's cause.
  function automatic void check_leg(longint rise, longint high);
    bit park_phase;
    bit isp_phase;
    park_phase = high == PARK_HALF_PS || high == PARK_HALF_PS - 1;
    isp_phase = high == isp_half_ps;
    if (!leg_due || !(leg_park ? park_phase : isp_phase))
      return;
    leg_due = 1'b0;
    if (rise > leg_due_ps)
      error($sformatf("core clock reached clk_%0s %0d ps after %0s, later than %0d ps", leg_park ? "park" : "isp",
                      rise - leg_due_ps + leg_within_ps, leg_cause, leg_within_ps));
  endfunction

  // The case of a core reset is taken at the pins as it falls. A switch to clk_park is pending from a rise of
  // core_clk_sel, held over or not, to the next rise of stat_core_park, or to a core reset that ends with the select
  // at 0 and so abandons it.
  always @(posedge core_clk_sel)
    park_pending = 1'b1;

  always @(posedge stat_core_park)
    park_pending = 1'b0;

  always @(posedge clk_park)
    park_rise_ps = ps_now();

  always @(rst_core_n) begin
    if (rst_core_n === 1'b0) begin
      core_reset_fall_ps = ps_now();
      if (core_clk_sel && core_reset_rise_ps >= 0 && core_reset_fall_ps - core_reset_rise_ps < REPEAT_WINDOW_PS)
        reset_kind = RESET_REPEATED;
      else if (park_pending)
        reset_kind = RESET_IN_SWITCH;
      else
        reset_kind = RESET_QUIET;
      kind_resets[reset_kind]++;
      reset_low_ps = 0;
      reset_low_end_ps = 0;
      if (core_clk_sel)
        expect_leg(1'b0, "a core reset falling with core_clk_sel = 1", PARK_STOP_PS + RESET_PAUSE_PS);
    end
    if (rst_core_n === 1'b1) begin
      core_reset_rise_ps = ps_now();
      if (!core_clk_sel)
        park_pending = 1'b0;
      if (core_clk_sel)
        expect_leg(1'b1, "the end of a core reset with core_clk_sel = 1", RESET_PARK_PS);
    end
  end

  // A late leg is reported when it arrives, with its delay. This catches one that never does.
  always @(posedge clk_isp)
    if (leg_due && ps_now() > leg_due_ps + 4 * SWITCH_PS) begin
      leg_due = 1'b0;
      if (pulse_checking)
        error($sformatf("core clock not on clk_%0s within %0d ps of %0s", leg_park ? "park" : "isp",
                        leg_within_ps + 4 * SWITCH_PS, leg_cause));
    end

  for (genvar i = 0; i < PORTS; i++) begin : g_pulse
    always @(win_clk[i]) begin
      longint t;
      t = ps_now();
      if (pulse_checking && last_edge_ps[i] >= 0 && t - last_edge_ps[i] < isp_half_ps)
        error($sformatf("win%0d_clk: phase of %0d ps ending in %0b", i, t - last_edge_ps[i], win_clk[i]));
      if (pulse_checking && last_edge_ps[i] >= 0 && !win_clk[i] && t - last_edge_ps[i] > PARK_HALF_PS)
        error($sformatf("win%0d_clk: high phase of %0d ps", i, t - last_edge_ps[i]));
      if (pulse_checking && last_edge_ps[i] >= 0 && win_clk[i] && t - last_edge_ps[i] > PARK_HALF_PS)
        check_pause(i, last_edge_ps[i], t);
      if (i == 0 && pulse_checking && !win_clk[i]) begin
        if (t - last_edge_ps[i] == PARK_HALF_PS || t - last_edge_ps[i] == PARK_HALF_PS - 1)
          park_highs++;
        if (t - last_edge_ps[i] == isp_half_ps)
          isp_highs++;
        if (last_edge_ps[i] >= 0)
          check_leg(last_edge_ps[i], t - last_edge_ps[i]);
      end
      last_edge_ps[i] = t;
    end
  end

  // Window outputs may change only at a rising edge of their own win_clk. A rising edge in this time step that the
  // edge monitor has not yet seen leaves last_rise a whole period old, which is told apart from a change
  // within the high phase.
  for (genvar i = 0; i < PORTS; i++) begin : g_output_timing
    longint last_rise;
    always @(posedge win_clk[i])
      last_rise = ps_now();
    always @(win_valid[i] or win_frame_start[i] or win_line_end[i] or win_data[i]) begin
      longint t;
      t = ps_now();
      if (checking && (win_clk[i] !== 1'b1 || (t != last_rise && t - last_rise < 2 * isp_half_ps - 1)))
        error($sformatf("port %0d: window output changed %0d ps after the rising edge of win%0d_clk (clock %0b)",
                        i, t - last_rise, i, win_clk[i]));
    end
  end

  always @(posedge win_clk[0]) begin
    longint t;
    longint period;
    t = ps_now();
    period = t - last_rise_ps;
    last_rise_ps = t;
    if (pulse_checking && period < t) begin
      if (period > longest_gap_ps)
        longest_gap_ps = period;
      isp_run = period == 2 * isp_half_ps ? isp_run + 1 : 0;
      park_run = period == 1333 ? park_run + 1 : 0;
      if (isp_run == 8 && stat_core_park !== 1'b0)
        error("stat_core_park is 1 while the core runs on clk_isp");
      if (park_run == 8 && stat_core_park !== 1'b1)
        error("stat_core_park is 0 while the core runs on clk_park");
    end
  end

  // RESETS
  function automatic void reset_begin(int p, int keep);
    reset_start[p] = now();
    quiet_until[p] = 1.0e12;
    flag_may_fall[p] = 1'b1;
    held[p] = 1'b0;
    cut_traffic(p, keep);
  endfunction

  function automatic void reset_end(int p);
    realtime t;
    t = now();
    reset_release[p] = t;
    quiet_until[p] = t + HANDSHAKE_NS;
    optional_until[p] = t + HANDSHAKE_NS;
    current[p] = null;
    while (expected[p].size() > 0 && expected[p][0].start < t) begin
      expected[p][0].done = 1'b1;
      void'(expected[p].pop_front());
    end
    foreach (expected[p][k])
      if (expected[p][k].kind == STRICT && expected[p][k].start <= t + HANDSHAKE_NS)
        expected[p][k].kind = OPTIONAL;
    shadow_words[p] = 128;
    shadow_control[p] = 16'h0001;
    port_epoch[p]++;
    groups_held[p] = 0;
    claim_pending[p] = -1;
  endfunction

  task automatic check_flags_clear(logic [7:0] mask);
    #(HANDSHAKE_NS + 5.0);
    for (int p = 0; p < PORTS; p++) begin
      if (mask[p] && stat_overrun[p] !== 1'b0)
        error($sformatf("port %0d: overrun flag still set after reset", p));
      if (mask[p] && stat_parity[p] !== 1'b0)
        error($sformatf("port %0d: parity flag still set after reset", p));
    end
  endtask

  // With align_port >= 0 the release is placed just after a rising edge of that port's pixel clock, so that a beat
  // can be given in the first pixel cycle after the reset.
  task automatic apply_reset(bit core, int port, real length_ns, int keep, int align_port = -1, bit first_frame = 1'b0);
    logic [7:0] mask;
    realtime t0;
    mask = core ? 8'hFF : 8'(1 << port);
    for (int p = 0; p < PORTS; p++)
      if (mask[p])
        reset_begin(p, keep);
    t0 = now();
    if (core)
      rst_core_n = 1'b0;
    else
      rst_pix_n[port] = 1'b0;
    #(length_ns);
    if (align_port >= 0) begin
      pixel_edge(align_port);
      #0.2;
    end
    if (core)
      rst_core_n = 1'b1;
    else
      rst_pix_n[port] = 1'b1;
    resets_applied++;
    for (int p = 0; p < PORTS; p++)
      if (mask[p])
        reset_end(p);
    if (first_frame && align_port >= 0) begin
      beats[align_port].delete();
      idle_count[align_port] = 0;
      void'(push_frame(align_port, 1));
      push_idle(align_port, 20);
    end
  endtask

  task automatic reset_all_ports(real length_ns);
    for (int p = 0; p < PORTS; p++)
      reset_begin(p, 26);
    rst_core_n = 1'b0;
    rst_pix_n = '0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_pix_n = '1;
    resets_applied++;
    for (int p = 0; p < PORTS; p++)
      reset_end(p);
  endtask

  // Wait for the pixel edge before the first one at or after t, so that a beat pushed now is sampled there.
  task automatic wait_edge_before(int p, realtime t);
    do
      pixel_edge(p);
    while (now() + 5.0 < t);
  endtask

  // Bookkeeping of a reset that leaves the port's queue alone
  function automatic void reset_low(int p);
    reset_start[p] = now();
    quiet_until[p] = 1.0e12;
    flag_may_fall[p] = 1'b1;
    held[p] = 1'b0;
  endfunction

  // Overlapping resets of one port count as one, from the first fall to the last rise
  always @(rst_core_n or rst_pix_n) begin
    if (reset_tracking) begin
      for (int p = 0; p < PORTS; p++) begin
        if ((rst_core_n === 1'b0 || rst_pix_n[p] === 1'b0) && !in_reset[p]) begin
          in_reset[p] = 1'b1;
          reset_begin(p, 26);
        end
        if (rst_core_n === 1'b1 && rst_pix_n[p] === 1'b1 && in_reset[p]) begin
          in_reset[p] = 1'b0;
          reset_end(p);
        end
      end
    end
  end

  // A write of CONTROL that the next reset must undo: ENABLE = 0 or BORDER_ZERO = 1. The frame sent after the reset
  // expects the reset value, so a write that survives loses that frame or changes its border.
  function automatic void push_probe(int p, int round);
    push_write(p, 2, round % 2 == 0 ? 0 : 3);
  endfunction

  // A beat in the first pixel cycle after a reset ends must be discarded: a frame start whose frame never comes
  // out, or a write of CONTROL = 0 that the next frame must not see. The call must come at least one pixel cycle
  // before the rise.
  task automatic first_cycle_access(int p, realtime rise, bit frame);
    Frame lost;
    wait_edge_before(p, rise);
    if (beats[p].size() > 0 || idle_count[p] > 0 || now() > rise)
      error($sformatf("port %0d: bench could not place a beat in the first pixel cycle after the reset", p));
    if (frame) begin
      shadow_words[p] = 1;
      lost = push_frame(p, 1);
      lost.kind = DROPPED;
      shadow_words[p] = 128;
    end else begin
      push_write(p, 2, 0);
      shadow_control[p] = 16'h0001;
    end
  endtask

  // A LINE_WORDS write at the first pixel edge at least 60 ns after the reset, and a frame right behind it, which
  // must come out whole with CONTROL at its reset value.
  task automatic frame_after_reset(int p, realtime rise, int words, int height);
    Frame f;
    wait_edge_before(p, rise + HANDSHAKE_NS);
    beats[p].delete();
    idle_count[p] = 0;
    push_write(p, 1, words);
    f = push_frame(p, height);
    push_idle(p, 10);
    wait_done(f, 4000.0);
  endtask

  task automatic start_run(real reset_ns);
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_pix_n = '1;
    for (int p = 0; p < PORTS; p++)
      reset_end(p);
    checking = 1'b1;
    pulse_checking = 1'b1;
    for (int p = 0; p < PORTS; p++)
      last_edge_ps[p] = -1;
    last_rise_ps = 0;
    #(HANDSHAKE_NS + 1.0);
    last_overrun = stat_overrun;
    last_parity = stat_parity;
    status_checking = 1'b1;
    if (stat_overrun !== 8'h00 || stat_parity !== 8'h00)
      error($sformatf("status flags %02h %02h after reset", stat_overrun, stat_parity));
  endtask

  // CLOCK SWITCH
  task automatic select_clock(bit park);
    realtime limit;
    core_clk_sel = park;
    expect_leg(park, $sformatf("core_clk_sel = %0b", park));
    switches_applied++;
    limit = now() + 20.0;
    while (stat_core_park !== park && now() < limit)
      #0.5;
    if (stat_core_park !== park)
      error($sformatf("stat_core_park did not follow core_clk_sel = %0b within 20 ns", park));
    else
      $display("stat_core_park followed core_clk_sel = %0b after %0.1f ns", park, now() + 20.0 - limit);
  endtask

  // A select pulse of width_ns that starts 0.1 ns after a clk_isp edge, so that it reverses while the switch is
  // under way. The core must come back to the mode it started in.
  task automatic select_pulse(real width_ns);
    bit park;
    int earlier;
    park = core_clk_sel;
    earlier = park ? isp_highs : park_highs;
    @(posedge clk_isp);
    #0.1;
    core_clk_sel = !park;
    // The reversal waits for the first switch to complete, so both switches end within two switch times.
    switch_until_ps = ps_now() + 2 * SWITCH_PS;
    #(width_ns);
    core_clk_sel = park;
    switches_applied += 2;
    #100;
    if (stat_core_park !== park)
      error($sformatf("stat_core_park is %0b after a %0.1f ns select pulse", stat_core_park, width_ns));
    $display("select pulse of %0.2f ns from core_clk_sel = %0b: %0d high phases of the other clock", width_ns,
             park, (park ? isp_highs : park_highs) - earlier);
  endtask

  // TESTS
  task automatic test_workload();
    int widths [8] = '{128, 128, 16, 32, 48, 64, 100, 77};
    Frame f;
    deadline_ns = 60000.0;
    rate_is_figure = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 100;
      hblank[p] = 8;
      pacing[p] = 1'b0;
    end
    start_run(40.0);
    for (int p = 0; p < 2; p++) begin
      push_config(p, 128, p == 1);
      void'(push_frame(p, 6));
      push_idle(p, 40);
      push_config(p, 128, p == 0);
      void'(push_frame(p, 5));
    end
    for (int p = 2; p < PORTS; p++) begin
      real t;
      t = 0.0;
      while (t < 34000.0) begin
        push_config(p, widths[p], 1'($urandom));
        f = push_frame(p, $urandom_range(4, 8));
        push_idle(p, 40);
        t += frame_ns(f) + 220.0;
      end
    end
    drain(12000.0);
    if (lines_timed[0] == 0)
      error("no line timed");
    $display("FIGURE window_rate_pct %0.2f", $floor(min_rate * 100.0) / 100.0);
  endtask

  task automatic test_mode_switch();
    deadline_ns = 40000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = p < 4 ? 100 : 85;
      hblank[p] = 6;
      gap_pct[p] = p == 7 ? 10 : 0;
    end
    start_run(40.0);
    for (int p = 0; p < PORTS; p++)
      random_traffic(p, 21000.0, 2, 40, 3, 8, 6, 40);
    #2000;
    select_clock(1'b1);
    #3000;
    select_clock(1'b0);
    #2000;
    select_pulse(1.2 * period_ns);
    #1500;
    select_pulse(3.2);
    #1500;
    select_clock(1'b1);
    #1500;
    select_pulse(1.2 * period_ns);
    #1500;
    select_pulse(3.2);
    #1500;
    select_pulse(0.9 * 1.3333);
    #1500;
    select_clock(1'b0);
    drain(12000.0);
  endtask

  task automatic test_reset_core();
    real offsets [8] = '{0.3, 1.2, 2.1, 3.0, 3.9, 4.8, 7.3, 12.1};
    real lengths [8] = '{30.0, 31.0, 30.0, 45.0, 30.0, 33.0, 30.0, 38.0};
    Frame opening [PORTS];
    deadline_ns = 60000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 85;
      hblank[p] = 4;
    end
    start_run(40.0);
    for (int k = 0; k <= 8; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        push_config(p, $urandom_range(1, 6), 1'($urandom));
        opening[p] = push_frame(p, $urandom_range(2, 4));
        push_idle(p, $urandom_range(2, 10));
        random_traffic(p, 1500.0, 4, 24, 3, 8, 4, 30);
      end
      for (int p = 0; p < PORTS; p++)
        wait_done(opening[p], 8000.0);
      if (k == 8)
        break;
      #($urandom_range(100, 600));
      for (int p = 0; p < PORTS; p++)
        if (beats[p].size() < 200)
          random_traffic(p, 1000.0, 4, 24, 3, 8, 4, 30);
      do
        @(posedge clk_pix[0]);
      while (!cam_valid[0] || cam_dtype[0] != RAW12);
      #(offsets[k]);
      apply_reset(1'b1, 0, lengths[k], 26, k % PORTS, k == 2 || k == 5);
      check_flags_clear(8'hFF);
    end
    flag_reset(1, 6, 1'b1);
    core_reset_sweep();
    drain(8000.0);
  endtask

  // Eight resets at random points, then two sweeps of the reset start over the cycles of one FIFO transfer. On
  // port 2 the beat in flight is a pixel beat, on port 5 a write of CONTROL = 0, which must not survive the reset.
  task automatic test_reset_pix();
    real offsets [9] = '{0.3, 1.2, 2.1, 3.0, 3.9, 4.8, 5.7, 10.3, 15.9};
    Frame opening;
    int p;
    bit stale;
    deadline_ns = 60000.0;
    for (int q = 0; q < PORTS; q++) begin
      ready_pct[q] = 90;
      hblank[q] = 4;
    end
    start_run(40.0);
    for (int q = 0; q < PORTS; q++)
      random_traffic(q, 1500.0, 2, 16, 3, 7, 4, 20);
    for (int k = 0; k < 26; k++) begin
      p = k < 8 ? (k * 3) % PORTS : (k % 2 == 0 ? 2 : 5);
      stale = k >= 8 && p == 5;
      for (int q = 0; q < PORTS; q++)
        if (beats[q].size() < 300)
          random_traffic(q, 1500.0, 2, 16, 3, 7, 4, 20);
      if (k < 8)
        #($urandom_range(200, 900));
      if (stale) begin
        cut_traffic(p, 0);
        push_idle(p, 2);
        push_write(p, 2, 0);
        push_junk(p, 1'b1);
        push_junk(p, 1'b1);
      end
      do
        pixel_edge(p);
      while (!cam_valid[p] || cam_dtype[p] != (stale ? USER1 : RAW12));
      #(k < 8 ? $urandom_range(0, 4999) / 1000.0 : offsets[(k - 8) / 2]);
      apply_reset(1'b0, p, k % 3 == 1 ? 36.0 : RESET_NS, 26, k == 3 ? p : -1, k == 3);
      check_flags_clear(8'(1 << p));
      wait_sent(p);
      if (stale)
        push_write(p, 1, $urandom_range(1, 3));
      else
        push_config(p, $urandom_range(1, 3), 1'($urandom));
      opening = push_frame(p, $urandom_range(2, 3));
      push_idle(p, 4);
      random_traffic(p, 800.0, 1, 8, 3, 6, 4, 20);
      wait_done(opening, 8000.0);
    end
    for (int k = 0; k < 6; k++)
      reset_closed_frame(k % 2 == 0 ? 1 : 6, 4.0 * k, k == 0 ? 0 : 1 + k % 2);
    flag_reset(0, 4, 1'b0);
    fork
      pixel_reset_sweep(0);
      pixel_reset_sweep(1);
      pixel_reset_sweep(2);
      pixel_reset_sweep(3);
      pixel_reset_sweep(4);
      pixel_reset_sweep(5);
      pixel_reset_sweep(6);
      pixel_reset_sweep(7);
    join
    drain(8000.0);
  endtask

  // A pixel reset of the shortest length while a closed frame waits behind one that ready holds, then a new frame
  // at once. Nothing from before the reset may come out, and the new frame must be read whole.
  task automatic reset_closed_frame(int p, real offset_ns, int words);
    Style s;
    Frame f;
    wait_idle(p, 8000.0);
    ready_low_until[p] = 1.0e12;
    push_config(p, $urandom_range(1, 3), 1'($urandom));
    void'(push_frame(p, 2));
    push_idle(p, 4);
    s = new();
    s.flags = 16;
    void'(push_frame(p, 1, s));
    while (beats[p].size() > 0 || idle_count[p] > 0)
      pixel_edge(p);
    #(offset_ns);
    apply_reset(1'b0, p, RESET_NS, 0);
    ready_low_until[p] = now();
    configure_at(p, now() + HANDSHAKE_NS, words, -1, 1);
    f = frames[$];
    check_flags_clear(8'(1 << p));
    wait_done(f, 8000.0);
  endtask

  // Frames of eight words whose lines are one word long, so that the reader also returns seven words of each line
  // that no camera wrote since power-up. Their pixels are not defined, and from this run's random power-up values
  // their parity may fail. A camera reset must clear its own port's parity flag and leave the others, and a core
  // reset must clear every one.
  task automatic parity_reset();
    Frame sent [PORTS];
    Style s;
    logic [7:0] flags;
    s = new();
    s.sent_words = 1;
    for (int p = 0; p < PORTS; p++) begin
      parity_allowed[p] = 1'b1;
      push_config(p, 8, p % 2 == 1);
      sent[p] = push_frame(p, 3, s);
    end
    for (int p = 0; p < PORTS; p++)
      wait_done(sent[p], 4000.0);
    #20.0;
    flags = stat_parity;
    for (int p = 0; p < PORTS; p++)
      parity_allowed[p] = 1'b0;
    $display("parity flags after reads of words never written: %02h", flags);

    apply_reset(1'b0, 0, RESET_NS, 26);
    check_flags_clear(8'h01);
    if (stat_parity[7:1] !== flags[7:1])
      error($sformatf("parity flags %02h after the camera reset of port 0, %02h before", stat_parity, flags));
    apply_reset(1'b1, 0, RESET_NS, 26);
    check_flags_clear(8'hFF);
  endtask

  task automatic test_reset_all();
    deadline_ns = 45000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 80;
      hblank[p] = 4;
    end
    rst_core_n = 1'b1;
    rst_pix_n = '1;
    chaos = 1'b1;
    for (int k = 0; k < 30; k++) begin
      #10;
      core_clk_sel = 1'($urandom);
      win_ready = 8'($urandom);
    end
    chaos = 1'b0;
    core_clk_sel = 1'b0;
    rst_core_n = 1'b0;
    rst_pix_n = '0;
    start_run(RESET_NS);
    parity_reset();
    for (int p = 0; p < PORTS; p++)
      random_traffic(p, 5000.0, 1, 32, 2, 7, 4, 30);
    #4000;
    reset_all_ports(RESET_NS);
    check_flags_clear(8'hFF);
    #1.0;
    for (int p = 0; p < PORTS; p++)
      random_traffic(p, 4000.0, 1, 32, 2, 7, 4, 30);
    drain(8000.0);
    overlap_sweep();
    drain(8000.0);
    for (int k = 0; k < 3; k++)
      random_start_round(k == 1);
    drain(4000.0);
  endtask

  // RESET SWEEPS
  // Overrun flags on two ports, from a reader stopped by ready low and an unpaced camera. A camera reset clears its
  // own port's flag and leaves the other one set, and a core reset clears both. The camera goes on sending through
  // the reset, and no beat refused then may set a flag.
  task automatic flag_reset(int first, int second, bit core);
    int ports [2];
    Frame f;
    ports = '{first, second};
    foreach (ports[j]) begin
      wait_idle(ports[j], 8000.0);
      pacing[ports[j]] = 1'b0;
      overrun_allowed[ports[j]] = 1'b1;
      ready_low_until[ports[j]] = 1.0e12;
      loose_from[ports[j]] = now();
      loose_until[ports[j]] = 1.0e12;
      push_config(ports[j], 1, 1'b0);
      void'(push_frame(ports[j], 24));
    end
    foreach (ports[j])
      wait_overrun(ports[j], 4000.0);
    foreach (ports[j]) begin
      overrun_allowed[ports[j]] = 1'b0;
      ready_low_until[ports[j]] = now();
      loose_until[ports[j]] = now();
    end

    if (core) begin
      apply_reset(1'b1, 0, RESET_NS, 26);
      check_flags_clear(8'hFF);
    end else begin
      apply_reset(1'b0, first, RESET_NS, 26);
      check_flags_clear(8'(1 << first));
      if (stat_overrun[second] !== 1'b1)
        error($sformatf("port %0d: overrun flag cleared by the camera reset of port %0d", second, first));
      apply_reset(1'b0, second, RESET_NS, 26);
      check_flags_clear(8'(1 << second));
    end

    foreach (ports[j]) begin
      wait_sent(ports[j]);
      pacing[ports[j]] = 1'b1;
      push_config(ports[j], 2, 1'b0);
      f = push_frame(ports[j], 3);
      wait_done(f, 4000.0);
    end
  endtask

  // Each camera reset at its shortest against the transfer of the port's last beat, a write that the reset must
  // undo, sampled at each pixel cycle from about 24 ns before the reset falls to about 25 ns after it.
  task automatic pixel_reset_sweep(int p);
    realtime fall;
    realtime rise;
    int lead;
    pacing[p] = 1'b0;
    #(130.0 * p);
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      wait_idle(p, 4000.0);
      #20;
      pixel_edge(p);
      lead = SWEEP_ROUNDS - 1 - round;
      fork
        begin
          repeat (4)
            pixel_edge(p);
          push_probe(p, round);
        end
        begin
          #(5.0 * lead + 0.2 + 0.95 * ((3 * round + p) % 5));
          reset_low(p);
          rst_pix_n[p] = 1'b0;
          fall = now();
          rise = fall + RESET_NS;
          fork
            first_cycle_access(p, rise, (round + p) % 2 == 0);
            begin
              #(RESET_NS);
              rst_pix_n[p] = 1'b1;
              resets_applied++;
              reset_end(p);
            end
          join
        end
      join
      frame_after_reset(p, rise, 1 + (round + p) % 3, 2);
    end
    pacing[p] = 1'b1;
  endtask

  task automatic core_sweep_port(int p, int round, realtime fall);
    wait_edge_before(p, fall + 5.0 * (round - 4));
    push_probe(p, round);
    first_cycle_access(p, fall + RESET_NS, (round + p) % 2 == 0);
    frame_after_reset(p, fall + RESET_NS, 1 + (round + p) % 3, 2);
  endtask

  // The park leg stays off for eight clk_park cycles after a core reset, so a select of 1 taken in the first cycle
  // after it is held to the bound for a select of 1 at the end of the reset, counted from the reset's rise.
  task automatic select_after_reset();
    @(posedge clk_isp);
    #0.1;
    core_clk_sel = 1'b1;
    switches_applied++;
    expect_leg(1'b1, "core_clk_sel = 1 in the first clk_isp cycle after a core reset",
               RESET_PARK_PS - (ps_now() - core_reset_rise_ps));
  endtask

  // A core reset at its shortest against the last beat of every port, a write that the reset must undo. Port p's
  // write is sampled at its first pixel edge from 5 (round - 4) ns after the reset falls, so that the eight pixel
  // phases put a write in each core cycle from 20 ns before the reset to its end. Rounds 3 and 7 raise
  // core_clk_sel in the first clk_isp cycle after the reset, so that rounds 4 and 8 reset the core on clk_park.
  task automatic core_reset_sweep();
    realtime fall;
    for (int p = 0; p < PORTS; p++)
      pacing[p] = 1'b0;
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int p = 0; p < PORTS; p++)
        wait_idle(p, 4000.0);
      #(20.0 + 0.37 * round);
      fall = now() + 40.0;
      fork
        core_sweep_port(0, round, fall);
        core_sweep_port(1, round, fall);
        core_sweep_port(2, round, fall);
        core_sweep_port(3, round, fall);
        core_sweep_port(4, round, fall);
        core_sweep_port(5, round, fall);
        core_sweep_port(6, round, fall);
        core_sweep_port(7, round, fall);
        begin
          #40.0;
          core_reset_pulse();
          if (round % 4 == 3)
            select_after_reset();
        end
      join
      if (round % 4 == 0 && core_clk_sel)
        select_clock(1'b0);
    end
    for (int p = 0; p < PORTS; p++)
      pacing[p] = 1'b1;
  endtask

  task automatic overlap_port(int p, realtime fall, real offset_ns);
    realtime rise;
    #(fall + offset_ns - now());
    rst_pix_n[p] = 1'b0;
    #(RESET_NS);
    rst_pix_n[p] = 1'b1;
    resets_applied++;
    rise = fall + RESET_NS > now() ? fall + RESET_NS : now();
    if (rise > now())
      #(rise - now());
    frame_after_reset(p, rise, $urandom_range(1, 4), 3);
  endtask

  // The core reset and every camera reset at their shortest in mid-traffic, the camera reset of port p starting
  // 5.8 (4p + round) - 90 ns after the core reset. Over four rounds the offsets run from 90 ns before the core
  // reset to 90 ns after it, so that each reset starts or ends in each part of the other's handshake.
  task automatic overlap_sweep();
    realtime fall;
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++)
        if (beats[p].size() < 200)
          random_traffic(p, 1500.0, 1, 12, 2, 6, 4, 20);
      #($urandom_range(300, 700));
      fall = now() + 100.0;
      reset_tracking = 1'b1;
      fork
        overlap_port(0, fall, -90.0 + 5.8 * round);
        overlap_port(1, fall, -90.0 + 5.8 * (4 + round));
        overlap_port(2, fall, -90.0 + 5.8 * (8 + round));
        overlap_port(3, fall, -90.0 + 5.8 * (12 + round));
        overlap_port(4, fall, -90.0 + 5.8 * (16 + round));
        overlap_port(5, fall, -90.0 + 5.8 * (20 + round));
        overlap_port(6, fall, -90.0 + 5.8 * (24 + round));
        overlap_port(7, fall, -90.0 + 5.8 * (28 + round));
        begin
          #100.0;
          rst_core_n = 1'b0;
          #(RESET_NS);
          rst_core_n = 1'b1;
          resets_applied++;
        end
      join
      reset_tracking = 1'b0;
    end
  endtask

  // Random inputs with every reset high, from the state that the run has reached, then every reset together at
  // its shortest, with core_clk_sel at park. Every port must take a frame at the end of the handshake.
  task automatic random_start_round(bit park);
    realtime rise;
    for (int p = 0; p < PORTS; p++)
      wait_idle(p, 8000.0);
    checking = 1'b0;
    status_checking = 1'b0;
    pulse_checking = 1'b0;
    chaos = 1'b1;
    for (int k = 0; k < 30; k++) begin
      #10;
      core_clk_sel = 1'($urandom);
      win_ready = 8'($urandom);
    end
    chaos = 1'b0;
    core_clk_sel = park;

    for (int p = 0; p < PORTS; p++)
      reset_begin(p, 0);
    rst_core_n = 1'b0;
    rst_pix_n = '0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_pix_n = '1;
    resets_applied++;
    rise = now();
    for (int p = 0; p < PORTS; p++) begin
      reset_end(p);
      last_edge_ps[p] = -1;
    end
    last_rise_ps = 0;
    checking = 1'b1;
    pulse_checking = 1'b1;

    fork
      frame_after_reset(0, rise, 1, 3);
      frame_after_reset(1, rise, 2, 2);
      frame_after_reset(2, rise, 3, 3);
      frame_after_reset(3, rise, 4, 1);
      frame_after_reset(4, rise, 5, 3);
      frame_after_reset(5, rise, 1, 4);
      frame_after_reset(6, rise, 2, 3);
      frame_after_reset(7, rise, 3, 2);
      begin
        #(HANDSHAKE_NS + 1.0);
        last_overrun = stat_overrun;
        last_parity = stat_parity;
        status_checking = 1'b1;
        if (stat_overrun !== 8'h00 || stat_parity !== 8'h00)
          error($sformatf("status flags %02h %02h after a reset from random inputs", stat_overrun, stat_parity));
      end
    join
    if (park)
      select_clock(1'b0);
  endtask

  task automatic core_reset_pulse();
    for (int p = 0; p < PORTS; p++)
      reset_low(p);
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    resets_applied++;
    for (int p = 0; p < PORTS; p++)
      reset_end(p);
  endtask

  // After a core reset every port must take a frame at the end of the handshake, and the core must come out on the
  // leg that core_clk_sel names.
  task automatic check_after_reset(int step, string label);
    realtime rise;
    realtime limit;
    rise = now();
    fork
      frame_after_reset(0, rise, 1 + step % 3, 1);
      frame_after_reset(1, rise, 1 + (step + 1) % 3, 1);
      frame_after_reset(2, rise, 1 + (step + 2) % 3, 1);
      frame_after_reset(3, rise, 1 + step % 3, 1);
      frame_after_reset(4, rise, 1 + (step + 1) % 3, 1);
      frame_after_reset(5, rise, 1 + (step + 2) % 3, 1);
      frame_after_reset(6, rise, 1 + step % 3, 1);
      frame_after_reset(7, rise, 1 + (step + 1) % 3, 1);
      begin
        limit = rise + 25.0;
        while (stat_core_park !== core_clk_sel && now() < limit)
          #0.5;
        if (stat_core_park !== core_clk_sel)
          error($sformatf("stat_core_park is %0b 25 ns after a core reset %0s", stat_core_park, label));
      end
    join
    $display("core reset %0s (%0s): win0_clk low at most %0d ps, until %0d ps after the fall", label,
             reset_kind_name(reset_kind), reset_low_ps, reset_low_end_ps);
  endtask

  // Wait until 0.1 ns after a clk_isp rising edge. With lead_ns >= 0 the edge is chosen so that a core reset falling
  // delay_ns later comes lead_ns (within 25 ps) before a rising edge of clk_park, because the longest low times of
  // the core clock need both clocks at a given phase.
  task automatic isp_edge_for_park(real delay_ns, real lead_ns);
    longint lead;
    do begin
      @(posedge clk_isp);
      lead = PARK_PERIOD_PS - (ps_now() + 100 + ns_to_ps(delay_ns) - park_rise_ps) % PARK_PERIOD_PS;
    end while (lead_ns >= 0.0 && (lead < ns_to_ps(lead_ns) - 25 || lead > ns_to_ps(lead_ns) + 25));
    #0.1;
  endtask

  task automatic start_switch(bit park, real delay_ns, real lead_ns);
    for (int p = 0; p < PORTS; p++)
      wait_idle(p, 4000.0);
    if (core_clk_sel == park)
      select_clock(!park);
    #50;
    isp_edge_for_park(delay_ns, lead_ns);
    core_clk_sel = park;
    expect_leg(park, $sformatf("core_clk_sel = %0b", park));
    switches_applied++;
  endtask

  task automatic on_park(real delay_ns, real lead_ns);
    for (int p = 0; p < PORTS; p++)
      wait_idle(p, 4000.0);
    if (!core_clk_sel)
      select_clock(1'b1);
    #50;
    isp_edge_for_park(delay_ns, lead_ns);
  endtask

  function automatic string lead_text(real lead_ns);
    if (lead_ns < 0.0)
      return "";
    return $sformatf(", %0.2f ns before a clk_park edge", lead_ns);
  endfunction

  task automatic switch_reset_step(bit park, real offset_ns, int step, real lead_ns = -1.0);
    start_switch(park, offset_ns, lead_ns);
    #(offset_ns);
    core_reset_pulse();
    check_after_reset(step, $sformatf("%0.2f ns into a switch to clk_%0s%0s", offset_ns, park ? "park" : "isp",
                                      lead_text(lead_ns)));
  endtask

  // A core reset at its shortest, falling in each clk_isp cycle of a clock switch, both ways. The switch to clk_park
  // goes last and from its latest reset down, so that a failing run reaches as many steps as it can before the error
  // limit. Finer steps follow between the select's fourth clk_isp edge and the park leg's first edge, each 0.15 ns
  // before a clk_park edge, where the core clock stays low longest (13.5 clk_isp periods at 4.4 and 4.5 ns).
  task automatic switch_reset_sweep();
    real offsets [6] = '{3.6, 4.0, 4.4, 4.5, 5.0, 6.0};
    for (int step = 0; step < 14; step++)
      switch_reset_step(1'b0, 0.3 + 0.9 * step, step);
    for (int step = 13; step >= 0; step--)
      switch_reset_step(1'b1, 0.3 + 0.9 * step, step);
    foreach (offsets[k])
      switch_reset_step(1'b1, offsets[k], k, 0.15);
  endtask

  // A second core reset soon after a first with core_clk_sel at 1 finds the park leg still held off by the first,
  // so the two low times add. The last gap gives the longest (21.5 clk_isp periods).
  task automatic repeat_reset_sweep();
    real gaps [4] = '{5.0, 8.0, 10.8, 11.7};
    foreach (gaps[k]) begin
      on_park(RESET_NS + gaps[k], 0.15);
      core_reset_pulse();
      #(gaps[k]);
      core_reset_pulse();
      check_after_reset(k, $sformatf("%0.2f ns after another%0s", gaps[k], lead_text(0.15)));
    end
  endtask

  // A select that goes back to 1 while the switch to clk_isp is under way is held over, and a core reset falls
  // before the held-over switch to clk_park ends.
  task automatic held_over_reset_sweep();
    real back [3] = '{2.0, 2.0, 5.0};
    real fall [3] = '{3.0, 9.5, 6.5};
    real leads [3] = '{-1.0, 0.15, 0.15};
    foreach (back[k]) begin
      on_park(back[k] + fall[k], leads[k]);
      core_clk_sel = 1'b0;
      expect_leg(1'b0, "core_clk_sel = 0");
      #(back[k]);
      core_clk_sel = 1'b1;
      expect_leg(1'b1, "core_clk_sel = 1 held over from a switch to clk_isp", 2 * SWITCH_PS);
      switches_applied += 2;
      #(fall[k]);
      core_reset_pulse();
      if (reset_kind != RESET_IN_SWITCH)
        error($sformatf("bench: core reset %0.1f ns after a held-over select found no switch to clk_park pending",
                        fall[k]));
      check_after_reset(k, $sformatf("%0.2f ns after core_clk_sel went back to 1, %0.1f ns into a switch to clk_isp%0s",
                                     fall[k], back[k], lead_text(leads[k])));
    end
  endtask

  // A frame of lines of one word, sent fast for eight lines and then one beat at a time, so that the beat which
  // finds the input FIFO full is known. With cut > 0 that beat ends the frame.
  task automatic probe_frame(int p, int height, int cut, Frame f);
    beat_t b;
    int k;
    k = 0;
    frames.push_back(f);
    for (int n = 0; n < height; n++) begin
      for (int j = 0; j < 5; j++) begin
        b = '0;
        b.valid = 1'b1;
        b.dtype = RAW12;
        b.data = {pixel_value(p, f.id, n, 2 * j + 1), pixel_value(p, f.id, n, 2 * j)};
        b.frame_start = k == 0;
        b.line_start = j == 0;
        b.line_end = j == 4 || k == cut;
        b.frame_end = k == cut || (cut < 0 && n == height - 1 && j == 4);
        b.tag = k == 0 ? 24'(frames.size()) : 24'd0;
        if (k >= 40)
          push_idle(p, 30);
        beats[p].push_back(b);
        if (k == cut)
          return;
        k++;
      end
    end
  endtask

  function automatic Frame probe_record(int p);
    Frame f;
    f = new();
    f.port = p;
    f.id = frame_count[p]++;
    f.words = 1;
    f.enable = 1'b1;
    f.kind = STRICT;
    return f;
  endfunction

  // The frame that the port keeps when beat drop of a probe frame is lost has the whole lines before that beat,
  // then the pixels of its own line before it, the rest of that word being zero.
  function automatic void cut_probe(Frame f, int drop);
    f.height = drop % 5 == 0 ? drop / 5 : drop / 5 + 1;
    f.last_length = 2 * (drop % 5);
  endfunction

  task automatic wait_overrun(int p, real timeout_ns);
    realtime limit;
    limit = now() + timeout_ns;
    while (!stat_overrun[p] && now() < limit)
      #10;
    if (!stat_overrun[p])
      error($sformatf("port %0d: overrun flag not set with ready held low", p));
  endtask

  task automatic clear_overrun(int p);
    push_write(p, 3, $urandom_range(0, 1) ? 1 : 3);
    wait_sent(p);
    #300;
    if (stat_overrun[p] !== 1'b0)
      error($sformatf("port %0d: overrun flag not cleared by CLEAR", p));
    overrun_allowed[p] = 1'b0;
  endtask

  // A port whose reader is stopped by ready low and whose camera is not paced loses a beat, recovers at the next
  // frame start and keeps its flag until a CLEAR.
  task automatic stalled_overrun(int p);
    Frame f;
    wait_sent(p);
    push_config(p, 4, 1'b0);
    f = push_frame(p, 4);
    push_idle(p, 20);
    wait_done(f, 4000.0);
    pacing[p] = 1'b0;
    overrun_allowed[p] = 1'b1;
    loose_from[p] = now();
    loose_until[p] = 1.0e12;
    ready_low_until[p] = 1.0e12;
    if (current[p] != null)
      current[p].kind = LOOSE;
    foreach (expected[p][k])
      expected[p][k].kind = LOOSE;
    for (int k = 0; k < 3; k++) begin
      void'(push_frame(p, 6));
      push_idle(p, 4);
    end
    wait_overrun(p, 3000.0);
    wait_sent(p);
    #200;
    ready_low_until[p] = now();
    loose_until[p] = now() + 1000.0;
    #1100;
    if (stat_overrun[p] !== 1'b1)
      error($sformatf("port %0d: overrun flag not held", p));
    push_config(p, 3, 1'b1);
    f = push_frame(p, 5);
    push_idle(p, 20);
    wait_done(f, 4000.0);
    clear_overrun(p);
    f = push_frame(p, 3);
    wait_done(f, 4000.0);
  endtask

  task automatic test_overrun();
    deadline_ns = 40000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 90;
      hblank[p] = 4;
    end
    pacing[3] = 1'b0;
    start_run(40.0);
    for (int p = 0; p < PORTS; p++)
      if (p != 3)
        random_traffic(p, 8000.0, 2, 24, 3, 7, 4, 30);
    fork
      begin : probed
        Frame f;
        Frame probe;
        int first;
        int drop;
        int line;
        // Port 3 dropped beat found, then made the frame end
        ready_pct[3] = 100;
        push_config(3, 1, 1'b0);
        push_idle(3, 10);
        wait_sent(3);
        #200;
        overrun_allowed[3] = 1'b1;
        ready_low_until[3] = 1.0e12;
        probe = probe_record(3);
        probe.height = 30;
        first = beat_count[3];
        probe_frame(3, 30, -1, probe);
        wait_overrun(3, 12000.0);
        drop = overrun_beat[3] - first - 1;
        cut_traffic(3, 0);
        $display("port 3: beat %0d of the frame found the input FIFO full", drop);
        line = drop / 5;
        cut_probe(probe, drop);
        if (line < 8)
          error($sformatf("port 3: beat %0d overran with only %0d lines written", drop, line));
        #300;
        ready_low_until[3] = now();
        #500;
        push_config(3, 2, 1'b1);
        f = push_frame(3, 3);
        push_idle(3, 20);
        wait_done(f, 4000.0);
        wait_done(probe, 100.0);
        clear_overrun(3);

        apply_reset(1'b0, 3, 40.0, 0);
        check_flags_clear(8'h08);
        push_config(3, 1, 1'b0);
        push_idle(3, 10);
        wait_sent(3);
        #200;
        overrun_allowed[3] = 1'b1;
        ready_low_until[3] = 1.0e12;
        probe = probe_record(3);
        cut_probe(probe, drop);
        first = beat_count[3];
        probe_frame(3, line + 1, drop, probe);
        while (beat_count[3] - first < drop)
          #10;
        #100;
        if (stat_overrun[3] !== 1'b0)
          error($sformatf("port 3: overrun before beat %0d", drop));
        wait_sent(3);
        #150;
        if (stat_overrun[3] !== 1'b1)
          error($sformatf("port 3: frame end beat %0d did not overrun", drop));
        #200;
        ready_low_until[3] = now();
        #500;
        push_config(3, 5, 1'b0);
        f = push_frame(3, 4);
        push_idle(3, 20);
        wait_done(f, 4000.0);
        wait_done(probe, 100.0);
        clear_overrun(3);
        f = push_frame(3, 2);
        wait_done(f, 4000.0);
      end
      stalled_overrun(0);
      stalled_overrun(1);
      stalled_overrun(2);
      stalled_overrun(4);
      stalled_overrun(5);
      stalled_overrun(6);
      stalled_overrun(7);
    join
    drain(8000.0);
  endtask

  task automatic wait_idle(int p, real timeout_ns);
    realtime limit;
    wait_sent(p);
    limit = now() + timeout_ns;
    while (pending(p) > 0 && now() < limit)
      #50;
  endtask

  // Ready held low keeps three groups of frame Z with the reader, one-line frame A takes the fourth, and the one-beat
  // first line of B follows A's close at once. B's first word must then wait for a group that Z still holds, while
  // the answers to A's close are still on their way.
  task automatic grant_after_close(int p, int trials);
    Frame b;
    realtime limit;
    for (int k = 0; k < trials; k++) begin
      wait_idle(p, 8000.0);
      ready_low_until[p] = 1.0e12;
      push_config(p, 1 + (p + k) % 2, 1'($urandom));
      void'(push_frame(p, 6));
      push_idle(p, 2 + k);
      b = push_quick_change(p, 2, 1'($urandom), 1, (p + k) % 3, 3, 2);
      limit = now() + 4000.0;
      while (claim_pending[p] < 0 && now() < limit)
        pixel_edge(p);
      if (claim_pending[p] < 0)
        error($sformatf("port %0d: frame %0d did not wait for a group", p, b.id));
      #300;
      ready_low_until[p] = now();
      wait_done(b, 6000.0);
    end
  endtask

  // Full-rate cameras with ready held high. Port p sends one frame of long_lines[p] lines and a run of short frames of
  // short_lines lines in all, with heights taken in turn from heights, and a beat in every pixel cycle from the first
  // frame start to the last frame end. The long frame comes first on every port with long_first, else on even ports
  // only. The camera is not paced, so a reader that falls behind loses a beat.
  task automatic back_to_back(int words [PORTS], int long_lines [PORTS], int short_lines, int heights [$],
                              bit long_first);
    int windows_before [PORTS];
    int frames_before [PORTS];
    int windows_due [PORTS];
    int frames_due [PORTS];
    int lines;
    int widest;
    Style s;
    Frame f;
    for (int p = 0; p < PORTS; p++)
      wait_idle(p, 8000.0);
    s = new();
    s.flags = 48;
    widest = 1;
    for (int p = 0; p < PORTS; p++) begin
      pacing[p] = 1'b0;
      ready_pct[p] = 100;
      junk[p] = 1'b0;
      gap_pct[p] = 0;
      windows_before[p] = windows_checked[p];
      frames_before[p] = frames_checked[p];
      windows_due[p] = 0;
      frames_due[p] = 0;
      push_config(p, words[p], p[1]);
      if (words[p] > widest)
        widest = words[p];
      for (int part = 0; part < 2; part++) begin
        if ((part + (long_first ? 0 : p)) % 2 == 0) begin
          f = push_frame(p, long_lines[p], s);
          windows_due[p] += f.height * f.pixels();
          frames_due[p]++;
        end else begin
          lines = 0;
          for (int k = 0; lines < short_lines; k++) begin
            f = push_frame(p, heights[(k + p) % heights.size()], s);
            lines += f.height;
            windows_due[p] += f.height * f.pixels();
            frames_due[p]++;
          end
        end
      end
      push_idle(p, 10);
    end
    drain(4000.0 + 100.0 * (widest - 1));

    for (int p = 0; p < PORTS; p++) begin
      if (stat_overrun[p] !== 1'b0)
        error($sformatf("port %0d: overrun with %0d-word lines back to back", p, words[p]));
      if (windows_checked[p] - windows_before[p] != windows_due[p] || frames_checked[p] - frames_before[p] != frames_due[p])
        error($sformatf("port %0d: %0d of %0d windows and %0d of %0d frames of %0d-word lines back to back", p,
                        windows_checked[p] - windows_before[p], windows_due[p], frames_checked[p] - frames_before[p],
                        frames_due[p], words[p]));
      pacing[p] = 1'b1;
      $display("port %0d: %0d-word lines back to back on clk_%0s, a %0d-line frame %0s, %0d windows in %0d frames", p,
               words[p], stat_core_park ? "park" : "isp", long_lines[p],
               long_first || p % 2 == 0 ? "first" : "last", windows_due[p], frames_due[p]);
    end
  endtask

  task automatic test_frames();
    int heights [14] = '{1, 2, 3, 5, 4, 1, 6, 2, 7, 3, 9, 1, 5, 8};
    int full_words [PORTS] = '{default: 1};
    int long_lines [PORTS] = '{default: 250};
    int short_heights [$] = '{1, 1, 2, 2, 1, 2};
    Style s;
    Frame f;
    deadline_ns = 40000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 90;
      hblank[p] = 2;
      junk[p] = p >= 4;
    end
    start_run(40.0);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 14; k++) begin
        push_config(p, $urandom_range(1, 12), 1'($urandom), k % 7 != 5 || p < 2);
        s = new();
        s.flags = 0;
        if (k < 13 && $urandom_range(0, 2) == 0)
          s.flags = 1 << $urandom_range(0, 3);
        if ($urandom_range(0, 3) == 0)
          s.trim = $urandom_range(1, 4);
        f = push_frame(p, heights[(k + p) % 14], s);
        push_idle(p, $urandom_range(4, 20));
      end
      push_config(p, 4, 1'b0);
      void'(push_frame(p, 3));
      push_one_beat_frames(p);
    end
    fork
      grant_after_close(0, 3);
      grant_after_close(1, 3);
      grant_after_close(2, 3);
      grant_after_close(3, 3);
      grant_after_close(4, 3);
      grant_after_close(5, 3);
      grant_after_close(6, 3);
      grant_after_close(7, 3);
    join
    drain(10000.0);
    back_to_back(full_words, long_lines, 120, short_heights, 1'b0);
  endtask

  // Every even frame holds ready low from its line height-2 until the next frame has two lines written, so that the
  // writer opens the next frame while the reader is still on this one.
  task automatic test_width_change();
    Style s;
    int next_words;
    deadline_ns = 40000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 95;
      hblank[p] = 4;
    end
    start_run(40.0);
    for (int p = 0; p < PORTS; p++) begin
      void'(push_quick_change(p, 1 + p % 4, p[0], 2 + p, p % 3, 2));
      push_idle(p, 4);
      push_config(p, $urandom_range(1, 32), 1'($urandom));
      for (int k = 0; k < 8; k++) begin
        if (k == 3 || k == 6) begin
          void'(push_quick_change(p, $urandom_range(1, 4), 1'($urandom), $urandom_range(5, 16), (p + k) % 3, 3));
          push_idle(p, 4);
        end
        next_words = $urandom_range(1, 32);
        s = new();
        s.hold_end = k % 2 == 0;
        s.hold_ns = 5.0 * (4 + 2 * (5 * next_words + line_gap(p, 10 * next_words))) + 300.0;
        if (k % 3 == 1) begin
          s.mid_address.push_back(1);
          s.mid_value.push_back(next_words);
        end
        if (k % 3 == 2) begin
          s.mid_address.push_back(2);
          s.mid_value.push_back({14'($urandom), 1'($urandom), 1'b1});
        end
        void'(push_frame(p, $urandom_range(3, 6), s));
        push_idle(p, 4);
        case (k % 4)
          0: push_write(p, 1, $urandom_range(0, 1) ? 0 : $urandom_range(129, 255));
          1: push_write(p, $urandom_range(0, 1) ? 0 : $urandom_range(4, 255), $urandom);
          2: begin
            push_write(p, 2, {14'($urandom), 1'($urandom), 1'b0});
            void'(push_frame(p, 3));
            push_idle(p, 4);
          end
          default: begin
            void'(push_frame(p, $urandom_range(1, 3)));
            push_idle(p, 4);
          end
        endcase
        push_config(p, next_words, 1'($urandom));
      end
      void'(push_frame(p, 4));
    end
    drain(10000.0);
  endtask

  task automatic test_edges();
    Style s;
    deadline_ns = 30000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 70;
      hblank[p] = 4;
      junk[p] = 1'b1;
      gap_pct[p] = p >= 6 ? 20 : 0;
    end
    start_run(40.0);
    push_config(0, 128, 1'b1);
    void'(push_frame(0, 2));
    push_idle(0, 20);
    s = new();
    s.extra = 10;
    push_config(0, 128, 1'b0);
    void'(push_frame(0, 1, s));
    s = new();
    s.trim = 4;
    push_config(1, 128, 1'b0);
    void'(push_frame(1, 3, s));
    push_idle(1, 20);
    s = new();
    s.extra = 24;
    push_config(1, 128, 1'b1);
    void'(push_frame(1, 1, s));
    push_config(4, 127, 1'b1);
    void'(push_frame(4, 1));
    push_idle(4, 10);
    push_config(5, 64, 1'b1);
    s = new();
    s.trim = 3;
    void'(push_frame(5, 3, s));
    for (int k = 0; k < 24; k++) begin
      push_config(2, 1, k % 2 == 1);
      void'(push_frame(2, $urandom_range(1, 6)));
      push_idle(2, $urandom_range(4, 30));
      s = new();
      s.extra = 2 * $urandom_range(0, 6);
      push_config(3, $urandom_range(1, 2), k % 3 == 0);
      void'(push_frame(3, $urandom_range(1, 5), s));
      push_idle(3, $urandom_range(4, 30));
      if (k < 12) begin
        push_config(4, 3, k % 2 == 0);
        void'(push_frame(4, $urandom_range(1, 4)));
        push_idle(4, 10);
      end
      for (int p = 6; p < PORTS; p++) begin
        s = new();
        s.trim = $urandom_range(0, 4);
        push_config(p, $urandom_range(1, 10), 1'($urandom));
        void'(push_frame(p, $urandom_range(1, 6), s));
        push_idle(p, $urandom_range(4, 30));
      end
    end
    // One-word lines on every port, whose five rows arrive in any order of their slots
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 6; k++) begin
        push_config(p, 1, 1'($urandom));
        void'(push_frame(p, $urandom_range(3, 7)));
        push_idle(p, $urandom_range(4, 30));
      end
    drain(12000.0);
  endtask

  task automatic configure_at(int p, realtime t, int words, int control, int height);
    wait_edge_before(p, t);
    beats[p].delete();
    idle_count[p] = 0;
    if (words > 0)
      push_write(p, 1, words);
    if (control >= 0)
      push_write(p, 2, control);
    void'(push_frame(p, height));
    push_idle(p, 10);
  endtask

  task automatic test_config_after_reset();
    realtime t;
    deadline_ns = 40000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 90;
      hblank[p] = 4;
    end
    #40;
    rst_core_n = 1'b1;
    rst_pix_n = '1;
    for (int p = 0; p < PORTS; p++)
      reset_end(p);
    t = now();
    checking = 1'b1;
    pulse_checking = 1'b1;
    last_rise_ps = 0;
    for (int p = 0; p < PORTS; p++)
      last_edge_ps[p] = -1;
    fork
      configure_at(0, t + HANDSHAKE_NS, 0, -1, 1);
      configure_at(1, t + HANDSHAKE_NS, 0, 3, 2);
      configure_at(2, t + HANDSHAKE_NS, 0, 2, 1);
      configure_at(3, t + HANDSHAKE_NS, 7, -1, 3);
      configure_at(4, t + HANDSHAKE_NS, 3, 3, 3);
      configure_at(5, t + HANDSHAKE_NS, 1, 1, 2);
      configure_at(6, t + HANDSHAKE_NS, 12, 2, 4);
      configure_at(7, t + HANDSHAKE_NS, 128, 3, 1);
    join
    #(5.0);
    last_overrun = stat_overrun;
    last_parity = stat_parity;
    status_checking = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      wait_sent(p);
      push_config(p, $urandom_range(2, 9), 1'b1);
      void'(push_frame(p, 3));
    end
    for (int p = 0; p < PORTS; p++)
      wait_sent(p);
    #300;

    for (int k = 0; k < 2; k++) begin
      int p;
      p = k == 0 ? 5 : 6;
      apply_reset(1'b0, p, 35.0, 0);
      t = now();
      if (p == 5)
        configure_at(p, t + HANDSHAKE_NS, 0, -1, 1);
      else
        configure_at(p, t + HANDSHAKE_NS, 6, 3, 3);
      check_flags_clear(8'(1 << p));
      wait_sent(p);
      push_config(p, 5, 1'b1);
      void'(push_frame(p, 2));
    end
    for (int p = 0; p < PORTS; p++)
      wait_sent(p);
    #500;

    apply_reset(1'b1, 0, 32.0, 0);
    t = now();
    fork
      configure_at(0, t + HANDSHAKE_NS, 9, 3, 3);
      configure_at(1, t + HANDSHAKE_NS, 1, -1, 2);
      configure_at(2, t + HANDSHAKE_NS, 0, 3, 1);
      configure_at(3, t + HANDSHAKE_NS, 4, 2, 5);
      configure_at(4, t + HANDSHAKE_NS, 0, -1, 1);
      configure_at(5, t + HANDSHAKE_NS, 128, -1, 1);
      configure_at(6, t + HANDSHAKE_NS, 2, 0, 2);
      configure_at(7, t + HANDSHAKE_NS, 16, 1, 2);
    join
    check_flags_clear(8'hFF);
    for (int p = 0; p < PORTS; p++) begin
      wait_sent(p);
      void'(push_frame(p, 2));
    end
    drain(12000.0);
  endtask

  task automatic test_park();
    int three_words [PORTS] = '{default: 3};
    int short_words [PORTS] = '{1, 2, 1, 2, 2, 1, 2, 1};
    int widest_words [PORTS] = '{default: 128};
    int long_lines [PORTS] = '{default: 250};
    int tall_lines [PORTS] = '{8, 6, 8, 6, 8, 6, 8, 6};
    int short_heights [$] = '{1, 1, 2, 2, 1, 2};
    int tall_heights [$] = '{1, 2, 1, 1, 2};
    realtime t;
    deadline_ns = 150000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 80;
      hblank[p] = 6;
    end
    start_run(40.0);
    select_clock(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      void'(push_quick_change(p, 1 + p % 3, p[1], 9 - p, p % 3, 2));
      push_idle(p, 6);
      random_traffic(p, 7000.0, 2, 64, 3, 8, 6, 40);
    end
    #5000;
    do
      @(posedge clk_pix[4]);
    while (!cam_valid[4] || cam_dtype[4] != RAW12);
    #1.7;
    apply_reset(1'b0, 4, RESET_NS, 12);
    configure_at(4, now() + HANDSHAKE_NS, 3, 3, 3);
    check_flags_clear(8'h10);
    random_traffic(4, 3000.0, 2, 32, 3, 8, 6, 40);
    #3000;
    apply_reset(1'b1, 0, 34.0, 12);
    t = now();
    fork
      configure_at(0, t + HANDSHAKE_NS, 5, 1, 3);
      configure_at(1, t + HANDSHAKE_NS, 1, 3, 4);
      configure_at(2, t + HANDSHAKE_NS, 12, 2, 2);
      configure_at(3, t + HANDSHAKE_NS, 2, 1, 1);
    join
    check_flags_clear(8'hFF);
    for (int p = 0; p < PORTS; p++)
      random_traffic(p, 4000.0, 1, 48, 2, 7, 6, 40);
    #2500;
    apply_reset(1'b1, 0, RESET_NS, 12);
    t = now();
    fork
      configure_at(4, t + HANDSHAKE_NS, 7, 1, 3);
      configure_at(5, t + HANDSHAKE_NS, 1, 3, 2);
      configure_at(6, t + HANDSHAKE_NS, 3, -1, 4);
      configure_at(7, t + HANDSHAKE_NS, 2, 1, 1);
    join
    check_flags_clear(8'hFF);
    drain(12000.0);
    switch_reset_sweep();
    repeat_reset_sweep();
    held_over_reset_sweep();
    drain(4000.0);
    if (stat_core_park !== 1'b1)
      select_clock(1'b1);
    back_to_back(three_words, long_lines, 120, short_heights, 1'b0);
    back_to_back(short_words, long_lines, 120, short_heights, 1'b0);
    back_to_back(widest_words, tall_lines, 7, tall_heights, 1'b1);
  endtask

  // The clock of port p stops after the given number of its rising edges once the core reset has begun, or at
  // once with none. The falling edge that ends its last cycle drives the frame start of a frame of one word,
  // so that this beat is the first one sampled when the clock runs again.
  task automatic stop_pixel_clock(int p, int edges);
    Frame lost;
    if (edges > 0) begin
      wait (rst_core_n === 1'b0);
      repeat (edges)
        pixel_edge(p);
    end else begin
      pixel_edge(p);
    end
    pix_stopped[p] = 1'b1;
    beats[p].delete();
    idle_count[p] = 0;
    shadow_words[p] = 1;
    lost = push_frame(p, 1);
    lost.kind = DROPPED;
  endtask

  // A core reset meets ports whose pixel clocks stop before it or at each pixel edge of its handshake, with a
  // different count of register writes since the last clear on each port. A stopped port stays held until its
  // clock runs, and the handshake that follows discards the first beat after it. No write from before the reset
  // may be read after it: every write there sets ENABLE = 0, and the next frame must come out at the reset value.
  task automatic test_stopped_clock();
    int writes [PORTS] = '{0, 7, 0, 7, 3, 12, 32, 16};
    int edges [PORTS];
    Frame after [PORTS];
    realtime t;
    deadline_ns = 30000.0;
    for (int p = 0; p < PORTS; p++) begin
      ready_pct[p] = 100;
      hblank[p] = 4;
      pacing[p] = 1'b0;
    end
    start_run(40.0);
    for (int trial = 0; trial < 8; trial++) begin
      // pointers from zero
      for (int p = 0; p < PORTS; p++)
        reset_begin(p, 0);
      rst_pix_n = '0;
      #(RESET_NS);
      rst_pix_n = '1;
      resets_applied++;
      for (int p = 0; p < PORTS; p++)
        reset_end(p);
      #(HANDSHAKE_NS + 20.0);

      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < writes[p]; k++)
          push_write(p, 2, {14'($urandom), 1'($urandom), 1'b0});
        edges[p] = (trial + (p < 4 ? 4 * (p / 2) : p)) % 8;
      end
      for (int p = 0; p < PORTS; p++)
        wait_sent(p);
      #20;

      fork
        stop_pixel_clock(0, edges[0]);
        stop_pixel_clock(1, edges[1]);
        stop_pixel_clock(2, edges[2]);
        stop_pixel_clock(3, edges[3]);
        stop_pixel_clock(4, edges[4]);
        stop_pixel_clock(5, edges[5]);
        stop_pixel_clock(6, edges[6]);
        stop_pixel_clock(7, edges[7]);
        begin
          #12;
          for (int p = 0; p < PORTS; p++) begin
            reset_start[p] = now();
            quiet_until[p] = 1.0e12;
            flag_may_fall[p] = 1'b1;
            held[p] = 1'b0;
          end
          rst_core_n = 1'b0;
          #40;
          rst_core_n = 1'b1;
          resets_applied++;
          for (int p = 0; p < PORTS; p++) begin
            reset_end(p);
            quiet_until[p] = 1.0e12;
          end
        end
      join

      // clocks stopped well past the handshake time
      #200;
      pix_stopped = '0;
      t = now();
      for (int p = 0; p < PORTS; p++) begin
        reset_release[p] = t;
        quiet_until[p] = t + HANDSHAKE_NS;
      end
      #150;
      for (int p = 0; p < PORTS; p++) begin
        wait_sent(p);
        push_write(p, 1, 2);
        after[p] = push_frame(p, 2);
        push_idle(p, 10);
      end
      for (int p = 0; p < PORTS; p++)
        wait_done(after[p], 3000.0);
    end
    drain(4000.0);
    scan_clock_frames();
  endtask

  // With test_mode = 1 and scan_en = 0 every register but the clock switch's runs on clk_scan, the pixel side of
  // each port included, and a camera beat is sampled on the rising edge of clk_scan. The run ends in this mode.
  task automatic scan_clock_frames();
    Frame f [PORTS];
    pulse_checking = 1'b0;
    test_mode = 1'b1;
    #20;
    reset_all_ports(100.0);
    scan_camera = 1'b1;
    #400;
    for (int p = 0; p < PORTS; p++) begin
      push_config(p, 1 + p % 3, p[0]);
      f[p] = push_frame(p, 2 + p % 4);
      push_idle(p, 10);
    end
    for (int p = 0; p < PORTS; p++)
      wait_done(f[p], 10000.0);
    drain(2000.0);
    $display("test mode: %0d frames on clk_scan", PORTS);
  endtask

  // MAIN
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      cam_data[p] = '0;
      cam_dtype[p] = '0;
      current[p] = null;
      idle_count[p] = 0;
      shadow_words[p] = 128;
      shadow_control[p] = 16'h0001;
      frame_count[p] = 0;
      beat_count[p] = 0;
      hblank[p] = 4;
      gap_pct[p] = 0;
      junk[p] = 1'b0;
      line_index[p] = 0;
      column_index[p] = 0;
      cycle[p] = 0;
      line_first_cycle[p] = 0;
      line_ready_high[p] = 1'b0;
      held[p] = 1'b0;
      held_window[p] = '0;
      ready_pct[p] = 100;
      ready_low_until[p] = 0.0;
      reset_start[p] = 0.0;
      reset_release[p] = -10.0;
      quiet_until[p] = 1.0e12;
      optional_until[p] = -1.0;
      loose_from[p] = 1.0e12;
      loose_until[p] = -1.0;
      clear_time[p] = 0.0;
      overrun_allowed[p] = 1'b0;
      parity_allowed[p] = 1'b0;
      flag_may_fall[p] = 1'b0;
      overrun_beat[p] = 0;
      overrun_time[p] = 0.0;
      pacing[p] = 1'b1;
      port_epoch[p] = 0;
      groups_held[p] = 0;
      release_time[p] = 0.0;
      claim_pending[p] = -1;
      pacing_stalls[p] = 0;
      windows_checked[p] = 0;
      frames_checked[p] = 0;
      frames_skipped[p] = 0;
      frames_loose[p] = 0;
      lines_timed[p] = 0;
      last_edge_ps[p] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    isp_half_ps = int'(period_ns * 500.0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      forever #(isp_half_ps / 1000.0) clk_isp = ~clk_isp;
      // The test clock runs in every run, where test_mode = 0 must keep it away from every register
      forever #5.0 clk_scan = ~clk_scan;
      begin
        #0.3;
        forever begin
          clk_park = 1'b1;
          #0.667;
          clk_park = 1'b0;
          #0.666;
        end
      end
      forever begin
        #1000;
        if (now() > deadline_ns) begin
          error($sformatf("watchdog: run %s still going at %0.0f ns", test_name, now()));
          finish_run();
        end
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "mode_switch": test_mode_switch();
      "reset_core": test_reset_core();
      "reset_pix": test_reset_pix();
      "reset_all": test_reset_all();
      "overrun": test_overrun();
      "frames": test_frames();
      "width_change": test_width_change();
      "edges": test_edges();
      "config_after_reset": test_config_after_reset();
      "park": test_park();
      "stopped_clock": test_stopped_clock();
      default: error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
