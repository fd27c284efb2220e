// Glitch-free switch of the core clock between clk_isp and clk_park.
module lb_clock_switch (
  input  logic clk_isp,
  input  logic clk_park,
  input  logic select,    // 1 selects clk_park, asynchronous
  input  logic rst_n,     // asynchronous, low returns the switch to clk_isp
  output logic clk_out,
  output logic park_on
);

  // A reset that has lasted RESET_FORCE clk_isp cycles (8.9 ns at least)
  // clears the request at once. The park leg is stopped within 5.3 ns of the
  // reset falling and held off until PARK_HOLD clk_park cycles after it rises
  // (12 ns at least), so it is off before the request drops and stays off
  // until the park side has seen the request low.
  localparam int RESET_FORCE = 8;
  localparam int PARK_HOLD = 8;

  logic                   select_isp;
  logic                   reset_n_isp;
  logic                   park_on_isp;
  logic [RESET_FORCE-1:0] reset_age;       // one bit per cycle of reset
  logic                   target;          // requested leg, 1 for clk_park
  logic                   isp_enable;
  logic                   settled;
  logic                   reset_n_park;
  logic [PARK_HOLD-1:0]   reset_recent;    // reset seen in the last cycles
  logic                   target_park;
  logic                   isp_on_park;
  logic                   park_enable;

  // ISP DOMAIN
  lb_sync u_sync_select (
    .clk (clk_isp),
    .d   (select),
    .q   (select_isp)
  );

  lb_sync u_sync_reset (
    .clk (clk_isp),
    .d   (rst_n),
    .q   (reset_n_isp)
  );

  lb_sync u_sync_park (
    .clk (clk_isp),
    .d   (park_on),
    .q   (park_on_isp)
  );

  always_ff @(posedge clk_isp) begin
    reset_age <= {reset_age[RESET_FORCE-2:0], !reset_n_isp};
  end

  // The request moves only once both legs agree with it, so a select that
  // reverses during a switch waits and never enables both legs. A long reset
  // clears it regardless, which also resolves an unknown start state.
  assign settled = target ? (!isp_enable && park_on_isp) : (isp_enable && !park_on_isp);

  always_ff @(posedge clk_isp) begin
    if (&reset_age) begin
      target <= 1'b0;
    end
    else if (settled) begin
      target <= reset_n_isp && select_isp;
    end
  end

  // The isp leg stays on for at least two clk_isp cycles once enabled, which
  // is longer than a clk_park period, so the park side never misses it.
  always_ff @(posedge clk_isp) begin
    isp_enable <= !target && !park_on_isp;
  end

  // PARK DOMAIN
  lb_sync u_sync_reset_park (
    .clk (clk_park),
    .d   (rst_n),
    .q   (reset_n_park)
  );

  lb_sync u_sync_target (
    .clk (clk_park),
    .d   (target),
    .q   (target_park)
  );

  lb_sync u_sync_isp (
    .clk (clk_park),
    .d   (isp_enable),
    .q   (isp_on_park)
  );

  always_ff @(posedge clk_park) begin
    reset_recent <= {reset_recent[PARK_HOLD-2:0], !reset_n_park};
  end

  always_ff @(posedge clk_park) begin
    park_enable <= target_park && !isp_on_park && reset_n_park && !(|reset_recent);
  end

  assign park_on = park_enable;

  // GATED LEGS
  logic clk_isp_gated;
  logic clk_park_gated;

  lb_clock_gate u_gate_isp (
    .clk         (clk_isp),
    .enable      (isp_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_isp_gated)
  );

  lb_clock_gate u_gate_park (
    .clk         (clk_park),
    .enable      (park_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_park_gated)
  );

  lb_clock_or u_or (
    .clk_a   (clk_isp_gated),
    .clk_b   (clk_park_gated),
    .clk_out (clk_out)
  );

endmodule
