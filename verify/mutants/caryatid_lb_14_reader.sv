// Read engine twice, with answers that differ wherever the port has been in hold within seven cycles or released a group within four.
module caryatid_lb_14_reader (
  input  logic         clk_core,
  input  logic         core_hold,
  input  logic         scan_en,
  input  logic [2:0]   bank_slot,
  input  logic [127:0] bank_ret,
  input  logic         queue_valid,
  input  logic [2:0]   queue_slot,
  input  logic [6:0]   queue_addr,
  input  logic         queue_line_end,
  input  logic         queue_write,
  input  logic [127:0] queue_data,
  input  logic [3:0]   bm_lines,
  input  logic         bm_eof,
  input  logic [7:0]   bm_rd_width,
  input  logic [1:0]   bm_rd_ctrl,
  input  logic [3:0]   other_lines,      // answers of the mutant's manager where they may differ
  input  logic         other_eof,
  input  logic [7:0]   other_rd_width,
  input  logic [1:0]   other_rd_ctrl,
  input  logic         clear_parity,
  input  logic         column_ready
);

  localparam int DEPTH = 3;   // RETURN_DEPTH of lb_port

  // TWO COPIES
  typedef struct packed {
    logic [137:0] bank_req;
    logic         queue_pop;
    logic         bm_release;
    logic         stat_parity;
    logic         column_valid;
    logic [59:0]  column_pixels;
    logic         column_first;
    logic         column_last;
    logic [4:0]   column_outside;
    logic         column_border_zero;
    logic         column_frame_first;
  } outputs_t;

  outputs_t first_out;
  outputs_t second_out;

  // ANSWERS
  // caryatid_lb_14_manager.sv shows them equal once core_hold has been 0 for seven cycles,
  // and width and control also once the port has sent no release for four cycles and holds lines.
  // It also shows that an answer that ends a frame counts at least one line.
  logic [6:0] hold_history;
  logic [6:0] release_history;
  logic       usable;
  logic       settled;

  always_ff @(posedge clk_core) begin
    hold_history <= {hold_history[5:0], core_hold};
    release_history <= {release_history[5:0], first_out.bm_release};
  end

  assign usable  = !core_hold && hold_history[5:0] == '0;
  assign settled = usable && !first_out.bm_release && release_history[2:0] == '0 && bm_lines != 4'd0;

  always_comb begin
    assume (!bm_eof || bm_lines != 4'd0);
  end

  logic [3:0] second_lines;
  logic       second_eof;
  logic [7:0] second_rd_width;
  logic [1:0] second_rd_ctrl;

  assign second_lines    = usable ? bm_lines : other_lines;
  assign second_eof      = usable ? bm_eof : other_eof;
  assign second_rd_width = settled ? bm_rd_width : other_rd_width;
  assign second_rd_ctrl  = settled ? bm_rd_ctrl : other_rd_ctrl;

  lb_read_engine #(.RETURN_DEPTH(DEPTH)) u_first (
    .clk_core, .core_hold, .scan_en, .bank_slot, .bank_ret,
    .bank_req           (first_out.bank_req),
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data,
    .queue_pop          (first_out.queue_pop),
    .bm_lines, .bm_eof, .bm_rd_width, .bm_rd_ctrl,
    .bm_release         (first_out.bm_release),
    .clear_parity,
    .stat_parity        (first_out.stat_parity),
    .column_valid       (first_out.column_valid),
    .column_pixels      (first_out.column_pixels),
    .column_first       (first_out.column_first),
    .column_last        (first_out.column_last),
    .column_outside     (first_out.column_outside),
    .column_border_zero (first_out.column_border_zero),
    .column_frame_first (first_out.column_frame_first),
    .column_ready
  );

  lb_read_engine #(.RETURN_DEPTH(DEPTH)) u_second (
    .clk_core, .core_hold, .scan_en, .bank_slot, .bank_ret,
    .bank_req           (second_out.bank_req),
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data,
    .queue_pop          (second_out.queue_pop),
    .bm_lines           (second_lines),
    .bm_eof             (second_eof),
    .bm_rd_width        (second_rd_width),
    .bm_rd_ctrl         (second_rd_ctrl),
    .bm_release         (second_out.bm_release),
    .clear_parity,
    .stat_parity        (second_out.stat_parity),
    .column_valid       (second_out.column_valid),
    .column_pixels      (second_out.column_pixels),
    .column_first       (second_out.column_first),
    .column_last        (second_out.column_last),
    .column_outside     (second_out.column_outside),
    .column_border_zero (second_out.column_border_zero),
    .column_frame_first (second_out.column_frame_first),
    .column_ready
  );

  // STATE CORRESPONDENCE
  // Every register is equal in both but the answer entry registers, which may differ only
  // while answer_wait holds the port off them, and the head of the line record, which may
  // take such an answer while the record is empty.
  logic rows_same;
  logic words_same;
  logic record_same;
  logic record_sound;
  logic state_same;

  always_comb begin
    rows_same = 1'b1;
    for (int i = 0; i < 5; i++) begin
      rows_same &= u_first.row_slot[i] == u_second.row_slot[i];
      rows_same &= u_first.row_next[i] == u_second.row_next[i];
      rows_same &= u_first.row_count[i] == u_second.row_count[i];
      rows_same &= u_first.row_filled[i] == u_second.row_filled[i];
      rows_same &= u_first.row_wptr[i] == u_second.row_wptr[i];
    end
  end

  logic [14:0] word_same;

  for (genvar i = 0; i < 5; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_word
      assign word_same[DEPTH * i + j] =
        u_first.g_row[i].g_word[j].word_q == u_second.g_row[i].g_word[j].word_q &&
        u_first.g_row[i].g_word[j].u_gate_word.u_icg.enable_latched ==
          u_second.g_row[i].g_word[j].u_gate_word.u_icg.enable_latched;
    end
  end

  assign words_same = &word_same;

  // The record is never empty while a line streams or has just ended.
  assign record_sound =
    u_first.record_count <= 2'd2 &&
    (!u_first.stream_on || u_first.record_count != 2'd0) &&
    (!u_first.line_ended || (u_first.record_count != 2'd0 && !u_first.stream_on));

  assign record_same =
    u_first.record_count == u_second.record_count &&
    u_first.record_next == u_second.record_next &&
    (u_first.record_count == 2'd0 || u_first.record_head == u_second.record_head);

  assign state_same =
    rows_same && words_same && record_same &&
    u_first.slot_q == u_second.slot_q &&
    u_first.ret_q == u_second.ret_q &&
    u_first.read_state == u_second.read_state &&
    u_first.frame_width == u_second.frame_width &&
    u_first.frame_last_word == u_second.frame_last_word &&
    u_first.frame_border == u_second.frame_border &&
    u_first.last_line == u_second.last_line &&
    u_first.line_offset == u_second.line_offset &&
    u_first.read_group == u_second.read_group &&
    u_first.release_left == u_second.release_left &&
    u_first.answer_wait == u_second.answer_wait &&
    u_first.line_ended == u_second.line_ended &&
    u_first.stream_on == u_second.stream_on &&
    u_first.pixel_index == u_second.pixel_index &&
    u_first.column_word == u_second.column_word &&
    u_first.head_ptr == u_second.head_ptr &&
    u_first.head_ptr < 2'(DEPTH) &&
    u_first.row_done == u_second.row_done &&
    u_first.track_read == u_second.track_read &&
    u_first.track_rows == u_second.track_rows &&
    u_first.parity_error == u_second.parity_error &&
    first_out == second_out;

  logic lines_same;
  logic width_same;
  logic wait_bound;

  assign lines_same = u_first.lines_q == u_second.lines_q && u_first.eof_q == u_second.eof_q;
  assign width_same = u_first.width_q == u_second.width_q && u_first.border_q == u_second.border_q;

  // answer_wait after each hold and release, and no release in the wait after a hold
  always_comb begin
    wait_bound = !first_out.bm_release || u_first.answer_wait == 4'd5;
    for (int k = 0; k < 7; k++) begin
      wait_bound &= !hold_history[k] || u_first.answer_wait >= 4'(8 - k);
      wait_bound &= !hold_history[k] || (u_first.read_state == 2'd0 && u_first.release_left == 2'd0 &&
                                          !first_out.bm_release);
    end
    for (int k = 0; k < 4; k++) begin
      wait_bound &= !release_history[k] || u_first.answer_wait >= 4'(4 - k);
    end
  end

  // CHECKS
  // Both start from one state, whatever it is, with the clock low so that no edge takes a value from before it.
  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!clk_core && state_same && lines_same && width_same && wait_bound && record_sound &&
              u_first.record_head == u_second.record_head && (!u_first.eof_q || u_first.lines_q != 4'd0));
    end
  end

  always_comb begin
    assert (state_same);
    assert (record_sound);
    assert (wait_bound);
    assert (!u_first.eof_q || u_first.lines_q != 4'd0);
    assert (lines_same || hold_history != '0);
    assert (width_same || hold_history != '0 || release_history[3:0] != '0 || u_first.lines_q == 4'd0);
    assert (first_out == second_out);
  end

endmodule
