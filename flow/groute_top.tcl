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
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
source $::env(FLOW_DIR)/strips.tcl
source $::env(FLOW_DIR)/path_classes_top.tcl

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
# Signals on M2 to M7 around the M7 reservation blockages of the floorplan, the clock on M4 to M7.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_ROUTE_LAYER_ADJUSTMENT)
# Overflow left after the iterations is reported, not fatal, so that its areas can be read.
tee -append -file $::env(REPORT) [list global_route -congestion_iterations $::env(TOP_ROUTE_FIRST_ITERATIONS) \
  -congestion_report_file $::env(ROUTE_DIR)/congestion.rpt -allow_congestion -verbose]
estimate_parasitics -global_routing
timing_report "timing at global route, estimated parasitics"
path_class_report "worst paths by class at global route"
write_db [file rootname $::env(OUT_ODB)]_unrepaired.odb

# REPAIR AT GLOBAL ROUTE
# The incremental router stops on the overflow left at the partitions' edges (GRT-0232), so the
# repaired design is routed again in full.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent 5
clear_strips
detailed_placement
tee -append -file $::env(REPORT) [list global_route -congestion_iterations $::env(TOP_ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(ROUTE_DIR)/congestion_repair.rpt -allow_congestion -verbose]
global_connect
estimate_parasitics -global_routing
timing_report "timing at global route after repair"
path_class_report "worst paths by class at global route after repair"
tee -append -file $::env(REPORT) {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $::env(REPORT) {report_checks -path_delay max -group_path_count 3 -format end}
tee -append -file $::env(REPORT) {report_checks -path_delay min -group_path_count 3 -format end}

write_db $::env(OUT_ODB)
