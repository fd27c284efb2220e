source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
read_design_corners $::env(THREADS) $::env(TOP_MACRO_LIBS_SS) $::env(TOP_MACRO_LIBS_FF)
set_repair_rules $::env(CTS_WIRE_LAYER)
source $::env(FLOW_DIR)/strips.tcl
source $::env(FLOW_DIR)/path_classes_top.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
close [open $::env(REPORT) w]

# GLOBAL ROUTE
# Signals on M2 to M7 around the M7 reservation blockages of the floorplan, the clock on M4 to M7.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_ROUTE_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M4 $::env(TOP_ROUTE_M4_ADJUSTMENT)
# Overflow left after the iterations is reported, not fatal, so that its areas can be read.
tee -append -file $::env(REPORT) [list global_route -congestion_iterations $::env(TOP_ROUTE_FIRST_ITERATIONS) \
  -congestion_report_file $::env(ROUTE_DIR)/congestion.rpt -allow_congestion -verbose]
# The SDC is read once wires are estimated, since its port budgets count from the register whose clock
# arrival is nearest the mean when it is read.
estimate_parasitics -global_routing
read_sdc_after_tree
timing_report "timing at global route, estimated parasitics"
path_class_report "worst paths by class at global route"
write_db [file rootname $::env(OUT_ODB)]_unrepaired.odb

# REPAIR AT GLOBAL ROUTE
# The incremental router stops on the overflow left at the partitions' edges (GRT-0232), so the
# repaired design is routed again in full.
repair_design_level
repair_setup $::env(TOP_GROUTE_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent 5
clear_strips
detailed_placement
tee -append -file $::env(REPORT) [list global_route -congestion_iterations $::env(TOP_ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(ROUTE_DIR)/congestion_repair.rpt -allow_congestion -verbose]
global_connect
estimate_parasitics -global_routing
timing_report "timing at global route after repair"
path_class_report "worst paths by class at global route after repair"
clock_group_report "core clock at global route after repair, from the scan mux output" $::env(CTS_CORE_CLOCK)
report_violators
report_end_paths

write_db $::env(OUT_ODB)
