// Writer twice, with grants that differ wherever the port has been in hold within seven cycles.
module caryatid_lb_14_writer (
  input  logic        clk_core,
  input  logic        core_hold,
  input  logic        image_valid,
  input  logic [27:0] image_beat,
  input  logic [7:0]  line_words,
  input  logic [1:0]  control,
  input  logic        bm_grant,
  input  logic        other_grant,     // grant of the mutant's manager where it may differ
  input  logic        queue_pop
);

  // GRANTS
  // caryatid_lb_14_manager.sv shows them equal once core_hold has been 0 for seven cycles.
  logic [6:0] hold_history;
  logic       usable;

  always_ff @(posedge clk_core) begin
    hold_history <= {hold_history[5:0], core_hold};
  end

  assign usable = !core_hold && hold_history[5:0] == '0;

  // TWO COPIES
  typedef struct packed {
    logic         image_ready;
    logic         bm_open;
    logic         bm_close;
    logic [7:0]   bm_wr_width;
    logic [1:0]   bm_wr_ctrl;
    logic         queue_valid;
    logic [2:0]   queue_slot;
    logic [6:0]   queue_addr;
    logic         queue_line_end;
    logic         queue_write;
    logic [127:0] queue_data;
  } outputs_t;

  outputs_t first_out;
  outputs_t second_out;

  lb_packer u_first (
    .clk_core, .core_hold, .image_valid, .image_beat, .line_words, .control, .bm_grant,
    .image_ready    (first_out.image_ready),
    .bm_open        (first_out.bm_open),
    .bm_close       (first_out.bm_close),
    .bm_wr_width    (first_out.bm_wr_width),
    .bm_wr_ctrl     (first_out.bm_wr_ctrl),
    .queue_valid    (first_out.queue_valid),
    .queue_slot     (first_out.queue_slot),
    .queue_addr     (first_out.queue_addr),
    .queue_line_end (first_out.queue_line_end),
    .queue_write    (first_out.queue_write),
    .queue_data     (first_out.queue_data),
    .queue_pop
  );

  lb_packer u_second (
    .clk_core, .core_hold, .image_valid, .image_beat, .line_words, .control,
    .bm_grant       (usable ? bm_grant : other_grant),
    .image_ready    (second_out.image_ready),
    .bm_open        (second_out.bm_open),
    .bm_close       (second_out.bm_close),
    .bm_wr_width    (second_out.bm_wr_width),
    .bm_wr_ctrl     (second_out.bm_wr_ctrl),
    .queue_valid    (second_out.queue_valid),
    .queue_slot     (second_out.queue_slot),
    .queue_addr     (second_out.queue_addr),
    .queue_line_end (second_out.queue_line_end),
    .queue_write    (second_out.queue_write),
    .queue_data     (second_out.queue_data),
    .queue_pop
  );

  // STATE CORRESPONDENCE
  // Every register is equal in both but grant_q, which may differ only while grant_wait
  // holds the writer off it.
  logic state_same;
  logic wait_bound;

  assign state_same =
    u_first.steps == u_second.steps &&
    u_first.beat_data == u_second.beat_data &&
    u_first.beat_width == u_second.beat_width &&
    u_first.beat_ctrl == u_second.beat_ctrl &&
    u_first.frame_open == u_second.frame_open &&
    u_first.line_open == u_second.line_open &&
    u_first.beat_count == u_second.beat_count &&
    u_first.word_count == u_second.word_count &&
    u_first.word_buffer == u_second.word_buffer &&
    u_first.line_slot == u_second.line_slot &&
    u_first.grant_wait == u_second.grant_wait &&
    u_first.bm_open == u_second.bm_open &&
    u_first.bm_close == u_second.bm_close &&
    u_first.bm_wr_width == u_second.bm_wr_width &&
    u_first.bm_wr_ctrl == u_second.bm_wr_ctrl &&
    u_first.queue_entry[0] == u_second.queue_entry[0] &&
    u_first.queue_entry[1] == u_second.queue_entry[1] &&
    u_first.queue_count == u_second.queue_count &&
    u_first.queue_write_sel == u_second.queue_write_sel &&
    u_first.queue_read_sel == u_second.queue_read_sel;

  // grant_wait after each hold
  always_comb begin
    wait_bound = 1'b1;
    for (int k = 0; k < 7; k++) begin
      wait_bound &= !hold_history[k] || u_first.grant_wait >= 4'(8 - k);
    end
  end

  // CHECKS
  // Both start from one state, whatever it is.
  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (state_same && u_first.grant_q == u_second.grant_q && wait_bound);
    end
  end

  always_comb begin
    assert (state_same);
    assert (wait_bound);
    assert (u_first.grant_q == u_second.grant_q || hold_history != '0);
    assert (first_out == second_out);
  end

endmodule
