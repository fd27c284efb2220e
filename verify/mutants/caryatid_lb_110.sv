// Read engine of port 1 against a mutant of it, with the same inputs on both and any clock.
module caryatid_lb_110 #(
  parameter bit CORRESPONDENCE = 1   // 0 leaves only the outputs asserted, for a bounded search
) (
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
  input  logic         clear_parity,
  input  logic         column_ready
);

  localparam int DEPTH = 3;   // RETURN_DEPTH of lb_port

  // DESIGN AND MUTANT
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

  outputs_t design_out;
  outputs_t mutant_out;

  lb_read_engine #(.RETURN_DEPTH(DEPTH)) u_design (
    .clk_core, .core_hold, .scan_en, .bank_slot, .bank_ret,
    .bank_req           (design_out.bank_req),
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data,
    .queue_pop          (design_out.queue_pop),
    .bm_lines, .bm_eof, .bm_rd_width, .bm_rd_ctrl,
    .bm_release         (design_out.bm_release),
    .clear_parity,
    .stat_parity        (design_out.stat_parity),
    .column_valid       (design_out.column_valid),
    .column_pixels      (design_out.column_pixels),
    .column_first       (design_out.column_first),
    .column_last        (design_out.column_last),
    .column_outside     (design_out.column_outside),
    .column_border_zero (design_out.column_border_zero),
    .column_frame_first (design_out.column_frame_first),
    .column_ready
  );

  lb_read_engine_mutant #(.RETURN_DEPTH(DEPTH)) u_mutant (
    .clk_core, .core_hold, .scan_en, .bank_slot, .bank_ret,
    .bank_req           (mutant_out.bank_req),
    .queue_valid, .queue_slot, .queue_addr, .queue_line_end, .queue_write, .queue_data,
    .queue_pop          (mutant_out.queue_pop),
    .bm_lines, .bm_eof, .bm_rd_width, .bm_rd_ctrl,
    .bm_release         (mutant_out.bm_release),
    .clear_parity,
    .stat_parity        (mutant_out.stat_parity),
    .column_valid       (mutant_out.column_valid),
    .column_pixels      (mutant_out.column_pixels),
    .column_first       (mutant_out.column_first),
    .column_last        (mutant_out.column_last),
    .column_outside     (mutant_out.column_outside),
    .column_border_zero (mutant_out.column_border_zero),
    .column_frame_first (mutant_out.column_frame_first),
    .column_ready
  );

  // STATE CORRESPONDENCE
  // Every register but last_word is equal in both. last_word is read only in READ_FETCH, and both load the same
  // value on the way out of READ_IDLE, so it is equal in every other state. head_ptr stays below the depth, where a
  // read of the return buffer is defined.
  logic rows_same;
  logic words_same;
  logic state_same;

  always_comb begin
    rows_same = 1'b1;
    for (int i = 0; i < 5; i++) begin
      rows_same &= u_design.row_slot[i] == u_mutant.row_slot[i];
      rows_same &= u_design.row_next[i] == u_mutant.row_next[i];
      rows_same &= u_design.row_count[i] == u_mutant.row_count[i];
      rows_same &= u_design.row_filled[i] == u_mutant.row_filled[i];
      rows_same &= u_design.row_wptr[i] == u_mutant.row_wptr[i];
      rows_same &= u_design.track_read[i] == u_mutant.track_read[i];
      rows_same &= u_design.track_slot[i] == u_mutant.track_slot[i];
    end
  end

  logic [14:0] word_same;

  for (genvar i = 0; i < 5; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_word
      assign word_same[DEPTH * i + j] =
        u_design.g_row[i].g_word[j].word_q == u_mutant.g_row[i].g_word[j].word_q &&
        u_design.g_row[i].g_word[j].u_gate_word.u_icg.enable_latched ==
          u_mutant.g_row[i].g_word[j].u_gate_word.u_icg.enable_latched;
    end
  end

  assign words_same = &word_same;

  assign state_same =
    rows_same && words_same &&
    u_design.slot_q == u_mutant.slot_q &&
    u_design.ret_q == u_mutant.ret_q &&
    u_design.lines_q == u_mutant.lines_q &&
    u_design.eof_q == u_mutant.eof_q &&
    u_design.width_q == u_mutant.width_q &&
    u_design.border_q == u_mutant.border_q &&
    u_design.read_state == u_mutant.read_state &&
    u_design.frame_width == u_mutant.frame_width &&
    u_design.single_word == u_mutant.single_word &&
    u_design.border_zero == u_mutant.border_zero &&
    u_design.first_line == u_mutant.first_line &&
    u_design.last_line == u_mutant.last_line &&
    u_design.line_offset == u_mutant.line_offset &&
    u_design.read_group == u_mutant.read_group &&
    u_design.release_left == u_mutant.release_left &&
    u_design.answer_wait == u_mutant.answer_wait &&
    u_design.stream_on == u_mutant.stream_on &&
    u_design.pixel_index == u_mutant.pixel_index &&
    u_design.column_word == u_mutant.column_word &&
    u_design.head_ptr == u_mutant.head_ptr &&
    u_design.head_ptr < 2'(DEPTH) &&
    u_design.row_outside == u_mutant.row_outside &&
    u_design.row_done == u_mutant.row_done &&
    u_design.parity_error == u_mutant.parity_error &&
    design_out == mutant_out &&
    (u_design.read_state == 3'd0 || u_design.last_word == u_mutant.last_word);

  // CHECKS
  // Both start from one state, whatever it is, with the clock low so that no edge takes a value from before it.
  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!clk_core && state_same && u_design.last_word == u_mutant.last_word);
    end
  end

  always_comb begin
    if (CORRESPONDENCE) begin
      assert (state_same);
    end
    assert (design_out == mutant_out);
  end

endmodule
