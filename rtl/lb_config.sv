// Register-write decoder on the FIFO output that passes image beats on to the writer.
module lb_config (
  input  logic        clk_core,
  input  logic        core_hold,

  input  logic        head_valid,
  input  logic [33:0] head_beat,
  output logic        head_pop,

  output logic        image_valid,
  output logic [27:0] image_beat,    // {frame_start, frame_end, line_start, line_end, data}
  input  logic        image_ready,

  output logic [7:0]  line_words,
  output logic [1:0]  control,
  output logic        clear_overrun,
  output logic        clear_parity
);

  localparam logic [5:0] DTYPE_CONFIG = 6'h30;
  localparam logic [7:0] ADDR_LINE_WORDS = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_CLEAR = 8'h03;

  logic        head_config;
  logic        config_write;
  logic [7:0]  write_address;
  logic [15:0] write_value;
  logic        width_legal;

  assign head_config   = head_beat[29:24] == DTYPE_CONFIG;
  assign config_write  = head_valid & head_config;
  assign image_valid   = head_valid & !head_config;
  assign image_beat    = {head_beat[33:30], head_beat[23:0]};
  assign head_pop      = config_write | (image_valid & image_ready);
  assign write_address = head_beat[23:16];
  assign write_value   = head_beat[15:0];
  assign width_legal   = (write_value != 16'd0) & (write_value <= 16'd128);

  // REGISTERS

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      line_words <= 8'd128;
      control    <= 2'b01;
    end else if (config_write) begin
      if ((write_address == ADDR_LINE_WORDS) & width_legal) begin
        line_words <= write_value[7:0];
      end
      if (write_address == ADDR_CONTROL) begin
        control <= write_value[1:0];
      end
    end
  end

  // clear pulses
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      clear_overrun <= 1'b0;
      clear_parity  <= 1'b0;
    end else begin
      clear_overrun <= config_write & (write_address == ADDR_CLEAR) & write_value[0];
      clear_parity  <= config_write & (write_address == ADDR_CLEAR) & write_value[1];
    end
  end

endmodule
