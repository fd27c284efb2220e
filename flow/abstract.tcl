read_db $::env(IN_ODB)
source $::env(FLOW_DIR)/libs.tcl

# The model must not count the neighbour's driver into every arc, so the SDC's driving cells are dropped.
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The view carries the partition's own clock latency, not the source latency of its clocks.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lb_port_$::env(CORNER) -cell_name lb_port \
  $::env(OUT_DIR)/lb_port_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/lb_port.lef
}
