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
  // Every copy counts the same slot. The request and return copies are kept
  // one per barrel position to limit the fanout of each select bit, and the
  // port copies run three slots ahead because a request leaves the partition
  // two cycles before its barrel cycle and the partition registers the slot.
  logic [7:0][2:0] request_slot;   // by bank
  logic [7:0][2:0] return_slot;    // by port
  logic [7:0][2:0] port_slot;      // by port

  for (genvar index = 0; index < 8; index++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_slot[index] <= 3'd0;
        port_slot[index] <= 3'd3;
      end
      else begin
        request_slot[index] <= request_slot[index] + 3'd1;
        port_slot[index] <= port_slot[index] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_slot <= request_slot;
  end

  assign bank_slot = port_slot;

  // REQUEST REGISTERS
  logic [7:0]        request_valid;
  logic [7:0]        request_write;
  logic [7:0]        request_line_end;
  logic [7:0][6:0]   request_addr;
  logic [7:0][127:0] request_data;

  for (genvar port = 0; port < 8; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid[port] <= 1'b0;
      end
      else begin
        request_valid[port] <= bank_req[port][137];
      end
    end

    always_ff @(posedge clk) begin
      request_write[port] <= bank_req[port][136];
      request_line_end[port] <= bank_req[port][135];
      request_addr[port] <= bank_req[port][134:128];
      request_data[port] <= bank_req[port][127:0];
    end
  end

  assign line_end = request_valid & request_line_end;

  // REQUEST BARREL
  // Bank b takes port (b - s) mod 8 through three rotate levels.
  logic [7:0][136:0] request_level0;
  logic [7:0][136:0] request_level1;
  logic [7:0][136:0] request_level2;
  logic [7:0][136:0] request_level3;

  for (genvar position = 0; position < 8; position++) begin : g_request
    localparam int FROM1 = (position + 7) % 8;
    localparam int FROM2 = (position + 6) % 8;
    localparam int FROM4 = (position + 4) % 8;

    logic [2:0] port;

    assign request_level0[position] = {request_valid[position], request_write[position], request_addr[position], request_data[position]};
    assign request_level1[position] = request_slot[position][0] ? request_level0[FROM1] : request_level0[position];
    assign request_level2[position] = request_slot[position][1] ? request_level1[FROM2] : request_level1[position];
    assign request_level3[position] = request_slot[position][2] ? request_level2[FROM4] : request_level2[position];

    assign port = 3'(position) - request_slot[position];

    assign bank_valid[position] = request_level3[position][136];
    assign bank_write[position] = request_level3[position][135];
    assign bank_addr[position] = {port, request_level3[position][134:128]};
    assign bank_wdata[position] = request_level3[position][127:0];
  end

  // RETURN BARREL
  // Port p takes bank (p + s) mod 8, with the slot of the cycle before.
  logic [7:0][127:0] return_level1;
  logic [7:0][127:0] return_level2;
  logic [7:0][127:0] return_level3;

  for (genvar position = 0; position < 8; position++) begin : g_return
    localparam int FROM1 = (position + 1) % 8;
    localparam int FROM2 = (position + 2) % 8;
    localparam int FROM4 = (position + 4) % 8;

    assign return_level1[position] = return_slot[position][0] ? bank_rdata[FROM1] : bank_rdata[position];
    assign return_level2[position] = return_slot[position][1] ? return_level1[FROM2] : return_level1[position];
    assign return_level3[position] = return_slot[position][2] ? return_level2[FROM4] : return_level2[position];
  end

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    bank_ret <= return_level3;
  end

endmodule
