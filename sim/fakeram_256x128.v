// Simulation model of the 256 x 128 platform SRAM with plain writes.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer     word;

  // An access whose enable, write enable or address is unknown may have
  // written any word, so the whole array and the read data become unknown.
  wire control_known = ((^{we_in, addr_in}) === 1'b0) || ((^{we_in, addr_in}) === 1'b1);

  always @(posedge clk) begin
    if ((ce_in === 1'b1) && control_known) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else if (ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule
