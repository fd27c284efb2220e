// Read engine with sign-off mutant 110 applied, for its proof against rtl/lb_read_engine.sv.
module lb_read_engine_110 #(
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
  localparam logic [3:0] ANSWER_WAIT = 4'd8;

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

  // READER STATE

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_WAIT,
    READ_FETCH,
    READ_DONE,
    READ_RELEASE
  } read_state_e;

  read_state_e         read_state;
  logic [7:0]          frame_width;
  logic [6:0]          last_word;
  logic                single_word;
  logic                border_zero;
  logic                first_line;
  logic                last_line;
  logic [1:0]          line_offset;    // current line less the first line of the oldest held group
  logic [1:0]          read_group;     // oldest held group
  logic [1:0]          release_left;
  logic [3:0]          answer_wait;
  logic                stream_on;
  logic [3:0]          pixel_index;
  logic [6:0]          column_word;
  logic [PTR_BITS-1:0] head_ptr;

  logic [2:0]            row_slot [ROWS];
  logic [ROWS-1:0]       row_outside;
  logic [6:0]            row_next [ROWS];
  logic [ROWS-1:0]       row_done;
  logic [COUNT_BITS-1:0] row_count [ROWS];    // words buffered or in flight
  logic [COUNT_BITS-1:0] row_filled [ROWS];   // words buffered
  logic [PTR_BITS-1:0]   row_wptr [ROWS];

  // LINE SETUP

  logic [3:0]      setup_reach [ROWS];
  logic [3:0]      setup_line [ROWS];
  logic [2:0]      setup_slot [ROWS];
  logic [ROWS-1:0] setup_outside;
  logic            line_go;
  logic            frame_go;

  // Row i reads line n-2+i, clamped to the frame, in offsets from the oldest held line
  for (genvar i = 0; i < ROWS; i++) begin : g_setup
    logic above;
    logic below;

    assign setup_reach[i]   = {2'b00, line_offset} + 4'(i);
    assign above            = setup_reach[i] < 4'd2;
    assign below            = eof_q & ({1'b0, setup_reach[i]} >= {1'b0, lines_q} + 5'd2);
    assign setup_outside[i] = above | below;
    assign setup_line[i]    = above ? 4'd0 : (below ? lines_q - 4'd1 : setup_reach[i] - 4'd2);
    assign setup_slot[i]    = {read_group, 1'b0} + setup_line[i][2:0];
  end

  assign frame_go = (read_state == READ_IDLE) & (answer_wait == 4'd0) & (lines_q != 4'd0);
  assign line_go  = (read_state == READ_WAIT) & (answer_wait == 4'd0) & (eof_q | (lines_q >= {2'b00, line_offset} + 4'd3));

  // REQUEST CHOICE

  logic            fetching;
  logic            write_hit;
  logic [ROWS-1:0] row_match;
  logic [ROWS-1:0] row_room;
  logic            read_issue;
  logic [6:0]      read_addr;

  assign fetching  = read_state == READ_FETCH;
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

  assign read_issue = fetching & !write_hit & |(row_match & ~row_done) & &(~row_match | row_room);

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

  logic       track_read [5];
  logic [2:0] track_slot [5];

  // Stage 0 sits beside the request register, stage 4 beside the return register
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      for (int k = 0; k < 5; k++) begin
        track_read[k] <= 1'b0;
      end
    end else begin
      track_read[0] <= read_issue;
      for (int k = 1; k < 5; k++) begin
        track_read[k] <= track_read[k-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    track_slot[0] <= slot_q;
    for (int k = 1; k < 5; k++) begin
      track_slot[k] <= track_slot[k-1];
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

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [127:0] buffer_word [RETURN_DEPTH];

    assign row_fill[i] = track_read[4] & (row_slot[i] == track_slot[4]);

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

  logic row_threshold;
  logic heads_ready;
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

  always_comb begin
    row_threshold = 1'b1;
    heads_ready   = 1'b1;
    for (int i = 0; i < ROWS; i++) begin
      if ((row_filled[i] == '0) | (!single_word & (row_filled[i] == COUNT_BITS'(1)))) begin
        row_threshold = 1'b0;
      end
      if (row_filled[i] == '0) begin
        heads_ready = 1'b0;
      end
    end
  end

  assign column_advance = fetching & stream_on & heads_ready & (!column_valid | column_ready);
  assign word_end       = pixel_index == 4'd9;
  assign row_pop        = column_advance & word_end;
  assign line_end       = row_pop & (column_word == last_word);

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
      column_last        <= (column_word == last_word) & word_end;
      column_outside     <= row_outside;
      column_border_zero <= border_zero;
      column_frame_first <= first_line;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      stream_on   <= 1'b0;
      pixel_index <= '0;
      column_word <= '0;
      head_ptr    <= '0;
    end else if (line_go) begin
      stream_on   <= 1'b0;
      pixel_index <= '0;
      column_word <= '0;
      head_ptr    <= '0;
    end else begin
      if (fetching & !stream_on & row_threshold) begin
        stream_on <= 1'b1;
      end
      if (line_end) begin
        stream_on <= 1'b0;
      end
      if (column_advance) begin
        pixel_index <= word_end ? 4'd0 : pixel_index + 4'd1;
      end
      if (row_pop) begin
        column_word <= column_word + 7'd1;
        head_ptr    <= (head_ptr == LAST_PTR) ? '0 : head_ptr + PTR_BITS'(1);
      end
    end
  end

  // ROW STATE

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < ROWS; i++) begin
      if (core_hold) begin
        row_slot[i]    <= '0;
        row_outside[i] <= 1'b0;
        row_next[i]    <= '0;
        row_done[i]    <= 1'b1;
        row_count[i]   <= '0;
        row_filled[i]  <= '0;
        row_wptr[i]    <= '0;
      end else if (line_go) begin
        row_slot[i]    <= setup_slot[i];
        row_outside[i] <= setup_outside[i];
        row_next[i]    <= '0;
        row_done[i]    <= 1'b0;
        row_count[i]   <= '0;
        row_filled[i]  <= '0;
        row_wptr[i]    <= '0;
      end else begin
        if (read_issue & row_match[i]) begin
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

  logic release_fire;

  assign release_fire = (read_state == READ_RELEASE) & (release_left != 2'd0) & !bm_release;

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      read_state   <= READ_IDLE;
      frame_width  <= 8'd1;
      last_word    <= '0;
      single_word  <= 1'b1;
      border_zero  <= 1'b0;
      first_line   <= 1'b0;
      last_line    <= 1'b0;
      line_offset  <= '0;
      read_group   <= '0;
      release_left <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          // MUTANT 110: the enable of last_word is held at 1 in place of frame_go
          last_word <= width_q[6:0] - 7'd1;
          if (frame_go) begin
            frame_width <= width_q;
            single_word <= width_q == 8'd1;
            border_zero <= border_q;
            first_line  <= 1'b1;
            line_offset <= '0;
            read_state  <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (line_go) begin
            last_line  <= eof_q & ({2'b00, line_offset} + 4'd1 == lines_q);
            read_state <= READ_FETCH;
          end
        end
        READ_FETCH: begin
          if (line_end) begin
            read_state <= READ_DONE;
          end
        end
        READ_DONE: begin
          // the last line frees the rest of the frame's groups, ceil((offset + 1) / 2) of them
          if (last_line) begin
            release_left <= {1'b0, line_offset[1]} + 2'd1;
          end else if (line_offset == 2'd3) begin
            release_left <= 2'd1;
            line_offset  <= 2'd2;
          end else begin
            release_left <= 2'd0;
            line_offset  <= line_offset + 2'd1;
          end
          first_line <= 1'b0;
          read_state <= READ_RELEASE;
        end
        READ_RELEASE: begin
          if (release_fire) begin
            release_left <= release_left - 2'd1;
            read_group   <= read_group + 2'd1;
          end else if ((release_left == 2'd0) & last_line) begin
            read_state <= READ_IDLE;
          end else if (release_left == 2'd0) begin
            read_state <= READ_WAIT;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Releases leave one idle cycle between them so that each is its own pulse
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      bm_release <= 1'b0;
    end else begin
      bm_release <= release_fire;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      answer_wait <= ANSWER_WAIT;
    end else if (release_fire) begin
      answer_wait <= ANSWER_WAIT;
    end else if (answer_wait != 4'd0) begin
      answer_wait <= answer_wait - 4'd1;
    end
  end

endmodule
