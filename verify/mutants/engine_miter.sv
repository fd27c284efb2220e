// Read engine beside a one-line mutant of it, on shared inputs, with the top's answers as the interface allows them.
module engine_miter #(
  parameter int ANSWERS  = 0,   // 0 free, 1 with the width rule, 2 also from the group model
  parameter int SURVIVOR = 0,   // draw of the surviving mutant, which picks the lemma
  parameter bit LEMMA    = 0,   // 1 proves the lemma alone, 0 takes it and compares the copies
  parameter bit STRENGTHEN = 1  // 0 leaves out the state correspondence, for a bounded search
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
  input  logic [3:0]   free_lines,
  input  logic         free_eof,
  input  logic [7:0]   bm_rd_width,
  input  logic [1:0]   bm_rd_ctrl,
  input  logic         clear_parity,
  input  logic         column_ready,
  input  logic         writer_line_end,
  input  logic         writer_close,
  input  logic [1:0]   answer_lag
);

  localparam int RETURN_DEPTH = 3;    // lb_port's own value

  // The copies are compared at the read engine's ports rather than lb_port's. The
  // rest of lb_port is the same logic in both, the engine's inputs from it are left
  // free here, and every engine output reaches lb_port's ports only through that
  // logic, so equal engine outputs in every cycle give equal lb_port outputs. The
  // bm_ answer ports pass straight from lb_port's ports to the engine, which keeps
  // the interface's rules on them exact. Both copies start from zeros.

  logic [3:0] bm_lines;
  logic       bm_eof;

  // ORIGINAL AND MUTANT

  logic [137:0] bank_req   [2];
  logic         queue_pop  [2];
  logic         bm_release [2];
  logic         stat_parity [2];
  logic         column_valid [2];
  logic [59:0]  column_pixels [2];
  logic         column_first [2];
  logic         column_last [2];
  logic [4:0]   column_outside [2];
  logic         column_border_zero [2];
  logic         column_frame_first [2];

  lb_read_engine #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) original (
    .clk_core           (clk_core),
    .core_hold          (core_hold),
    .scan_en            (scan_en),
    .bank_slot          (bank_slot),
    .bank_ret           (bank_ret),
    .bank_req           (bank_req[0]),
    .queue_valid        (queue_valid),
    .queue_slot         (queue_slot),
    .queue_addr         (queue_addr),
    .queue_line_end     (queue_line_end),
    .queue_write        (queue_write),
    .queue_data         (queue_data),
    .queue_pop          (queue_pop[0]),
    .bm_lines           (bm_lines),
    .bm_eof             (bm_eof),
    .bm_rd_width        (bm_rd_width),
    .bm_rd_ctrl         (bm_rd_ctrl),
    .bm_release         (bm_release[0]),
    .clear_parity       (clear_parity),
    .stat_parity        (stat_parity[0]),
    .column_valid       (column_valid[0]),
    .column_pixels      (column_pixels[0]),
    .column_first       (column_first[0]),
    .column_last        (column_last[0]),
    .column_outside     (column_outside[0]),
    .column_border_zero (column_border_zero[0]),
    .column_frame_first (column_frame_first[0]),
    .column_ready       (column_ready)
  );

  lb_read_engine_mutant #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) mutant (
    .clk_core           (clk_core),
    .core_hold          (core_hold),
    .scan_en            (scan_en),
    .bank_slot          (bank_slot),
    .bank_ret           (bank_ret),
    .bank_req           (bank_req[1]),
    .queue_valid        (queue_valid),
    .queue_slot         (queue_slot),
    .queue_addr         (queue_addr),
    .queue_line_end     (queue_line_end),
    .queue_write        (queue_write),
    .queue_data         (queue_data),
    .queue_pop          (queue_pop[1]),
    .bm_lines           (bm_lines),
    .bm_eof             (bm_eof),
    .bm_rd_width        (bm_rd_width),
    .bm_rd_ctrl         (bm_rd_ctrl),
    .bm_release         (bm_release[1]),
    .clear_parity       (clear_parity),
    .stat_parity        (stat_parity[1]),
    .column_valid       (column_valid[1]),
    .column_pixels      (column_pixels[1]),
    .column_first       (column_first[1]),
    .column_last        (column_last[1]),
    .column_outside     (column_outside[1]),
    .column_border_zero (column_border_zero[1]),
    .column_frame_first (column_frame_first[1]),
    .column_ready       (column_ready)
  );

  // HOLD AND EVENTS
  // bm_hold is core_hold registered once, as lb_port_reset drives it.

  logic       bm_hold;
  logic [4:0] recent_event;    // a hold or release in each of the last five cycles

  always_ff @(posedge clk_core) begin
    bm_hold      <= core_hold;
    recent_event <= {recent_event[3:0], bm_hold | bm_release[0]};
  end

  // GROUP MODEL
  // The top's groups as the interface (Buffer manager) defines them: states, line
  // counts, frame ends, both pointers, the events' order and bm_hold's reset. The
  // writer's line ends and closes are free, limited only by its rule that a line
  // goes into a free group. They stand for the writer that the miter leaves out.

  logic [3:0] group_full;
  logic [3:0] group_pair;
  logic [3:0] group_end;
  logic [1:0] write_group;
  logic       write_half;
  logic [1:0] read_group;

  logic [3:0] full_next;
  logic [3:0] pair_next;
  logic [3:0] end_next;
  logic [1:0] write_next;
  logic       half_next;
  logic [1:0] read_next;

  always_comb begin
    full_next  = group_full;
    pair_next  = group_pair;
    end_next   = group_end;
    write_next = write_group;
    half_next  = write_half;
    read_next  = read_group;
    if (bm_hold) begin
      full_next  = '0;
      write_next = '0;
      half_next  = 1'b0;
      read_next  = '0;
    end else begin
      if (writer_line_end) begin
        if (write_half) begin
          full_next[write_group] = 1'b1;
          pair_next[write_group] = 1'b1;
          end_next[write_group]  = 1'b0;
          write_next             = write_group + 2'd1;
          half_next              = 1'b0;
        end else begin
          half_next = 1'b1;
        end
      end
      if (writer_close) begin
        if (half_next) begin
          full_next[write_next] = 1'b1;
          pair_next[write_next] = 1'b0;
          end_next[write_next]  = 1'b1;
          write_next            = write_next + 2'd1;
          half_next             = 1'b0;
        end else begin
          end_next[write_next - 2'd1] = 1'b1;
        end
      end
      if (bm_release[0]) begin
        full_next[read_group] = 1'b0;
        read_next             = read_group + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    group_full  <= full_next;
    group_pair  <= pair_next;
    group_end   <= end_next;
    write_group <= write_next;
    write_half  <= half_next;
    read_group  <= read_next;
  end

  // line count from the reader's group, up to the first group that ends a frame,
  // with the first line of the writer's group where the count reaches it
  logic [3:0] model_lines;
  logic       model_eof;

  always_comb begin
    logic       walking;
    logic [1:0] group;
    model_lines = '0;
    model_eof   = 1'b0;
    walking     = 1'b1;
    for (int offset = 0; offset < 4; offset++) begin
      group = read_group + 2'(offset);
      if (walking & group_full[group]) begin
        model_lines = model_lines + (group_pair[group] ? 4'd2 : 4'd1);
        if (group_end[group]) begin
          model_eof = 1'b1;
          walking   = 1'b0;
        end
      end else begin
        if (walking & (group == write_group) & write_half) begin
          model_lines = model_lines + 4'd1;
        end
        walking = 1'b0;
      end
    end
  end

  // Answers lag the group state by answer_lag cycles. A lag of 3 shows an event
  // of the partition's output register 4 cycles after it was loaded, the most that
  // the interface (Buffer manager) allows. The lag may shrink at any rate but grow
  // by one a cycle, so the answers never step back to an older state.
  logic [3:0] lines_history [4];
  logic       eof_history [4];
  logic [1:0] lag_q;

  assign lines_history[0] = model_lines;
  assign eof_history[0]   = model_eof;

  always_ff @(posedge clk_core) begin
    for (int k = 1; k < 4; k++) begin
      lines_history[k] <= lines_history[k-1];
      eof_history[k]   <= eof_history[k-1];
    end
    lag_q <= answer_lag;
  end

  assign bm_lines = (ANSWERS == 2) ? lines_history[answer_lag] : free_lines;
  assign bm_eof   = (ANSWERS == 2) ? eof_history[answer_lag] : free_eof;

  // INPUT RULES
  // The width rule follows from the interface's Registers (LINE_WORDS is 1 to 128)
  // and Buffer manager sections. Lines held means a full group at the reader's
  // pointer, whose width was stored at its first line end, so the answer is that
  // frame's width once the top has taken every hold and release.

  always_comb begin
    if (ANSWERS == 2) begin
      assume (!writer_line_end | !group_full[write_group]);
      assume ((answer_lag <= lag_q + 2'd1) | (lag_q == 2'd3));
    end
    if (ANSWERS >= 1) begin
      if ((bm_lines != 4'd0) & !bm_hold & (recent_event == 5'd0)) begin
        assume ((bm_rd_width >= 8'd1) & (bm_rd_width <= 8'd128));
      end
    end
  end

  // LEMMAS
  // Each is a property of the original alone, proved in its own task and then
  // taken as an assumption by the comparison, which is then inductive.

  logic lemma;

  always_comb begin
    case (SURVIVOR)
      19: lemma = !original.line_go | !original.g_setup[2].below;
      25: lemma = !original.line_go | !original.g_setup[0].below;
      default: lemma = 1'b1;
    endcase
  end

  if (LEMMA) begin : g_lemma
    always_comb begin
      assert (lemma);
    end

    // LINE ACCOUNTING
    // Strengthens the lemmas of 19 and 25 for k-induction. The groups stay one run
    // of full groups from the model's reader pointer, which trails the engine's by
    // the releases still to reach the top. Once no hold or release has reached the
    // top for four cycles, an answer never counts more lines than the groups hold,
    // and one that ends the frame counts them exactly. The line after the one being
    // issued always lies in the run, and the last line of a frame is the run's last.
    if ((SURVIVOR == 19) | (SURVIVOR == 25)) begin : g_lines
      localparam logic [1:0] IDLE  = 2'd0;
      localparam logic [1:0] WAIT  = 2'd1;
      localparam logic [1:0] ISSUE = 2'd2;

      logic [1:0] state;
      logic [2:0] pending;    // releases that the group model has still to apply
      logic [4:0] position;   // line_offset counted from the model's reader pointer
      logic [4:0] lines;
      logic [1:0] span;

      assign state    = original.read_state;
      assign pending  = {1'b0, original.release_left} + {2'b00, bm_release[0]};
      assign position = {2'b00, original.line_offset} + {1'b0, pending, 1'b0};
      assign lines    = {1'b0, model_lines};
      assign span     = write_group - read_group;

      always_comb begin
        assert (state <= ISSUE);
        assert (!bm_hold | ((state == IDLE) & (original.answer_wait == 4'd8) & !bm_release[0] &
                            (original.release_left == 2'd0) & (original.line_offset == 3'd0) &
                            (original.read_group == 2'd0)));
        assert (!bm_release[0] | (original.answer_wait == 4'd5));
        for (int k = 0; k < 4; k++) begin
          assert (!recent_event[k] | (original.answer_wait >= 4'(4 - k)));
        end

        // group run
        assert (bm_hold | (read_group == original.read_group - 2'(pending)));
        assert (!write_half | !group_full[write_group]);
        for (int g = 0; g < 4; g++) begin
          assert (!group_full[g] | group_pair[g] | group_end[g]);
        end
        for (int d = 0; d < 4; d++) begin
          if (span != 2'd0) begin
            assert (group_full[read_group + 2'(d)] == (2'(d) < span));
          end else begin
            assert (group_full[read_group + 2'(d)] == group_full[read_group]);
          end
        end
        assert (!bm_release[0] | group_full[read_group]);

        // answers
        for (int k = 1; k < 4; k++) begin
          if ((recent_event & 5'((1 << k) - 1)) == 5'd0) begin
            assert (lines_history[k] <= model_lines);
            assert (!eof_history[k] | ((lines_history[k] == model_lines) & model_eof));
          end
        end
        if (recent_event[3:0] == 4'd0) begin
          assert (original.lines_q <= model_lines);
          assert (!original.eof_q | ((original.lines_q == model_lines) & model_eof));
        end

        // reader position
        assert (original.line_offset <= 3'd4);
        assert ((state != IDLE) | (original.line_offset == 3'd0));
        assert ((state != WAIT) | (original.line_offset <= 3'd3));
        assert ((state != ISSUE) | (original.line_offset != 3'd0));
        if (!bm_hold) begin
          if (state == IDLE) begin
            assert (pending <= 3'd3);
            assert ((pending == 3'd0) | (model_eof & ((lines == {1'b0, pending, 1'b0}) |
                                                      (lines + 5'd1 == {1'b0, pending, 1'b0}))));
          end else begin
            assert (pending <= 3'd1);
            assert ((pending == 3'd0) | (original.line_offset <= 3'd3));
            if ((state == ISSUE) & original.last_line) begin
              assert (model_eof & (lines == position));
            end else begin
              assert (lines >= position + 5'd1);
            end
          end
        end
      end
    end
  end else begin : g_compare
    always_comb begin
      assume (lemma);
    end

    // PORTS COMPARED
    // The top ignores every event of a port while its bm_hold is 1, bm_release included.
    always_comb begin
      assert (bank_req[0] == bank_req[1]);
      assert (queue_pop[0] == queue_pop[1]);
      assert (bm_hold | (bm_release[0] == bm_release[1]));
      assert (stat_parity[0] == stat_parity[1]);
      assert (column_valid[0] == column_valid[1]);
      assert (column_pixels[0] == column_pixels[1]);
      assert (column_first[0] == column_first[1]);
      assert (column_last[0] == column_last[1]);
      assert (column_outside[0] == column_outside[1]);
      assert (column_border_zero[0] == column_border_zero[1]);
      assert (column_frame_first[0] == column_frame_first[1]);
    end

    // STATE CORRESPONDENCE
    // Every register of the mutant equals its twin but the head of the line record,
    // which may differ while the record is empty and the stream is off.
    always_comb if (STRENGTHEN) begin
      assert (original.record_count <= 2'd2);
      assert (!original.stream_on | (original.record_count != 2'd0));
      assert (!original.line_ended | ((original.record_count != 2'd0) & !original.stream_on));

      assert (original.slot_q == mutant.slot_q);
      assert (original.ret_q == mutant.ret_q);
      assert (original.lines_q == mutant.lines_q);
      assert (original.eof_q == mutant.eof_q);
      assert (original.width_q == mutant.width_q);
      assert (original.border_q == mutant.border_q);
      assert (original.read_state == mutant.read_state);
      assert (original.frame_width == mutant.frame_width);
      assert (original.frame_last_word == mutant.frame_last_word);
      assert (original.frame_border == mutant.frame_border);
      assert (original.last_line == mutant.last_line);
      assert (original.line_offset == mutant.line_offset);
      assert (original.read_group == mutant.read_group);
      assert (original.release_left == mutant.release_left);
      assert (original.answer_wait == mutant.answer_wait);
      assert (original.bm_release == mutant.bm_release);
      assert (original.record_count == mutant.record_count);
      assert (original.record_next == mutant.record_next);
      assert ((original.record_count == 2'd0) | (original.record_head == mutant.record_head));
      assert (original.line_ended == mutant.line_ended);
      assert (original.stream_on == mutant.stream_on);
      assert (original.pixel_index == mutant.pixel_index);
      assert (original.column_word == mutant.column_word);
      assert (original.head_ptr == mutant.head_ptr);
      assert (original.row_done == mutant.row_done);
      assert (original.track_read == mutant.track_read);
      assert (original.track_rows == mutant.track_rows);
      assert (original.parity_error == mutant.parity_error);
      assert (original.stat_parity == mutant.stat_parity);
      assert (original.bank_req == mutant.bank_req);
      assert (original.column_valid == mutant.column_valid);
      assert (original.column_pixels == mutant.column_pixels);
      assert (original.column_first == mutant.column_first);
      assert (original.column_last == mutant.column_last);
      assert (original.column_outside == mutant.column_outside);
      assert (original.column_border_zero == mutant.column_border_zero);
      assert (original.column_frame_first == mutant.column_frame_first);
      for (int i = 0; i < 5; i++) begin
        assert (original.row_slot[i] == mutant.row_slot[i]);
        assert (original.row_next[i] == mutant.row_next[i]);
        assert (original.row_count[i] == mutant.row_count[i]);
        assert (original.row_filled[i] == mutant.row_filled[i]);
        assert (original.row_wptr[i] == mutant.row_wptr[i]);
      end
    end

    if (STRENGTHEN) begin : g_words
      for (genvar i = 0; i < 5; i++) begin : g_row
        for (genvar j = 0; j < RETURN_DEPTH; j++) begin : g_word
          always_comb begin
            assert (original.g_row[i].g_word[j].word_q == mutant.g_row[i].g_word[j].word_q);
            assert (original.g_row[i].g_word[j].u_gate_word.u_icg.enable_latched ==
                    mutant.g_row[i].g_word[j].u_gate_word.u_icg.enable_latched);
          end
        end
      end
    end
  end

endmodule
