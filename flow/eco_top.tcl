# ECO on the routed top: the router's shorts, slew, setup and hold, with the extracted
# parasitics of the detailed route for the nets that the ECO leaves alone. One round reads the
# detailed route (ECO_NAME eco); a second reads the first round's database and its extraction
# (ECO_NAME eco2), since the first round's own reroute moves slack that its repair could not see.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
read_design_corners $::env(TOP_ECO_THREADS) $::env(TOP_MACRO_LIBS_SS) $::env(TOP_MACRO_LIBS_FF)
# Repair reads the route's extraction. Nets that it changes have no parasitics until the ECO's own
# extraction (EST-0027); placement estimates under the SPEF stopped repair_timing with GRT-0703.
# The extraction comes before the SDC: the SDC's at_mean_arrival picks the register that its port
# budgets count from when it is read. Without wires it had picked u_barrel.bank_slot[20], whose
# extracted arrival is 15.5 ps after the mean at SS and 18.5 ps at FF, so the flow read win3_ready
# at -29.5 ps setup where sign-off, which reads its extraction first, read -11.9 ps (R19). With the
# extraction read first the pick lies within 1.3 ps of the mean at both corners.
read_spef_corners $::env(IN_SPEF)
read_sdc_after_tree
set_repair_rules $::env(CTS_WIRE_LAYER)
source $::env(FLOW_DIR)/strips.tcl
source $::env(FLOW_DIR)/path_classes_top.tcl
close [open $::env(REPORT) w]
append_report "port budgets count from [join [lsort [array names ::clock_arrival::chosen]] {, }]"

proc report_paths {title} {
  append_report "\n$title"
  foreach corner {ss ff} {
    tee -append -file $::env(REPORT) \
      [list report_checks -path_delay max -corner $corner -group_path_count 2 -fields {fanout cap slew} -digits 1]
    tee -append -file $::env(REPORT) \
      [list report_checks -path_delay min -corner $corner -group_path_count 2 -fields {fanout cap slew} -digits 1]
  }
}

path_class_report "worst paths by class before the ECO, extracted parasitics"
report_violators
report_paths "worst paths before the ECO"
if {[info exists ::env(ECO_REPORT_ONLY)]} {
  exit
}

# NET SIGNATURES
# A net is routed again when its pins or the places of its cells change.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set before([$net getName]) [net_signature $net]
}
set unchanged {}
foreach inst [$block getInsts] {
  lappend unchanged [list [$inst getName] [[$inst getMaster] getName]]
}

# ROUTER SHORTS
# Each net named in the detailed router's report loses its wires and is routed again. The second
# round starts from a route with no violations and reads no report.
set reroute {}
if {$::env(IN_DRC) ne ""} {
  set handle [open $::env(IN_DRC)]
  foreach {all net} [regexp -all -inline -line {^\s*srcs:.*net:(\S+)} [read $handle]] {
    if {$net ni $reroute} {
      lappend reroute $net
    }
  }
  close $handle
}

global_route -start_incremental

# REPAIR
repair_design_level
repair_setup $::env(TOP_ECO_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent 2

# FUNCTIONAL SCAN BUDGETS
# The flow's SDC budgets every scan port on clk_scan. In FULL and PARK each pixel chain's ports are
# budgeted on its camera's clock as well (constraints/caryatid_lb.scan.sdc), against which the
# partitions' pixel registers need hold at their pins (R14: -47.5 ps at SS). Those budgets are
# added here for a second hold repair; OpenSTA keeps the first ones beside them.
for {set port 0} {$port < 8} {incr port} {
  set outside [at_mean_arrival clk_pix$port]
  set budget [expr {0.40 * [get_property [get_clocks clk_pix$port] period]}]
  set scan_input [get_ports "scan_in\[[expr {4 * $port + 3}]\]"]
  set_input_delay {*}$outside -max $budget -add_delay $scan_input
  set_input_delay {*}$outside -min 0 -add_delay $scan_input
}
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent 2
clear_strips

# Cells that kept their master and place stay where they are; new and resized cells are legalized
# around them.
# Repair may have removed some of them.
set locked {}
foreach pair $unchanged {
  lassign $pair name master
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or whose cells moved lose their wires.
set destroyed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[info exists before($name)] && $before($name) eq [net_signature $net] && $name ni $reroute} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
append_report "\nECO: [llength $locked] cells locked, [llength $reroute] nets from the router's report, $destroyed nets lost their wires"
global_route -end_incremental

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
path_class_report "worst paths by class after the ECO, extracted parasitics"
report_violators
report_paths "worst paths after the ECO"
