# CLOCKS
create_clock -name clk_isp -period 888.9 [get_ports clk_isp]
create_clock -name clk_park -period 1333.3 [get_ports clk_park]
for {set port 0} {$port < 8} {incr port} {
    create_clock -name clk_pix$port -period 5000 [get_ports clk_pix$port]
}

# The partitions' views time their pixel roots on clk_scan as well, so the
# scan clock is defined in every mode. The root's scan mux blocks it here.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# Each window clock is the core clock forwarded to its ISP pipe.
for {set port 0} {$port < 8} {incr port} {
    create_generated_clock -name clk_park_win$port -source [get_ports clk_park] -divide_by 1 [get_ports win${port}_clk]
}

set_clock_uncertainty -setup 26.7 [get_clocks clk_isp]
set_clock_uncertainty -setup 40 [get_clocks clk_park*]
set_clock_uncertainty -setup 150 [get_clocks clk_pix*]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Test logic is off in functional modes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The isp leg stays gated off in PARK, so only clk_park reaches the core tree.
# The isp side of the switch still runs on clk_isp.
set_case_analysis 0 [get_pins u_clock_root.u_switch.u_gate_isp.u_icg/ENA]

# The partitions' views are written with test_mode free, so they time the pixel
# roots on both clk_pix and clk_scan. The mux inside each partition passes
# clk_pix alone in this mode, so the views' arcs from clk_scan are taken
# out. A partition that flat timing reads as a netlist keeps its mux instead.
foreach partition [get_cells u_port*] {
    if {[get_property $partition is_hierarchical]} continue
    # arcs that the partition's mux leaves without a clock in this mode
    set_disable_timing -from clk_scan $partition
}

# INTERFACES
set core_clock clk_park
set camera_clocks {clk_pix0 clk_pix1 clk_pix2 clk_pix3 clk_pix4 clk_pix5 clk_pix6 clk_pix7}
set camera_input_delay 2750
source constraints/caryatid_lb.common.sdc

set scan_core_clock clk_park
set scan_pixel_clocks $camera_clocks
source constraints/caryatid_lb.scan.sdc

# STATUS SYNCHRONIZER IN PARK
# u_sync_park's first stage is clocked by clk_park through the core tree, about
# half a nanosecond after the switch's park_on register on clk_park's own leg,
# so it may take park_on one edge early. That only shortens stat_core_park's
# latency by one cycle: the synchronizer's output is read by nothing else, and
# the top bench checks that stat_core_park follows core_clk_sel within 20 ns
# and holds its value while the core runs on either clock (select_clock and the
# win0_clk period check in tb/caryatid_lb_tb.sv). Setup stays timed.
set_false_path -hold -from [get_clocks clk_park] -to [get_pins u_clock_root.u_sync_park.g_bit*.u_stage1/D]
