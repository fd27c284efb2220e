// Two-entry skid buffer on the window stream with registered outputs.
module lb_skid (
  input  logic         clk_core,
  input  logic         core_hold,

  input  logic         in_valid,
  input  logic [301:0] in_data,      // {line end, frame start, window}
  output logic         in_ready,

  output logic         win_valid,
  output logic [299:0] win_data,
  output logic         win_frame_start,
  output logic         win_line_end,
  input  logic         win_ready
);

  logic [301:0] out_q;
  logic [301:0] spare_q;
  logic         spare_valid;
  logic         spare_free;
  logic         out_load;
  logic         take_in;

  // A window is taken on the edge where valid and ready are both high, so win_ready must
  // steer the output register in that same cycle. It drives only this load select.
  assign out_load = !win_valid | win_ready;
  assign take_in  = in_valid & spare_free;
  assign in_ready = spare_free;

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      win_valid   <= 1'b0;
      spare_valid <= 1'b0;
      spare_free  <= 1'b1;
    end else begin
      if (out_load) begin
        win_valid   <= spare_valid | take_in;
        spare_valid <= 1'b0;
      end else if (take_in) begin
        spare_valid <= 1'b1;
      end
      spare_free <= out_load | !(spare_valid | take_in);
    end
  end

  // window data
  always_ff @(posedge clk_core) begin
    if (out_load) begin
      out_q[299:0] <= spare_valid ? spare_q[299:0] : in_data[299:0];
    end
  end

  // window flags
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      out_q[301:300] <= '0;
    end else if (out_load) begin
      out_q[301:300] <= spare_valid ? spare_q[301:300] : in_data[301:300];
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_in & !out_load) begin
      spare_q <= in_data;
    end
  end

  assign win_data        = out_q[299:0];
  assign win_frame_start = out_q[300];
  assign win_line_end    = out_q[301];

endmodule
