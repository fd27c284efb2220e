source $::env(FLOW_DIR)/setup.tcl
read_design

# The model must not count the neighbour's driver into every arc, so the SDC's driving cells are dropped.
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The view carries the partition's own clock latency, not the source latency of its clocks.
set_clock_latency -source 0 [all_clocks]
# write_timing_model on several threads filled some tables with values of 1e21 and more in repeated
# runs of one database (3 of 4 at four threads, none at one), so the model is written on one thread.
set_thread_count 1
write_timing_model -library_name lb_port_$::env(CORNER) -cell_name lb_port \
  $::env(OUT_DIR)/lb_port_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/lb_port.lef
}
