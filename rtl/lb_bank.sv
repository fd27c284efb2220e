// One bank of 1,024 words in four SRAMs, with its read mux.
module lb_bank (
  input  logic         clk,
  input  logic         valid,
  input  logic         write,
  input  logic [9:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // SRAM SELECT
  logic [3:0] enable;

  assign enable[0] = valid && (addr[9:8] == 2'd0);
  assign enable[1] = valid && (addr[9:8] == 2'd1);
  assign enable[2] = valid && (addr[9:8] == 2'd2);
  assign enable[3] = valid && (addr[9:8] == 2'd3);

  // SRAMS
  logic [3:0][127:0] sram_rdata;

  lb_sram u_sram0 (
    .clk   (clk),
    .ce    (enable[0]),
    .we    (write),
    .addr  (addr[7:0]),
    .wdata (wdata),
    .rdata (sram_rdata[0])
  );

  lb_sram u_sram1 (
    .clk   (clk),
    .ce    (enable[1]),
    .we    (write),
    .addr  (addr[7:0]),
    .wdata (wdata),
    .rdata (sram_rdata[1])
  );

  lb_sram u_sram2 (
    .clk   (clk),
    .ce    (enable[2]),
    .we    (write),
    .addr  (addr[7:0]),
    .wdata (wdata),
    .rdata (sram_rdata[2])
  );

  lb_sram u_sram3 (
    .clk   (clk),
    .ce    (enable[3]),
    .we    (write),
    .addr  (addr[7:0]),
    .wdata (wdata),
    .rdata (sram_rdata[3])
  );

  // READ MUX
  // Only the select is registered, on the SRAM's own edge, so the read data
  // reach the return register in the cycle after the access.
  logic [1:0] read_select;

  always_ff @(posedge clk) begin
    if (valid) begin
      read_select <= addr[9:8];
    end
  end

  assign rdata = sram_rdata[read_select];

endmodule
