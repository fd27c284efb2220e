source $::env(FLOW_DIR)/setup.tcl
read_design_corners $::env(TOP_ROUTE_THREADS) $::env(TOP_MACRO_LIBS_SS) $::env(TOP_MACRO_LIBS_FF)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/path_classes_top.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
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
append_report "router violations: [router_markers $::env(ROUTE_DIR)/drc.rpt]"

# Both corners read the one extraction, each by its own read_spef.
extract_spef $::env(ROUTE_DIR)/caryatid_lb.spef
read_spef_corners $::env(ROUTE_DIR)/caryatid_lb.spef
# The SDC is read once the extraction is read, since its port budgets count from the register whose clock
# arrival is nearest the mean when it is read.
read_sdc_after_tree
path_class_report "worst paths by class after detailed route, extracted parasitics"
clock_group_report "core clock after detailed route, extracted parasitics" $::env(CTS_CORE_CLOCK)
report_violators
