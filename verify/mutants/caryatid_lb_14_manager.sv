// Buffer manager beside a mutant of it, on shared inputs, with each port's hold tied to the core reset as lb_port_reset ties it.
module caryatid_lb_14_manager (
  input  logic            clk,
  input  logic            rst_n,           // rst_manager_n, and rst_port_n of every port
  input  logic [7:0]      core_hold,       // constrained below
  input  logic [7:0]      bm_open,
  input  logic [7:0]      bm_close,
  input  logic [7:0]      bm_release,
  input  logic [7:0][7:0] bm_wr_width,
  input  logic [7:0][1:0] bm_wr_ctrl,
  input  logic [7:0]      line_end
);

  // PORT HOLDS
  // rst_port_n and rst_manager_n are copies of one register in lb_clock_root. lb_port_reset
  // registers the port's reset into core_rst and sets core_hold from it, so a reset in cycle t
  // holds every port from cycle t+2. Any other rise and fall of core_hold is left free.
  logic [1:0] reset_history = 2'b11;
  logic [7:0] bm_hold;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst_n};
    bm_hold <= core_hold;
  end

  always_comb begin
    if (!reset_history[1]) begin
      assume (core_hold == 8'hff);
    end
  end

  // DESIGN AND MUTANT
  logic [7:0]      design_grant;
  logic [7:0][3:0] design_lines;
  logic [7:0]      design_eof;
  logic [7:0][7:0] design_rd_width;
  logic [7:0][1:0] design_rd_ctrl;
  logic [7:0]      mutant_grant;
  logic [7:0][3:0] mutant_lines;
  logic [7:0]      mutant_eof;
  logic [7:0][7:0] mutant_rd_width;
  logic [7:0][1:0] mutant_rd_ctrl;

  lb_buffer_manager u_design (
    .clk, .rst_n, .bm_hold, .bm_open, .bm_close, .bm_release, .bm_wr_width, .bm_wr_ctrl, .line_end,
    .bm_grant (design_grant), .bm_lines (design_lines), .bm_eof (design_eof),
    .bm_rd_width (design_rd_width), .bm_rd_ctrl (design_rd_ctrl)
  );

  lb_buffer_manager_mutant u_mutant (
    .clk, .rst_n, .bm_hold, .bm_open, .bm_close, .bm_release, .bm_wr_width, .bm_wr_ctrl, .line_end,
    .bm_grant (mutant_grant), .bm_lines (mutant_lines), .bm_eof (mutant_eof),
    .bm_rd_width (mutant_rd_width), .bm_rd_ctrl (mutant_rd_ctrl)
  );

  // CHECKS
  // A port's answers must be equal once its core_hold has been 0 for seven cycles, and its
  // width and control bits also once it has sent no release for four cycles and holds
  // lines. caryatid_lb_14_reader.sv and caryatid_lb_14_writer.sv show that the port uses no
  // other answers.
  logic [5:0][7:0] hold_history;
  logic [5:0][7:0] release_history;

  always_ff @(posedge clk) begin
    hold_history <= {hold_history[4:0], core_hold};
    release_history <= {release_history[4:0], bm_release};
  end

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic usable;
    logic settled;

    always_comb begin
      usable = !core_hold[port];
      settled = !bm_release[port];
      for (int k = 0; k < 6; k++) begin
        usable &= !hold_history[k][port];
      end
      for (int k = 0; k < 3; k++) begin
        settled &= !release_history[k][port];
      end
    end

    always_comb begin
      if (usable) begin
        assert (design_grant[port] == mutant_grant[port]);
        assert (design_lines[port] == mutant_lines[port]);
        assert (design_eof[port] == mutant_eof[port]);
      end
      assert (!design_eof[port] || design_lines[port] != 4'd0);
      if (usable && settled && design_lines[port] != 4'd0) begin
        assert (design_rd_width[port] == mutant_rd_width[port]);
        assert (design_rd_ctrl[port] == mutant_rd_ctrl[port]);
      end
    end
  end

endmodule
