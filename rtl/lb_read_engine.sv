// Bank request scheduler and line reader with per-row return buffers that feed the column stream.
module lb_read_engine #(
  parameter int RETURN_DEPTH = 4
) (
  input  logic         clk_core,
  input  logic         core_hold,
  input  logic         scan_en,

  input  logic [2:0]   bank_slot,
  input  logic [127:0] bank_ret,
  output logic [137:0] bank_req,

  input  logic         queue_valid,
  input  logic [2:0]   queue_slot,
  input  logic [6:0]   queue_addr,
  input  logic         queue_line_end,
  input  logic         queue_write,
  input  logic [127:0] queue_data,
  output logic         queue_pop,

  input  logic [3:0]   bm_lines,
  input  logic         bm_eof,
  input  logic [7:0]   bm_rd_width,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   bm_rd_ctrl,     // ENABLE is always set for a frame that reaches the reader
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bm_release,

  input  logic         clear_parity,
  output logic         stat_parity,

  output logic         column_valid,
  output logic [59:0]  column_pixels,
  output logic         column_first,
  output logic         column_last,
  output logic [4:0]   column_outside,
  output logic         column_border_zero,
  output logic         column_frame_first,
  input  logic         column_ready
);

  localparam int ROWS = 5;
  localparam int PTR_BITS = (RETURN_DEPTH > 4) ? 3 : ((RETURN_DEPTH > 2) ? 2 : 1);
  localparam int COUNT_BITS = (RETURN_DEPTH > 3) ? 3 : 2;
  localparam logic [PTR_BITS-1:0] LAST_PTR = PTR_BITS'(RETURN_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(RETURN_DEPTH);
  localparam logic [3:0] RELEASE_WAIT = 4'd5;    // bm_release register to an entry register that counts it
  localparam logic [3:0] HOLD_WAIT = 4'd8;

  // ENTRY REGISTERS

  logic [2:0]   slot_q;
  logic [127:0] ret_q;
  logic [3:0]   lines_q;
  logic         eof_q;
  logic [7:0]   width_q;
  logic         border_q;

  always_ff @(posedge clk_core) begin
    slot_q   <= bank_slot;
    ret_q    <= bank_ret;
    lines_q  <= bm_lines;
    eof_q    <= bm_eof;
    width_q  <= bm_rd_width;
    border_q <= bm_rd_ctrl[1];
  end

  // REQUEST SIDE STATE

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_ISSUE
  } read_state_e;

  read_state_e read_state;
  logic [7:0]  frame_width;
  logic [6:0]  frame_last_word;
  logic        frame_border;
  logic        last_line;       // the line being issued ends its frame
  logic [2:0]  line_offset;     // next line to set up, less the first line of the oldest held group
  logic [1:0]  read_group;      // oldest held group
  logic [1:0]  release_left;
  logic [3:0]  answer_wait;

  logic [2:0]      row_slot [ROWS];
  logic [6:0]      row_next [ROWS];
  logic [ROWS-1:0] row_done;
  logic            all_done;

  assign all_done = &row_done;

  // LINE RECORD

  typedef struct packed {
    logic [4:0] outside;
    logic       first;
    logic [6:0] last_word;
    logic       border;
  } line_record_t;

  line_record_t record_in;
  line_record_t record_head;     // line of the column stream
  line_record_t record_next;     // line set up behind it
  logic [1:0]   record_count;

  // STREAM STATE

  logic                  stream_on;
  logic [3:0]            pixel_index;
  logic [6:0]            column_word;
  logic [PTR_BITS-1:0]   head_ptr;
  logic [COUNT_BITS-1:0] row_count [ROWS];    // words buffered or in flight
  logic [COUNT_BITS-1:0] row_filled [ROWS];   // words buffered
  logic [PTR_BITS-1:0]   row_wptr [ROWS];

  // LINE SETUP

  logic [3:0]      setup_reach [ROWS];
  logic [3:0]      setup_line [ROWS];
  logic [2:0]      setup_slot [ROWS];
  logic [ROWS-1:0] setup_outside;
  logic            setup_open;
  logic            answer_fresh;
  logic            lines_enough;
  logic            line_go;
  logic            line_done;

  // Row i reads line n-2+i, clamped to the frame, in offsets from the oldest held line
  for (genvar i = 0; i < ROWS; i++) begin : g_setup
    logic above;
    logic below;

    assign setup_reach[i]   = {1'b0, line_offset} + 4'(i);
    assign above            = setup_reach[i] < 4'd2;
    assign below            = eof_q & ({1'b0, setup_reach[i]} >= {1'b0, lines_q} + 5'd2);
    assign setup_outside[i] = above | below;
    assign setup_line[i]    = above ? 4'd0 : (below ? lines_q - 4'd1 : setup_reach[i] - 4'd2);
    assign setup_slot[i]    = {read_group, 1'b0} + setup_line[i][2:0];
  end

  // A line is set up as soon as the one before it has issued every read. At
  // that point its own release has not left yet, so the answer still counts
  // from the old oldest group, which line_offset does too.
  assign line_done    = (read_state == READ_ISSUE) & all_done;
  assign setup_open   = (read_state != READ_ISSUE) | (all_done & !last_line);
  assign answer_fresh = (answer_wait == 4'd0) & (release_left == 2'd0);
  assign lines_enough = eof_q | (lines_q >= {1'b0, line_offset} + 4'd3);
  assign line_go      = setup_open & answer_fresh & lines_enough & (record_count != 2'd2);

  // REQUEST CHOICE

  logic            write_hit;
  logic [ROWS-1:0] row_match;
  logic [ROWS-1:0] row_room;
  logic            read_issue;
  logic [6:0]      read_addr;

  assign write_hit = queue_valid & (queue_slot == slot_q);
  assign queue_pop = write_hit;

  // Rows on one line slot replicate one line and move in lockstep, so one read serves them all
  always_comb begin
    read_addr = '0;
    for (int i = 0; i < ROWS; i++) begin
      row_match[i] = row_slot[i] == slot_q;
      row_room[i]  = row_count[i] != FULL_COUNT;
      if (row_match[i]) begin
        read_addr = read_addr | row_next[i];
      end
    end
  end

  assign read_issue = !write_hit & |(row_match & ~row_done) & &(~row_match | row_room);

  // request register
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      bank_req[137:128] <= '0;
    end else begin
      bank_req[137]     <= write_hit | read_issue;
      bank_req[136]     <= write_hit & queue_write;
      bank_req[135]     <= write_hit & queue_line_end;
      bank_req[134:128] <= write_hit ? queue_addr : read_addr;
    end
  end

  always_ff @(posedge clk_core) begin
    bank_req[127:0] <= queue_data;
  end

  // RETURN TRACKING

  logic [4:0]           track_read;
  logic [4:0][ROWS-1:0] track_rows;

  // Stage 0 sits beside the request register, stage 4 beside the return register
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      for (int k = 0; k < 5; k++) begin
        track_read[k] <= 1'b0;
        track_rows[k] <= '0;
      end
    end else begin
      track_read[0] <= read_issue;
      track_rows[0] <= read_issue ? row_match : '0;
      for (int k = 1; k < 5; k++) begin
        track_read[k] <= track_read[k-1];
        track_rows[k] <= track_rows[k-1];
      end
    end
  end

  // PARITY CHECK

  logic [7:0] ret_syndrome;
  logic       parity_error;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ret_syndrome[k] = (^ret_q[15*k +: 15]) ^ ret_q[120+k];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      parity_error <= 1'b0;
      stat_parity  <= 1'b0;
    end else begin
      parity_error <= track_read[4] & (ret_syndrome != 8'd0);
      if (parity_error) begin
        stat_parity <= 1'b1;
      end else if (clear_parity) begin
        stat_parity <= 1'b0;
      end
    end
  end

  // RETURN BUFFERS

  logic [ROWS-1:0] row_fill;
  logic [127:0]    head_word [ROWS];

  // Each row is one queue across lines, with a line's words behind those of the line before
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [127:0] buffer_word [RETURN_DEPTH];

    assign row_fill[i] = track_rows[4][i];

    for (genvar j = 0; j < RETURN_DEPTH; j++) begin : g_word
      logic         word_enable;
      logic         word_clk;
      logic [127:0] word_q;

      assign word_enable = row_fill[i] & (row_wptr[i] == PTR_BITS'(j));

      lb_clock_gate u_gate_word (
        .clk         (clk_core),
        .enable      (word_enable),
        .test_enable (scan_en),
        .clk_gated   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= ret_q;
      end

      assign buffer_word[j] = word_q;
    end

    assign head_word[i] = buffer_word[head_ptr];
  end

  // COLUMN STREAM

  logic start_ready;
  logic line_ended;
  logic heads_ready;
  logic head_issued;
  logic column_advance;
  logic word_end;
  logic line_end;
  logic row_pop;

  function automatic logic [11:0] word_pixel(input logic [127:0] word, input logic [3:0] index);
    logic [11:0] pixel;
    pixel = '0;
    for (int k = 0; k < 10; k++) begin
      if (index == 4'(k)) begin
        pixel = word[12*k +: 12];
      end
    end
    return pixel;
  endfunction

  // A row starts with one word buffered when its next word is in flight (back
  // within 6 cycles, before ten pixels are used) or the line has no more reads.
  assign head_issued = (record_count == 2'd2) | all_done;

  always_comb begin
    start_ready = (record_count != 2'd0) & !line_ended;
    heads_ready = 1'b1;
    for (int i = 0; i < ROWS; i++) begin
      if ((row_filled[i] == '0) | ((row_count[i] < COUNT_BITS'(2)) & !head_issued)) begin
        start_ready = 1'b0;
      end
      if (row_filled[i] == '0) begin
        heads_ready = 1'b0;
      end
    end
  end

  assign column_advance = stream_on & heads_ready & (!column_valid | column_ready);
  assign word_end       = pixel_index == 4'd9;
  assign row_pop        = column_advance & word_end;
  assign line_end       = row_pop & (column_word == record_head.last_word);

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      column_valid <= 1'b0;
    end else if (column_advance) begin
      column_valid <= 1'b1;
    end else if (column_ready) begin
      column_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (column_advance) begin
      for (int i = 0; i < ROWS; i++) begin
        column_pixels[12*i +: 12] <= word_pixel(head_word[i], pixel_index);
      end
      column_first       <= (column_word == 7'd0) & (pixel_index == 4'd0);
      column_last        <= (column_word == record_head.last_word) & word_end;
      column_outside     <= record_head.outside;
      column_border_zero <= record_head.border;
      column_frame_first <= record_head.first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      stream_on   <= 1'b0;
      pixel_index <= '0;
      column_word <= '0;
      head_ptr    <= '0;
    end else begin
      if (line_end) begin
        stream_on <= 1'b0;
      end else if (start_ready) begin
        stream_on <= 1'b1;
      end
      if (column_advance) begin
        pixel_index <= word_end ? 4'd0 : pixel_index + 4'd1;
      end
      if (line_end) begin
        column_word <= '0;
      end else if (row_pop) begin
        column_word <= column_word + 7'd1;
      end
      if (row_pop) begin
        head_ptr <= (head_ptr == LAST_PTR) ? '0 : head_ptr + PTR_BITS'(1);
      end
    end
  end

  // LINE RECORD UPDATE

  // The record moves on in the cycle after the line's last column, which keeps
  // column_ready out of its enables. No column can be taken in that cycle.
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      line_ended <= 1'b0;
    end else begin
      line_ended <= line_end;
    end
  end

  assign record_in.outside   = setup_outside;
  assign record_in.first     = read_state == READ_IDLE;
  assign record_in.last_word = (read_state == READ_IDLE) ? width_q[6:0] - 7'd1 : frame_last_word;
  assign record_in.border    = (read_state == READ_IDLE) ? border_q : frame_border;

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + 2'(line_go) - 2'(line_ended);
    end
  end

  always_ff @(posedge clk_core) begin
    if (line_ended) begin
      record_head <= (record_count == 2'd2) ? record_next : record_in;
    end else if (line_go & (record_count == 2'd0)) begin
      record_head <= record_in;
    end
    if (line_go) begin
      record_next <= record_in;
    end
  end

  // ROW STATE

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < ROWS; i++) begin
      if (core_hold) begin
        row_slot[i]   <= '0;
        row_next[i]   <= '0;
        row_done[i]   <= 1'b1;
        row_count[i]  <= '0;
        row_filled[i] <= '0;
        row_wptr[i]   <= '0;
      end else begin
        if (line_go) begin
          row_slot[i] <= setup_slot[i];
          row_next[i] <= '0;
          row_done[i] <= 1'b0;
        end else if (read_issue & row_match[i]) begin
          row_next[i] <= row_next[i] + 7'd1;
          row_done[i] <= {1'b0, row_next[i]} + 8'd1 == frame_width;
        end
        row_count[i] <= row_count[i] + COUNT_BITS'(read_issue & row_match[i]) - COUNT_BITS'(row_pop);
        if (row_fill[i]) begin
          row_wptr[i] <= (row_wptr[i] == LAST_PTR) ? '0 : row_wptr[i] + PTR_BITS'(1);
        end
        row_filled[i] <= row_filled[i] + COUNT_BITS'(row_fill[i]) - COUNT_BITS'(row_pop);
      end
    end
  end

  // FRAME AND LINE SEQUENCE

  logic       group_free;      // the line just issued was the last to need the oldest group
  logic [1:0] frame_groups;    // groups still held at the frame's last line
  logic [1:0] release_count;
  logic       release_fire;

  assign group_free    = line_offset == 3'd4;
  assign frame_groups  = 2'((line_offset + 3'd1) >> 1);
  assign release_count = !line_done ? 2'd0 : (last_line ? frame_groups : {1'b0, group_free});

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      read_state      <= READ_IDLE;
      frame_width     <= 8'd1;
      frame_last_word <= '0;
      frame_border    <= 1'b0;
      last_line       <= 1'b0;
      line_offset     <= '0;
      read_group      <= '0;
    end else begin
      if (line_done & last_line) begin
        read_state  <= READ_IDLE;
        line_offset <= '0;
        read_group  <= read_group + frame_groups;
      end else begin
        if (line_go) begin
          read_state <= READ_ISSUE;
        end else if (line_done) begin
          read_state <= READ_WAIT;
        end
        line_offset <= line_offset + 3'(line_go) - ((line_done & group_free) ? 3'd2 : 3'd0);
        if (line_done & group_free) begin
          read_group <= read_group + 2'd1;
        end
      end
      if (line_go) begin
        last_line <= eof_q & ({1'b0, line_offset} + 4'd1 == lines_q);
      end
      if (line_go & (read_state == READ_IDLE)) begin
        frame_width     <= width_q;
        frame_last_word <= width_q[6:0] - 7'd1;
        frame_border    <= border_q;
      end
    end
  end

  // RELEASES

  // A group is released once its last read has been issued. That read reaches
  // the SRAM two edges after the request register, so by the edge that loads
  // bm_release, and a write that the release allows reaches it no sooner than
  // eight edges later.
  // Releases leave one idle cycle between them so that each is its own pulse.
  assign release_fire = (release_left != 2'd0) & !bm_release;

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      release_left <= '0;
      bm_release   <= 1'b0;
    end else begin
      release_left <= release_left + release_count - 2'(release_fire);
      bm_release   <= release_fire;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      answer_wait <= HOLD_WAIT;
    end else if (release_fire) begin
      answer_wait <= RELEASE_WAIT;
    end else if (answer_wait != 4'd0) begin
      answer_wait <= answer_wait - 4'd1;
    end
  end

endmodule
