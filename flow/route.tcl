read_db $::env(IN_ODB)

# CORNERS
# The FF views have a few arcs that the SS views lack (STA-1111).
suppress_message STA 1111
suppress_message STA 1212
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc timing_report {title} {
  set handle [open $::env(REPORT) a]
  puts $handle "\n$title"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $handle [format "failing endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $handle
}
close [open $::env(REPORT) w]

# GLOBAL ROUTE
# Signals on M2 to M6, the clock on M4 to M6; M1 carries only pins and rails.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(ROUTE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_report "timing at global route"

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ROUTE_DIR)/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
timing_report "timing at global route after repair"
tee -append -file $::env(REPORT) {report_checks -path_delay max -group_path_count 3 -format end}
tee -append -file $::env(REPORT) {report_checks -path_delay min -group_path_count 3 -format end}
write_db $::env(ROUTE_DIR)/1_global.odb

# Detailed routing takes most of the stage, so it starts only on a design that global route closes.
set worst [ps [sta::worst_slack_cmd max]]
if {$worst < $::env(ROUTE_MIN_SETUP_PS)} {
  utl::error FLW 2 "setup WNS $worst ps at global route is below $::env(ROUTE_MIN_SETUP_PS) ps"
}

# DETAILED ROUTE
detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $::env(ROUTE_DIR)/drc.rpt \
  -verbose 1
global_connect

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(OUT_ODB)
write_def $::env(ROUTE_DIR)/$::env(LEVEL).def

# REPORT
set markers 0
if {[file exists $::env(ROUTE_DIR)/drc.rpt]} {
  set handle [open $::env(ROUTE_DIR)/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $::env(REPORT) a]
puts $handle "\nrouter violations: $markers"
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_DIR)/$::env(LEVEL).spef
read_spef $::env(ROUTE_DIR)/$::env(LEVEL).spef
timing_report "timing after detailed route, extracted parasitics"
tee -append -file $::env(REPORT) {report_checks -path_delay max -group_path_count 3 -format end}
tee -append -file $::env(REPORT) {report_checks -path_delay min -group_path_count 3 -format end}
tee -append -file $::env(REPORT) {report_check_types -max_slew -max_capacitance -max_fanout -violators}
