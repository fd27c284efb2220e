// Line group bookkeeping of the eight cameras.
module lb_buffer_manager (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      bm_hold,
  input  logic [7:0]      bm_open,
  input  logic [7:0]      bm_close,
  input  logic [7:0]      bm_release,
  input  logic [7:0][7:0] bm_wr_width,
  input  logic [7:0][1:0] bm_wr_ctrl,
  input  logic [7:0]      line_end,       // from the request registers
  output logic [7:0]      bm_grant,
  output logic [7:0][3:0] bm_lines,
  output logic [7:0]      bm_eof,
  output logic [7:0][7:0] bm_rd_width,
  output logic [7:0][1:0] bm_rd_ctrl
);

  for (genvar port = 0; port < 8; port++) begin : g_camera

    // ENTRY REGISTERS
    logic       hold;
    logic       open;
    logic       close;
    logic       release_group;
    logic [7:0] open_width;
    logic [1:0] open_ctrl;
    logic       line_done;

    assign line_done = line_end[port];

    always_ff @(posedge clk) begin
      hold <= bm_hold[port];
      open <= bm_open[port];
      close <= bm_close[port];
      release_group <= bm_release[port];
      open_width <= bm_wr_width[port];
      open_ctrl <= bm_wr_ctrl[port];
    end

    // GROUP STATE
    logic [3:0]      full;
    logic [3:0]      two_lines;
    logic [3:0]      frame_end;
    logic [3:0][7:0] group_width;
    logic [3:0][1:0] group_ctrl;
    logic [1:0]      write_pointer;
    logic            write_lines;     // lines already in the writer's group
    logic [1:0]      read_pointer;
    logic [7:0]      frame_width;     // values of the writer's open frame
    logic [1:0]      frame_ctrl;

    logic [3:0] full_next;
    logic [3:0] two_lines_next;
    logic [3:0] frame_end_next;
    logic [1:0] write_pointer_next;
    logic       write_lines_next;
    logic [1:0] read_pointer_next;

    // A hold overrides every other event. Otherwise the events of one cycle
    // are taken in the order line end, close, release.
    always_comb begin
      full_next = full;
      two_lines_next = two_lines;
      frame_end_next = frame_end;
      write_pointer_next = write_pointer;
      write_lines_next = write_lines;
      read_pointer_next = read_pointer;

      if (hold) begin
        full_next = 4'd0;
        write_pointer_next = 2'd0;
        write_lines_next = 1'b0;
        read_pointer_next = 2'd0;
      end
      else begin
        if (line_done) begin
          if (write_lines) begin
            full_next[write_pointer] = 1'b1;
            two_lines_next[write_pointer] = 1'b1;
            frame_end_next[write_pointer] = 1'b0;
            write_pointer_next = write_pointer + 2'd1;
            write_lines_next = 1'b0;
          end
          else begin
            write_lines_next = 1'b1;
          end
        end

        if (close) begin
          if (write_lines_next) begin
            full_next[write_pointer_next] = 1'b1;
            two_lines_next[write_pointer_next] = 1'b0;
            frame_end_next[write_pointer_next] = 1'b1;
            write_pointer_next = write_pointer_next + 2'd1;
            write_lines_next = 1'b0;
          end
          else begin
            frame_end_next[write_pointer_next - 2'd1] = 1'b1;
          end
        end

        if (release_group) begin
          full_next[read_pointer] = 1'b0;
          read_pointer_next = read_pointer + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 4'd0;
        write_pointer <= 2'd0;
        write_lines <= 1'b0;
        read_pointer <= 2'd0;
      end
      else begin
        full <= full_next;
        write_pointer <= write_pointer_next;
        write_lines <= write_lines_next;
        read_pointer <= read_pointer_next;
      end
    end

    always_ff @(posedge clk) begin
      two_lines <= two_lines_next;
      frame_end <= frame_end_next;
    end

    // A line end of the same cycle still belongs to the frame before an open.
    always_ff @(posedge clk) begin
      if (line_done && !hold) begin
        group_width[write_pointer] <= frame_width;
        group_ctrl[write_pointer] <= frame_ctrl;
      end
    end

    always_ff @(posedge clk) begin
      if (open && !hold) begin
        frame_width <= open_width;
        frame_ctrl <= open_ctrl;
      end
    end

    // READER VIEW
    // The groups are registered in reader order so that the line count below
    // starts from registers.
    logic [3:0] view_full;
    logic [3:0] view_two_lines;
    logic [3:0] view_frame_end;
    logic [3:0] view_first_line;    // the writer's group with its first line written

    always_ff @(posedge clk) begin
      for (int offset = 0; offset < 4; offset++) begin
        view_full[offset] <= full[read_pointer + 2'(offset)];
        view_two_lines[offset] <= two_lines[read_pointer + 2'(offset)];
        view_frame_end[offset] <= frame_end[read_pointer + 2'(offset)];
        view_first_line[offset] <= write_lines && (read_pointer + 2'(offset) == write_pointer);
      end
    end

    always_ff @(posedge clk) begin
      bm_grant[port] <= !full[write_pointer];
      bm_rd_width[port] <= group_width[read_pointer];
      bm_rd_ctrl[port] <= group_ctrl[read_pointer];
    end

    // LINE COUNT
    // A line counts as soon as it is written, so that the reader can reach the
    // last lines of a tall frame before the writer closes the frame's last group.
    logic [3:0] lines;
    logic       lines_end_frame;
    logic       walking;

    always_comb begin
      lines = 4'd0;
      lines_end_frame = 1'b0;
      walking = 1'b1;
      for (int offset = 0; offset < 4; offset++) begin
        if (walking && view_full[offset]) begin
          lines = lines + (view_two_lines[offset] ? 4'd2 : 4'd1);
          if (view_frame_end[offset]) begin
            lines_end_frame = 1'b1;
            walking = 1'b0;
          end
        end
        else begin
          if (walking && view_first_line[offset]) begin
            lines = lines + 4'd1;
          end
          walking = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      bm_lines[port] <= lines;
      bm_eof[port] <= lines_end_frame;
    end
  end

endmodule
