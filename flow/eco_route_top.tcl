# Detailed route of an ECO round on the top, and its reports, in a session of its own (flow/eco_route.sh)
# from the round's database with its wires and guides (eco_top.tcl). The router can stop in a later
# iteration on a pin that it finds without access point (DRT-1231), on a net that the round did not
# change (R33: u_bm.bm_eof[3]$_DFF_P_/SI, after 27 minutes of routing). eco_route.sh then runs this
# script again with the pin named in NOACCESS: the nets on the pins named so far lose their wires too.
# In the last attempt (ECO_LAST_ATTEMPT 1) every signal net loses its wires and is routed again from
# its guide, which the clock nets keep.
source $::env(FLOW_DIR)/setup.tcl
read_design_corners $::env(TOP_ECO_THREADS) $::env(TOP_MACRO_LIBS_SS) $::env(TOP_MACRO_LIBS_FF)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/path_classes_top.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
source $::env(FLOW_DIR)/eco_common_top.tcl

set block [ord::get_db_block]
set handle [open $::env(NOACCESS)]
set pins [split [string trim [read $handle]] \n]
close $handle
set nets {}
foreach name $pins {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $name]]
  }
  if {$iterm eq "NULL"} {
    error "eco_route_top.tcl: no pin $name in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco_route_top.tcl: pin $name has no net"
  }
  lappend nets $net
}
if {$::env(ECO_LAST_ATTEMPT)} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
set destroyed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
append_report [format "\ndetailed route, attempt %d: %d pins without access point named, %d more nets lost their wires%s" \
  $::env(ECO_ATTEMPT) [llength $pins] $destroyed [expr {$::env(ECO_LAST_ATTEMPT) ? " (every signal net)" : ""}]]

# DETAILED ROUTE
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
detailed_route \
  -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
  -output_drc $::env(ROUTE_DIR)/$::env(ECO_NAME)_drc.rpt \
  -verbose 1
global_connect
write_db $::env(OUT_ODB)
write_def $::env(ROUTE_DIR)/caryatid_lb_$::env(ECO_NAME).def

# REPORT
append_report "router violations after the ECO: [router_markers $::env(ROUTE_DIR)/$::env(ECO_NAME)_drc.rpt]"
extract_spef $::env(ROUTE_DIR)/caryatid_lb_$::env(ECO_NAME).spef
read_spef_corners $::env(ROUTE_DIR)/caryatid_lb_$::env(ECO_NAME).spef
# The SDC comes after the extraction, as in eco_top.tcl, and the functional scan budgets with it.
read_sdc_after_tree
add_functional_scan_budgets
path_class_report "worst paths by class after the ECO, extracted parasitics"
clock_group_report "core clock after the ECO, extracted parasitics" $::env(CTS_CORE_CLOCK)
report_violators
report_paths "worst paths after the ECO"
