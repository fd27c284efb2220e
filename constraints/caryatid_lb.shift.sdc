# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# The switch keeps running on its own clocks while the core shifts.
create_clock -name clk_isp -period 888.9 [get_ports clk_isp]
create_clock -name clk_park -period 1333.3 [get_ports clk_park]
for {set port 0} {$port < 8} {incr port} {
    create_clock -name clk_pix$port -period 5000 [get_ports clk_pix$port]
}

# Each window clock is the core clock forwarded to its ISP pipe.
for {set port 0} {$port < 8} {incr port} {
    create_generated_clock -name clk_scan_win$port -source [get_ports clk_scan] -divide_by 1 [get_ports win${port}_clk]
}

set_clock_uncertainty -setup 300 [get_clocks clk_scan*]
set_clock_uncertainty -setup 26.7 [get_clocks clk_isp]
set_clock_uncertainty -setup 40 [get_clocks clk_park]
set_clock_uncertainty -setup 150 [get_clocks clk_pix*]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Every register but those of the clock switch shifts on clk_scan.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The partitions' views are written with test_mode free, so they time the pixel
# roots on both clk_pix and clk_scan. The mux inside each partition passes
# clk_scan alone in this mode, so the views' arcs from clk_pix are taken
# out. A partition that flat timing reads as a netlist keeps its mux instead.
foreach partition [get_cells u_port*] {
    if {[get_property $partition is_hierarchical]} continue
    # arcs that the partition's mux leaves without a clock in this mode
    set_disable_timing -from clk_pix $partition
}

# INTERFACES
# The pixel registers shift on clk_scan, so the camera inputs are budgeted on it,
# at 40% of its period, as in the partition's own SHIFT constraints.
set core_clock clk_scan
set camera_clocks [lrepeat 8 clk_scan]
set camera_input_delay [expr {0.40 * 10000}]
source constraints/caryatid_lb.common.sdc

set scan_core_clock clk_scan
set scan_pixel_clocks [lrepeat 8 clk_scan]
source constraints/caryatid_lb.scan.sdc
