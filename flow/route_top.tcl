read_db $::env(IN_ODB)

# CORNERS
# The FF views have a few arcs that the SS views lack (STA-1111).
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(TOP_MACRO_LIBS_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(TOP_MACRO_LIBS_FF)] {
  read_liberty -corner ff $lib
}
set_thread_count $::env(TOP_ROUTE_THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/path_classes_top.tcl
close [open $::env(REPORT) w]

# DETAILED ROUTE
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
detailed_route \
  -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
  -output_drc $::env(ROUTE_DIR)/drc.rpt \
  -verbose 1
global_connect
write_db $::env(OUT_ODB)
write_def $::env(ROUTE_DIR)/caryatid_lb.def

# REPORT
set markers 0
if {[file exists $::env(ROUTE_DIR)/drc.rpt]} {
  set handle [open $::env(ROUTE_DIR)/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $::env(REPORT) a]
puts $handle "router violations: $markers"
close $handle

# Both corners read the one extraction, each by its own read_spef.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_DIR)/caryatid_lb.spef
read_spef -corner ss $::env(ROUTE_DIR)/caryatid_lb.spef
read_spef -corner ff $::env(ROUTE_DIR)/caryatid_lb.spef
path_class_report "worst paths by class after detailed route, extracted parasitics"
tee -append -file $::env(REPORT) {report_check_types -max_slew -max_capacitance -max_fanout -violators}
