# CLOCKS
# The top's scan mux puts clk_scan on clk_core, and the pixel mux takes it
# from the clk_scan port. The two arrive through different roots with no
# known phase between them, so each port has its own clock.
create_clock -name clk_scan_core -period 10000 [get_ports clk_core]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# The window clock is the core clock forwarded to the ISP pipe.
create_generated_clock -name clk_scan_core_win -source [get_ports clk_core] -divide_by 1 [get_ports win_clk]

set_clock_uncertainty -setup 300 [get_clocks clk_scan*]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Every register shifts, and the pixel mux passes clk_scan.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# INTERFACES
set core_clock clk_scan_core
set pixel_clock clk_scan
# 40% of clk_scan at the top's pins plus 50 ps of the top's buffer and wire
set camera_input_delay [expr {0.40 * 10000 + 50}]
source constraints/lb_port.common.sdc

set scan_core_clock clk_scan_core
set scan_pixel_clock clk_scan
source constraints/lb_port.scan.sdc
