kind = "block"
kit = "asap7"
cells = 36000                    # twice the top's own estimate of 18,000 instances

[limits]
ir_drop_pct = 2.0                # the top's share of 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0   # per SRAM macro at 1.125 GHz

[timing]
max_delay_ns = 0.8889            # crossings and asynchronous inputs: one clk_isp period at most

# CLOCKS
[[timing.clock]]
name = ["clk_isp*"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["clk_park*"]
period_ns = 1.3333
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_pix*"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["clk_scan*"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = ["cam*"]
modes = ["full", "park"]
input_ns = [0.0, 2.75]

[[timing.port]]
name = ["win*", "stat*"]
modes = ["full", "park"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_window_rate_pct"
min = 100.0

# OUTLINE
# Fixed at RTL freeze: 564.2 x 353.4 um at 1.6:1 from 46% starting utilization, 1% for the grid.
[[goal]]
figure = "die_area_um2"
max = 201400.0
