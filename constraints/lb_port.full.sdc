# CLOCKS
# The clock on clk_core keeps the top's name for the mode, so that its
# forwarded copy matches the top's clk_isp limits.
create_clock -name clk_isp -period 888.9 [get_ports clk_core]
create_clock -name clk_pix -period 5000 [get_ports clk_pix]

# The window clock is the core clock forwarded to the ISP pipe.
create_generated_clock -name clk_isp_win -source [get_ports clk_core] -divide_by 1 [get_ports win_clk]

set_clock_uncertainty -setup 26.7 [get_clocks clk_isp*]
set_clock_uncertainty -setup 150 [get_clocks clk_pix]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Test logic is off in functional modes, so the pixel mux passes clk_pix.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# INTERFACES
set core_clock clk_isp
set pixel_clock clk_pix
# 2750 ps at the top's pins plus 50 ps of the top's buffer and wire
set camera_input_delay 2800
source constraints/lb_port.common.sdc

set scan_core_clock clk_isp
set scan_pixel_clock clk_pix
source constraints/lb_port.scan.sdc
