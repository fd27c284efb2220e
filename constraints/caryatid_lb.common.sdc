# PROPAGATION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The platform SRAM has only a typical view, so it is derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SLEW
# The partitions' timing views carry no slew limit on their pins, so the library's 320 ps is set on
# the whole design. Without it a bank return net reached a partition pin at 1.2 ns in R18.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks $core_clock] period]
set core_outside [at_mean_arrival $core_clock]

# camera inputs
for {set port 0} {$port < 8} {incr port} {
    set camera_outside [at_mean_arrival [lindex $camera_clocks $port]]
    set camera_inputs [get_ports cam${port}_*]
    set_input_delay {*}$camera_outside -max $camera_input_delay $camera_inputs
    set_input_delay {*}$camera_outside -min 0 $camera_inputs
}

# window streams and status
# The ISP pipes abut the block and take 40% of the core period.
set window_delay [expr {0.40 * $core_period}]
set window_outputs [get_ports {win*_valid win*_data* win*_frame_start win*_line_end stat_*}]
set_output_delay {*}$core_outside -max $window_delay $window_outputs
set_output_delay {*}$core_outside -min 0 $window_outputs
set_input_delay {*}$core_outside -max $window_delay [get_ports win*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports win*_ready]

# ASYNCHRONOUS INPUTS
# The select and the core reset have no clock of their own and enter two-flop
# synchronizers in the clock root, so their first stages are bounded by one
# clk_isp period instead of a clocked budget.
set root_inputs [get_ports {core_clk_sel rst_core_n}]
set root_first_stages [get_pins u_clock_root*u_sync_*.g_bit*.u_stage1/D]
set_max_delay 888.9 -ignore_clock_latency -from $root_inputs -to $root_first_stages
set_false_path -hold -from $root_inputs -to $root_first_stages

# Each camera reset is synchronized inside its partition, so the top bounds
# its wire to the partition pin by one clk_isp period.
set_max_delay 888.9 -ignore_clock_latency -to [get_pins u_port*/rst_pix_n]
set_false_path -hold -to [get_pins u_port*/rst_pix_n]

# CLOCK SWITCH CROSSINGS
# The request and the enables of the two legs cross between clk_isp and
# clk_park through two-flop synchronizers.
set switch_clocks [get_clocks {clk_isp clk_park}]
set switch_first_stages [get_pins u_clock_root.u_switch.u_sync_*.g_bit*.u_stage1/D]
set_max_delay 888.9 -ignore_clock_latency -from $switch_clocks -to $switch_first_stages
set_false_path -hold -from $switch_clocks -to $switch_first_stages

# STATUS CROSSING
set status_first_stage [get_pins u_clock_root.u_sync_park.g_bit*.u_stage1/D]
if {$core_clock ne "clk_park"} {
    # The park state crosses into the core domain through a synchronizer for
    # stat_core_park. In PARK it is on the core clock already and is timed
    # as a plain path.
    set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_park] -to $status_first_stage
    set_false_path -hold -from [get_clocks clk_park] -to $status_first_stage
}
