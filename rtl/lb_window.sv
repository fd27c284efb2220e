// 5x5 window array that shifts in one column per cycle and fills the left and right borders.
module lb_window (
  input  logic         clk_core,
  input  logic         core_hold,

  input  logic         column_valid,
  input  logic [59:0]  column_pixels,
  input  logic         column_first,
  input  logic         column_last,
  input  logic [4:0]   column_outside,
  input  logic         column_border_zero,
  input  logic         column_frame_first,
  output logic         column_ready,

  output logic         out_valid,
  output logic [299:0] out_data,
  output logic         out_frame_start,
  output logic         out_line_end,
  input  logic         out_ready
);

  logic       advance;
  logic       take;
  logic       take_first;
  logic       flush_step;
  logic [1:0] flush_left;      // border shifts still owed after the last column
  logic [1:0] column_count;    // columns of the line in the array, saturating at 3
  logic       line_zero;
  logic       line_top;

  assign advance      = !out_valid | out_ready;
  assign column_ready = advance & (flush_left == 2'd0);
  assign take         = column_valid & column_ready;
  assign take_first   = take & column_first;
  assign flush_step   = advance & (flush_left != 2'd0);

  // PIXEL ARRAY

  for (genvar r = 0; r < 5; r++) begin : g_row
    logic [11:0] incoming;

    // rows outside the frame read as zero in zero-border mode
    assign incoming = (column_border_zero & column_outside[r]) ? 12'd0 : column_pixels[12*r +: 12];

    for (genvar c = 0; c < 5; c++) begin : g_column
      logic [11:0] pixel_q;
      logic [11:0] shifted;
      logic [11:0] first_fill;

      if (c == 4) begin : g_newest
        assign shifted    = flush_step ? (line_zero ? 12'd0 : pixel_q) : incoming;
        assign first_fill = incoming;
      end else begin : g_older
        assign shifted    = g_column[c+1].pixel_q;
        assign first_fill = column_border_zero ? 12'd0 : incoming;
      end

      always_ff @(posedge clk_core) begin
        if (take_first) begin
          pixel_q <= first_fill;
        end else if (take | flush_step) begin
          pixel_q <= shifted;
        end
      end

      assign out_data[12*(5*r+c) +: 12] = pixel_q;
    end
  end

  // LINE CONTROL

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      out_valid       <= 1'b0;
      out_frame_start <= 1'b0;
      out_line_end    <= 1'b0;
      flush_left      <= '0;
      column_count    <= '0;
      line_zero       <= 1'b0;
      line_top        <= 1'b0;
    end else if (flush_step) begin
      out_valid       <= 1'b1;
      out_frame_start <= 1'b0;
      out_line_end    <= flush_left == 2'd1;
      flush_left      <= flush_left - 2'd1;
    end else if (take) begin
      if (column_first) begin
        out_valid       <= 1'b0;
        out_frame_start <= 1'b0;
        out_line_end    <= 1'b0;
        column_count    <= 2'd1;
        line_zero       <= column_border_zero;
        line_top        <= column_frame_first;
      end else begin
        out_valid       <= column_count >= 2'd2;
        out_frame_start <= (column_count == 2'd2) & line_top;
        out_line_end    <= 1'b0;
        if (column_count != 2'd3) begin
          column_count <= column_count + 2'd1;
        end
      end
      if (column_last) begin
        flush_left <= 2'd2;
      end
    end else if (advance) begin
      out_valid <= 1'b0;
    end
  end

endmodule
