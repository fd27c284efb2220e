# PROPAGATION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks $core_clock] period]
set core_outside [at_mean_arrival $core_clock]

# camera inputs
set camera_outside [at_mean_arrival $pixel_clock]
set_input_delay {*}$camera_outside -max $camera_input_delay [get_ports cam_*]
set_input_delay {*}$camera_outside -min 0 [get_ports cam_*]

# window stream and status
# the top's 40% of the core period plus 50 ps of its buffer and wire
set window_delay [expr {0.40 * $core_period + 50}]
set window_outputs [get_ports {win_valid win_data* win_frame_start win_line_end stat_*}]
set_output_delay {*}$core_outside -max $window_delay $window_outputs
set_output_delay {*}$core_outside -min 0 $window_outputs
# The flow SDC may set ready_setup_margin and ready_hold_margin (ps) to build win_ready with margin at
# the top's interface; the modes' SDC leave both at 0, so sign-off judges the budget itself.
if {![info exists ready_setup_margin]} { set ready_setup_margin 0 }
if {![info exists ready_hold_margin]} { set ready_hold_margin 0 }
set_input_delay {*}$core_outside -max [expr {$window_delay + $ready_setup_margin}] [get_ports win_ready]
set_input_delay {*}$core_outside -min [expr {-$ready_hold_margin}] [get_ports win_ready]

# bank and buffer manager
# the partition keeps 30% of the core period, the top's wire, barrel and registers 70%
set bank_delay [expr {0.70 * $core_period}]
set bank_outputs [get_ports {bank_req* bm_hold bm_open bm_close bm_release bm_wr_width* bm_wr_ctrl*}]
set bank_inputs [get_ports {bank_slot* bm_grant bm_lines* bm_eof bm_rd_width* bm_rd_ctrl*}]
set_output_delay {*}$core_outside -max $bank_delay $bank_outputs
set_output_delay {*}$core_outside -min 0 $bank_outputs
set_input_delay {*}$core_outside -max $bank_delay $bank_inputs
set_input_delay {*}$core_outside -min 0 $bank_inputs
# The top registers the return word before its barrel, so bank_ret changes no earlier than those
# registers' clock-to-output and the barrel after the mean clock arrival: at least 40 ps in every mode
# (R20's finals at FF: 60 ps after the partition's mean register clock on the earliest of the 1,024 bits).
# A minimum of 0 had the partition repair hold at FF with four hold buffers on a return bit, which
# cost cycle 4 about 110 ps at SS. The top's sign-off times the partition's hold arcs on these pins.
set bank_return_min 40
set_input_delay {*}$core_outside -max $bank_delay [get_ports bank_ret*]
set_input_delay {*}$core_outside -min $bank_return_min [get_ports bank_ret*]

# core reset
# registered at the top like the bank return, so it has the same 70%
set_input_delay {*}$core_outside -max $bank_delay [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]

# ASYNCHRONOUS INPUTS
# The camera reset has no clock of its own and enters a two-flop synchronizer
# on the pixel clock, so its first stage is bounded by one clk_isp period.
set first_stages [get_pins *u_sync_*.g_bit*.u_stage1/D]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_pix_n] -to $first_stages
set_false_path -hold -from [get_ports rst_pix_n] -to $first_stages

# FIFO CROSSINGS
# The Gray pointers, the drop toggle and the reset handshake cross between the
# pixel and core clocks through two-flop synchronizers. Their first stages are
# bounded by one clk_isp period so that a pointer's bits arrive within one
# cycle of each other.
set port_clocks [get_clocks [list $core_clock $pixel_clock]]
set_max_delay 888.9 -ignore_clock_latency -from $port_clocks -to $first_stages
set_false_path -hold -from $port_clocks -to $first_stages

# A FIFO word is read into the head register only after the write pointer
# that covers it has crossed, so the word has settled for two core cycles.
# The path is bounded by one clk_isp period like the pointers.
set fifo_words [get_cells u_fifo.fifo_mem*]
set_max_delay 888.9 -ignore_clock_latency -from $fifo_words -to [get_clocks $core_clock]
set_false_path -hold -from $fifo_words -to [get_clocks $core_clock]
