// Two-flop synchronizer built from kit flip-flops so that both stages stay adjacent and unmerged.
module lb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each DFFHQN inverts, so two stages give the input back true
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic stage1_qn;

    DFFHQNx1_ASAP7_75t_R u_stage1 (
      .CLK (clk),
      .D   (d[bit_index]),
      .QN  (stage1_qn)
    );

    DFFHQNx1_ASAP7_75t_R u_stage2 (
      .CLK (clk),
      .D   (stage1_qn),
      .QN  (q[bit_index])
    );
  end

endmodule
