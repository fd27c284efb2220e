// Core clock root, with the core reset synchronizer and its distribution.
module lb_clock_root (
  input  logic       clk_isp,
  input  logic       clk_park,
  input  logic       clk_scan,
  input  logic       core_clk_sel,
  input  logic       test_mode,
  input  logic       rst_core_n,
  output logic       clk_core,
  output logic       stat_core_park,
  output logic [7:0] rst_port_n,      // one per partition
  output logic       rst_barrel_n,
  output logic       rst_manager_n
);

  // CLOCK
  logic clk_switched;
  logic park_on;

  lb_clock_switch u_switch (
    .clk_isp  (clk_isp),
    .clk_park (clk_park),
    .select   (core_clk_sel),
    .rst_n    (rst_core_n),
    .clk_out  (clk_switched),
    .park_on  (park_on)
  );

  lb_clock_mux u_scan_mux (
    .clk0    (clk_switched),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  // STATUS
  lb_sync u_sync_park (
    .clk (clk_core),
    .d   (park_on),
    .q   (stat_core_park)
  );

  // RESET
  logic reset_sync_n;
  logic reset_n_q;

  lb_sync u_sync_rst (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    reset_n_q <= reset_sync_n;
  end

  // The copies share one input, so they are kept apart from synthesis merging
  // to let each one be placed at its own loads.
  for (genvar port = 0; port < 8; port++) begin : g_port_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      rst_port_n[port] <= reset_n_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    rst_barrel_n <= reset_n_q;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    rst_manager_n <= reset_n_q;
  end

endmodule
