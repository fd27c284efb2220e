source $::env(FLOW_DIR)/setup.tcl
read_design_corners $::env(THREADS)
set_repair_rules $::env(CTS_WIRE_LAYER)
close [open $::env(REPORT) w]

# GLOBAL ROUTE
# Signals on M2 to M6, the clock on M4 to M6; M1 carries only pins and rails.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(ROUTE_DIR)/congestion.rpt -verbose
# The SDC is read once wires are estimated, since its port budgets count from the register whose clock
# arrival is nearest the mean when it is read.
estimate_parasitics -global_routing
read_sdc_after_tree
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
report_end_paths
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
append_report "\nrouter violations: [router_markers $::env(ROUTE_DIR)/drc.rpt]"

extract_spef $::env(ROUTE_DIR)/$::env(LEVEL).spef
read_spef $::env(ROUTE_DIR)/$::env(LEVEL).spef
timing_report "timing after detailed route, extracted parasitics"
report_end_paths
report_violators
