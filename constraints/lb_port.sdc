# CLOCKS
# The clock on clk_core keeps the top's name, as in the FULL mode. The scan
# clocks of the SHIFT mode are added on both roots, so that placement and
# repair also see the shift paths and fix their hold.
create_clock -name clk_isp -period 888.9 [get_ports clk_core]
create_clock -name clk_scan_core -period 10000 -add [get_ports clk_core]
create_clock -name clk_pix -period 5000 [get_ports clk_pix]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# The forwarded window clock is left out here. A timing view written with a
# generated clock on win_clk relates win_clk to itself, and the top then
# loses the path from clk_core that its own window clocks need.

set_clock_uncertainty -setup 26.7 [get_clocks clk_isp*]
set_clock_uncertainty -setup 150 [get_clocks clk_pix]
set_clock_uncertainty -setup 300 [get_clocks clk_scan*]
set_clock_uncertainty -hold 10 [all_clocks]

# The top's scan mux and the pixel mux pass either the functional clocks or
# the scan clocks, never both, so paths between the two sets are not timed.
set_clock_groups -logically_exclusive -group [get_clocks {clk_isp clk_pix}] -group [get_clocks {clk_scan_core clk_scan}]

# MODE
# scan_mode and scan_en stay free here. The core clock has its FULL period.

# INTERFACES
set core_clock clk_isp
set pixel_clock clk_pix
# 2750 ps at the top's pins plus 50 ps of the top's buffer and wire
set camera_input_delay 2800
# win_ready is built with margin at the top's interface (flow only). On R22, the top on R21, the flow
# read win_ready at -14.7 ps setup at SS and -6.8 ps hold at FF, and on every port setup at SS plus hold
# at FF was below zero, so no top buffer could close both. Read on R22's extraction: the partitions'
# registers are clocked up to 16 ps before the top's reference register at SS and up to 9 ps after it
# at FF (their branches are mostly wire, the top's register tree mostly cells), and the clock root that
# the reference register and the partition pin share gets no reconvergence credit (38.1 ps at SS,
# 20.8 ps at FF), since the input delay counts from a reference pin. Inside the partition the path had
# +37.4 ps at SS and +34.5 ps of hold at FF against the budget. The margins make the flow shorten the
# setup path by at least 35 ps at SS and lengthen the shortest paths by about 15 ps at FF (the hold
# repair keeps CTS_HOLD_MARGIN_PS).
set ready_setup_margin 75
set ready_hold_margin 35
source constraints/lb_port.common.sdc

set scan_core_clock clk_scan_core
set scan_pixel_clock clk_scan
source constraints/lb_port.scan.sdc

# The scan enable switches only in test, on the core chains' scan clock.
set enable_outside [at_mean_arrival clk_scan_core]
set_input_delay {*}$enable_outside -max [expr {0.40 * 10000 + 50}] [get_ports scan_en]
set_input_delay {*}$enable_outside -min 0 [get_ports scan_en]
