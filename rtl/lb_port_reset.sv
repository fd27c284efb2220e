// Reset handshake that holds both sides of the input FIFO around a reset of either clock domain.
module lb_port_reset (
  input  logic pix_clk,
  input  logic rst_pix_n,
  input  logic pix_wr_zero,
  input  logic pix_rd_zero,
  output logic wr_hold,
  output logic wr_clear,

  input  logic clk_core,
  input  logic rst_core_n,
  input  logic core_wr_zero,
  input  logic core_rd_zero,
  input  logic core_drop_zero,
  output logic core_hold,
  output logic rd_clear,
  output logic bm_hold
);

  // PIXEL SIDE

  logic pix_reset_n;
  logic rd_held_pix;
  logic wr_acked;
  logic wr_release;

  lb_sync #(.WIDTH(1)) u_sync_pix_reset (
    .clk (pix_clk),
    .d   (rst_pix_n),
    .q   (pix_reset_n)
  );

  lb_sync #(.WIDTH(1)) u_sync_rd_held (
    .clk (pix_clk),
    .d   (core_hold),
    .q   (rd_held_pix)
  );

  assign wr_clear   = wr_hold & rd_held_pix;
  assign wr_release = wr_acked & pix_reset_n & !rd_held_pix & pix_rd_zero & pix_wr_zero;

  always_ff @(posedge pix_clk) begin
    if (!pix_reset_n | rd_held_pix) begin
      wr_hold <= 1'b1;
    end else if (wr_release) begin
      wr_hold <= 1'b0;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (wr_release) begin
      wr_acked <= 1'b0;
    end else if (wr_clear) begin
      wr_acked <= 1'b1;
    end
  end

  // CORE SIDE

  logic core_rst;
  logic pix_reset_n_core;
  logic wr_held_core;
  logic rd_acked;
  logic core_release;

  always_ff @(posedge clk_core) begin
    core_rst <= !rst_core_n;
  end

  // The synchronized pixel reset is crossed again as it leaves its flop, so no gate sits on the crossing
  lb_sync #(.WIDTH(1)) u_sync_pix_rst_req (
    .clk (clk_core),
    .d   (pix_reset_n),
    .q   (pix_reset_n_core)
  );

  lb_sync #(.WIDTH(1)) u_sync_wr_held (
    .clk (clk_core),
    .d   (wr_hold),
    .q   (wr_held_core)
  );

  // The drop toggle is cleared with the write pointer but crosses on its own synchronizer.
  // Waiting for it to read zero keeps a late clear from looking like a lost beat.
  assign rd_clear     = core_hold & wr_held_core;
  assign core_release = rd_acked & !core_rst & pix_reset_n_core & core_wr_zero & core_rd_zero & core_drop_zero;

  always_ff @(posedge clk_core) begin
    if (core_rst | !pix_reset_n_core) begin
      core_hold <= 1'b1;
    end else if (core_release) begin
      core_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_release) begin
      rd_acked <= 1'b0;
    end else if (rd_clear) begin
      rd_acked <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    bm_hold <= core_hold;
  end

endmodule
