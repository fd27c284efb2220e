# CLOCKS
create_clock -name clk_isp -period 888.9 [get_ports clk_isp]
create_clock -name clk_park -period 1333.3 [get_ports clk_park]
for {set port 0} {$port < 8} {incr port} {
    create_clock -name clk_pix$port -period 5000 [get_ports clk_pix$port]
}
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# Each window clock is the core clock forwarded to its ISP pipe.
for {set port 0} {$port < 8} {incr port} {
    create_generated_clock -name clk_isp_win$port -source [get_ports clk_isp] -divide_by 1 [get_ports win${port}_clk]
}

set_clock_uncertainty -setup 26.7 [get_clocks clk_isp*]
set_clock_uncertainty -setup 40 [get_clocks clk_park]
set_clock_uncertainty -setup 150 [get_clocks clk_pix*]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [all_clocks]

# test_mode is left free here, so clk_scan shares the core and pixel trees
# with the functional clocks. The root and pixel muxes pass only one of them
# at a time, so paths between the two sides are not timed.
set_clock_groups -logically_exclusive -group [get_clocks {clk_isp clk_park clk_pix*}] -group [get_clocks clk_scan]

# MODE
# The park leg stays gated off as in FULL, so only clk_isp reaches the core tree.
set_case_analysis 0 [get_pins u_clock_root.u_switch.u_gate_park.u_icg/ENA]

# test_mode and scan_en stay free, so that placement and repair also see the
# shift paths and fix their hold.

# INTERFACES
set core_clock clk_isp
set camera_clocks {clk_pix0 clk_pix1 clk_pix2 clk_pix3 clk_pix4 clk_pix5 clk_pix6 clk_pix7}
set camera_input_delay 2750
source constraints/caryatid_lb.common.sdc

set scan_core_clock clk_scan
set scan_pixel_clocks [lrepeat 8 clk_scan]
source constraints/caryatid_lb.scan.sdc

# The scan enable switches only in test, on clk_scan.
set enable_outside [at_mean_arrival clk_scan]
set_input_delay {*}$enable_outside -max [expr {0.40 * 10000}] [get_ports scan_en]
set_input_delay {*}$enable_outside -min 0 [get_ports scan_en]
