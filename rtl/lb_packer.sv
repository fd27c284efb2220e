// Writer that packs image beats into 128-bit line words and follows frames, lines and groups.
module lb_packer (
  input  logic         clk_core,
  input  logic         core_hold,

  input  logic         image_valid,
  input  logic [27:0]  image_beat,    // {frame_start, frame_end, line_start, line_end, data}
  output logic         image_ready,
  input  logic [7:0]   line_words,
  input  logic [1:0]   control,

  input  logic         bm_grant,
  output logic         bm_open,
  output logic         bm_close,
  output logic [7:0]   bm_wr_width,
  output logic [1:0]   bm_wr_ctrl,

  output logic         queue_valid,
  output logic [2:0]   queue_slot,
  output logic [6:0]   queue_addr,
  output logic         queue_line_end,
  output logic         queue_write,
  output logic [127:0] queue_data,
  input  logic         queue_pop
);

  // Steps of one beat, taken lowest first, one per cycle
  localparam int STEP_CUT_LINE  = 0;
  localparam int STEP_CUT_FRAME = 1;
  localparam int STEP_OPEN      = 2;
  localparam int STEP_DATA      = 3;
  localparam int STEP_SEND      = 4;
  localparam int STEP_LINE_END  = 5;
  localparam int STEP_CLOSE     = 6;

  localparam logic [6:0] STEPS_SEND       = 7'b0010000;
  localparam logic [6:0] STEPS_AFTER_OPEN = 7'b1111000;
  localparam logic [3:0] GRANT_WAIT = 4'd8;

  // BEAT REGISTER

  logic         beat_frame_start;
  logic         beat_frame_end;
  logic         beat_line_start;
  logic         beat_line_end;
  logic         beat_has_data;
  logic         beat_take;
  logic [6:0]   steps;
  logic [6:0]   steps_new;
  logic [6:0]   steps_after;
  logic [6:0]   step_clear;
  logic [6:0]   step_add;
  logic [6:0]   step_cancel;
  logic [6:0]   step_first;
  logic [23:0]  beat_data;
  logic [7:0]   beat_width;
  logic [1:0]   beat_ctrl;

  logic         frame_open;
  logic         line_open;
  logic [2:0]   beat_count;    // beats held in the word buffer
  logic [7:0]   word_count;    // words of the line, 128 once the line is full
  logic [119:0] word_buffer;
  logic [2:0]   line_slot;     // {group, second line of the group}
  logic [3:0]   grant_wait;
  logic         grant_q;

  assign beat_frame_start = image_beat[27];
  assign beat_frame_end   = image_beat[26];
  assign beat_line_start  = image_beat[25];
  assign beat_line_end    = image_beat[24];
  assign beat_has_data    = beat_frame_start | (frame_open & (beat_line_start | line_open));

  assign image_ready = steps == '0;
  assign beat_take   = image_valid & image_ready;

  always_comb begin
    steps_new                 = '0;
    steps_new[STEP_CUT_LINE]  = (beat_frame_start | beat_line_start) & line_open;
    steps_new[STEP_CUT_FRAME] = beat_frame_start & frame_open;
    steps_new[STEP_OPEN]      = beat_frame_start;
    steps_new[STEP_DATA]      = beat_has_data;
    steps_new[STEP_LINE_END]  = beat_has_data & (beat_line_end | beat_frame_end);
    steps_new[STEP_CLOSE]     = beat_has_data & beat_frame_end;
  end

  always_ff @(posedge clk_core) begin
    if (beat_take) begin
      beat_data  <= image_beat[23:0];
      beat_width <= line_words;
      beat_ctrl  <= control;
    end
  end

  always_ff @(posedge clk_core) begin
    grant_q <= bm_grant;
  end

  // STEP DECODE

  logic at_line_end;
  logic at_close;
  logic at_open;
  logic at_data;
  logic at_send;
  logic first_of_group;
  logic queue_full;
  logic queue_empty;
  logic grant_ok;
  logic enqueue_ok;
  logic line_flush;
  logic send_drop;
  logic enqueue;
  logic close_now;
  logic step_done;
  logic [1:0] queue_count;

  assign step_first  = steps & (~steps + 7'd1);
  assign at_line_end = step_first[STEP_CUT_LINE] | step_first[STEP_LINE_END];
  assign at_close    = step_first[STEP_CUT_FRAME] | step_first[STEP_CLOSE];
  assign at_open     = step_first[STEP_OPEN];
  assign at_data     = step_first[STEP_DATA];
  assign at_send     = step_first[STEP_SEND];

  // The first word of a group waits for the grant, read only once the last event has settled at the top
  assign queue_full     = queue_count == 2'd2;
  assign queue_empty    = queue_count == 2'd0;
  assign first_of_group = (word_count == 8'd0) & !line_slot[0];
  assign grant_ok       = !first_of_group | (queue_empty & (grant_wait == 4'd0) & grant_q);
  assign enqueue_ok     = !queue_full & grant_ok;
  assign line_flush     = (beat_count != 3'd0) & !word_count[7];
  assign send_drop      = word_count[7];
  assign enqueue        = enqueue_ok & (at_line_end | (at_send & !send_drop));
  assign close_now      = at_close & queue_empty;
  assign step_done      = (at_line_end & enqueue_ok) | close_now | at_open | at_data | (at_send & (send_drop | enqueue_ok));

  // A full word without a line end goes out on its own step, a disabled frame drops the rest of its beat
  assign step_clear  = step_done ? step_first : '0;
  assign step_add    = (at_data & (beat_count == 3'd4) & !steps[STEP_LINE_END]) ? STEPS_SEND : '0;
  assign step_cancel = (at_open & !beat_ctrl[0]) ? STEPS_AFTER_OPEN : '0;
  assign steps_after = ((steps & ~step_clear) | step_add) & ~step_cancel;

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      steps <= '0;
    end else if (beat_take) begin
      steps <= steps_new;
    end else begin
      steps <= steps_after;
    end
  end

  // FRAME, LINE AND GROUP STATE

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      frame_open <= 1'b0;
      line_open  <= 1'b0;
      beat_count <= '0;
      word_count <= '0;
      line_slot  <= '0;
    end else begin
      if (at_open) begin
        frame_open <= beat_ctrl[0];
      end
      if (close_now) begin
        frame_open <= 1'b0;
        line_slot  <= line_slot + {2'b00, line_slot[0]};
      end
      if (at_data) begin
        beat_count <= beat_count + 3'd1;
        line_open  <= 1'b1;
      end
      if (at_send & step_done) begin
        beat_count <= '0;
        if (!send_drop) begin
          word_count <= word_count + 8'd1;
        end
      end
      if (at_line_end & enqueue_ok) begin
        line_open  <= 1'b0;
        beat_count <= '0;
        word_count <= '0;
        line_slot  <= line_slot + 3'd1;
      end
    end
  end

  // word buffer, emptied by the first beat of each word
  always_ff @(posedge clk_core) begin
    if (at_data) begin
      for (int k = 0; k < 5; k++) begin
        if (beat_count == 3'(k)) begin
          word_buffer[24*k +: 24] <= beat_data;
        end else if (beat_count == 3'd0) begin
          word_buffer[24*k +: 24] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      grant_wait <= GRANT_WAIT;
    end else if (close_now | (queue_pop & queue_line_end)) begin
      grant_wait <= GRANT_WAIT;
    end else if (grant_wait != 4'd0) begin
      grant_wait <= grant_wait - 4'd1;
    end
  end

  // BUFFER MANAGER EVENTS

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      bm_open     <= 1'b0;
      bm_close    <= 1'b0;
      bm_wr_width <= '0;
      bm_wr_ctrl  <= '0;
    end else begin
      bm_open  <= at_open & beat_ctrl[0];
      bm_close <= close_now;
      if (at_open & beat_ctrl[0]) begin
        bm_wr_width <= beat_width;
        bm_wr_ctrl  <= beat_ctrl;
      end
    end
  end

  // WRITE QUEUE

  logic [7:0]   word_parity;
  logic [139:0] entry_new;     // {slot, address, line end, write, data}
  logic [139:0] queue_entry [2];
  logic [139:0] queue_head;
  logic         queue_write_sel;
  logic         queue_read_sel;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_parity[k] = ^word_buffer[15*k +: 15];
    end
  end

  // A line end with nothing left to write sends the mark alone
  assign entry_new = {line_slot, word_count[6:0], at_line_end, !at_line_end | line_flush, word_parity, word_buffer};

  always_ff @(posedge clk_core) begin
    if (enqueue) begin
      queue_entry[queue_write_sel] <= entry_new;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      queue_count     <= '0;
      queue_write_sel <= 1'b0;
      queue_read_sel  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, enqueue} - {1'b0, queue_pop};
      if (enqueue) begin
        queue_write_sel <= !queue_write_sel;
      end
      if (queue_pop) begin
        queue_read_sel <= !queue_read_sel;
      end
    end
  end

  assign queue_head     = queue_entry[queue_read_sel];
  assign queue_valid    = queue_count != 2'd0;
  assign queue_slot     = queue_head[139:137];
  assign queue_addr     = queue_head[136:130];
  assign queue_line_end = queue_head[129];
  assign queue_write    = queue_head[128];
  assign queue_data     = queue_head[127:0];

endmodule
