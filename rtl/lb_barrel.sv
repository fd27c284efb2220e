// Slot-rotated request and return network between the eight ports and the eight banks.
module lb_barrel (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0][137:0]    bank_req,     // by port
  output logic [7:0][127:0]    bank_ret,     // by port
  output logic [7:0][2:0]      bank_slot,    // by port
  output logic [7:0]           line_end,     // by port, to the buffer manager
  output logic [7:0]           bank_valid,   // by bank
  output logic [7:0]           bank_write,
  output logic [7:0][9:0]      bank_addr,
  output logic [7:0][127:0]    bank_wdata,
  input  logic [7:0][127:0]    bank_rdata
);

  // SLOT COUNTERS
  // Every copy counts the slot of the bank access, at its own offset. The copies
  // are kept one per barrel position to limit the fanout of each select bit. The
  // request copies run one slot ahead because the request barrel turns in the
  // cycle before the access, and the return copies two behind because the return
  // barrel turns two cycles after it. The port copies run three ahead because a
  // request leaves the partition two cycles before its access and the partition
  // registers the slot.
  // Each port has four return copies, one per 32 bits, because their selects
  // start cycle 4 in series with the data. Each copy is a counter of its own,
  // which synthesis does not merge.
  logic [7:0][2:0]      request_slot;   // by bank
  logic [7:0][3:0][2:0] return_slot;    // by port and 32-bit quarter
  logic [7:0][2:0]      port_slot;      // by port

  for (genvar index = 0; index < 8; index++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_slot[index] <= 3'd1;
        port_slot[index] <= 3'd3;
      end
      else begin
        request_slot[index] <= request_slot[index] + 3'd1;
        port_slot[index] <= port_slot[index] + 3'd1;
      end
    end

    for (genvar copy = 0; copy < 4; copy++) begin : g_return
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          return_slot[index][copy] <= 3'd6;
        end
        else begin
          return_slot[index][copy] <= return_slot[index][copy] + 3'd1;
        end
      end
    end
  end

  assign bank_slot = port_slot;

  // LINE END REGISTERS
  for (genvar port = 0; port < 8; port++) begin : g_line_end
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_end[port] <= 1'b0;
      end
      else begin
        line_end[port] <= bank_req[port][137] && bank_req[port][135];
      end
    end
  end

  // REQUEST BARREL
  // Bank b takes port (b - s) mod 8 through three rotate levels.
  logic [7:0][136:0] request_level0;
  logic [7:0][136:0] request_level1;
  logic [7:0][136:0] request_level2;
  logic [7:0][136:0] request_level3;
  logic [7:0][2:0]   request_port;

  for (genvar position = 0; position < 8; position++) begin : g_request
    localparam int FROM1 = (position + 7) % 8;
    localparam int FROM2 = (position + 6) % 8;
    localparam int FROM4 = (position + 4) % 8;

    assign request_level0[position] = {bank_req[position][137:136], bank_req[position][134:0]};
    assign request_level1[position] = request_slot[position][0] ? request_level0[FROM1] : request_level0[position];
    assign request_level2[position] = request_slot[position][1] ? request_level1[FROM2] : request_level1[position];
    assign request_level3[position] = request_slot[position][2] ? request_level2[FROM4] : request_level2[position];

    assign request_port[position] = 3'(position) - request_slot[position];
  end

  // REQUEST REGISTERS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[bank] <= 1'b0;
      end
      else begin
        bank_valid[bank] <= request_level3[bank][136];
      end
    end

    always_ff @(posedge clk) begin
      bank_write[bank] <= request_level3[bank][135];
      bank_addr[bank] <= {request_port[bank], request_level3[bank][134:128]};
      bank_wdata[bank] <= request_level3[bank][127:0];
    end
  end

  // RETURN REGISTERS
  logic [7:0][127:0] return_data;   // by bank

  always_ff @(posedge clk) begin
    return_data <= bank_rdata;
  end

  // RETURN BARREL
  // Port p takes bank (p + s) mod 8, with the slot of the access two cycles before.
  logic [7:0][127:0] return_level1;
  logic [7:0][127:0] return_level2;
  logic [7:0][127:0] return_level3;

  for (genvar position = 0; position < 8; position++) begin : g_return
    localparam int FROM1 = (position + 1) % 8;
    localparam int FROM2 = (position + 2) % 8;
    localparam int FROM4 = (position + 4) % 8;

    for (genvar copy = 0; copy < 4; copy++) begin : g_quarter
      localparam int LOW = 32 * copy;

      assign return_level1[position][LOW +: 32] = return_slot[position][copy][0] ? return_data[FROM1][LOW +: 32] : return_data[position][LOW +: 32];
      assign return_level2[position][LOW +: 32] = return_slot[position][copy][1] ? return_level1[FROM2][LOW +: 32] : return_level1[position][LOW +: 32];
      assign return_level3[position][LOW +: 32] = return_slot[position][copy][2] ? return_level2[FROM4][LOW +: 32] : return_level2[position][LOW +: 32];
    end
  end

  assign bank_ret = return_level3;

endmodule
