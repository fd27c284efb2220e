kind = "block"
kit = "asap7"
cells = 44000                    # twice the partition's estimate of 22,000 instances

[limits]
ir_drop_pct = 1.0                # the partition's share of 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.8889            # crossings and asynchronous inputs: one clk_isp period at most

# CORE CLOCK PORT, BY MODE
[[timing.clock]]
name = ["clk_core"]
modes = ["full"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["clk_core"]
modes = ["park"]
period_ns = 1.3333
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# CLOCKS BY NAME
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

# OUTLINE
# Fixed at RTL freeze: 122.9 x 42.7 um from 58% starting utilization, 1% for the grid.
[[goal]]
figure = "die_area_um2"
max = 5300.0
