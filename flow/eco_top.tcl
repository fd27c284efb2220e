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
source $::env(FLOW_DIR)/clock_groups.tcl
source $::env(FLOW_DIR)/eco_common_top.tcl
close [open $::env(REPORT) w]
append_report "port budgets count from [join [lsort [array names ::clock_arrival::chosen]] {, }]"

path_class_report "worst paths by class before the ECO, extracted parasitics"
report_violators
report_paths "worst paths before the ECO"
if {[info exists ::env(ECO_REPORT_ONLY)]} {
  exit
}

# A CLEAN INPUT
# A round whose input meets setup at SS and hold at FF, has no pin over a slew, capacitance or fanout
# limit and no marker in the router's report passes its database through unchanged, so that a second
# round after a clean first one costs no detailed route.
proc worst_path_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    error "no $side path at $corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set check_file $::env(ROUTE_DIR)/$::env(ECO_NAME)_checks.rpt
tee -quiet -file $check_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set handle [open $check_file]
set limit_violations [regexp -all {VIOLATED} [read $handle]]
close $handle
set input_setup [worst_path_slack max ss]
set input_hold [worst_path_slack min ff]
set input_markers [expr {$::env(IN_DRC) eq "" ? 0 : [router_markers $::env(IN_DRC)]}]
if {$input_setup >= 0 && $input_hold >= 0 && $limit_violations == 0 && $input_markers == 0} {
  append_report [format "\nECO: the input meets setup (%.1f ps at SS) and hold (%.1f ps at FF) with no limit or router violation; passed through unchanged" \
    $input_setup $input_hold]
  write_db $::env(OUT_ODB)
  write_def $::env(ROUTE_DIR)/caryatid_lb_$::env(ECO_NAME).def
  file copy -force $::env(IN_SPEF) $::env(ROUTE_DIR)/caryatid_lb_$::env(ECO_NAME).spef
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

# FUNCTIONAL SCAN BUDGETS (eco_common_top.tcl), for a second hold repair
add_functional_scan_budgets
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent 2

# WINDOW-READY INPUTS
# Each win<i>_ready reaches its partition through the port's input buffer and, where hold repair put
# one, a hold buffer ahead of it; each of these buffers is 18.8 ps at SS and 8.3 ps at FF (R19). The
# pins' setup at SS and hold at FF leave 10 to 29 ps of window between them, but hold repair's margin
# kept a hold buffer on inputs that then missed setup by up to 13 ps (win3_ready, R19), and put none
# on win6_ready at 0.1 ps of hold, which sign-off read at -0.8 ps. Each input is set here, after the
# last hold repair: where it misses setup and keeps TOP_READY_HOLD_MARGIN_PS of hold without its
# hold buffer, that buffer comes out; where its hold is under that margin and its setup would keep
# TOP_ECO_SETUP_MARGIN_PS with one more buffer, one like its input buffer goes in ahead of it. The
# smaller hold margin rests on sign-off's own 10 ps of hold uncertainty on the core clock.
proc ready_chain {port} {
  set buffers {}
  set net [get_nets $port]
  while 1 {
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] != 1} {
      error "window-ready input $port: [llength $loads] loads on [get_full_name $net]"
    }
    set inst [get_cells -of_objects $loads]
    if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} {
      return [list $buffers $loads]
    }
    lappend buffers $inst
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
  }
}
proc path_slack {pin side corner} {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0] slack]
}
proc stage_delay {pin side corner inst} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  set times {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name in [list "[get_full_name $inst]/A" "[get_full_name $inst]/Y"]} {
      lappend times [get_property $point arrival]
    }
  }
  if {[llength $times] != 2} {
    error "no stage of [get_full_name $inst] on the path to [get_full_name $pin]"
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}
set ready_lines {}
foreach port [lsort [lmap port [get_ports win*_ready] {get_name $port}]] {
  lassign [ready_chain $port] buffers pin
  set setup [path_slack $pin max ss]
  set hold [path_slack $pin min ff]
  set hold_buffers {}
  foreach inst $buffers {
    if {[string match hold* [get_full_name $inst]]} {
      lappend hold_buffers $inst
    }
  }
  set action "kept"
  if {$setup < 0 && [llength $hold_buffers]} {
    set inst [lindex $hold_buffers 0]
    if {$hold - [stage_delay $pin min ff $inst] >= $::env(TOP_READY_HOLD_MARGIN_PS)} {
      set name [get_full_name $inst]
      # The incremental global route can stop on the merged net (GRT-0703, seen on win5_ready after
      # the netlist change was made); the net is routed again below either way, so the message is
      # kept for the report and the ECO goes on.
      if {[catch {remove_buffers $name} message]} {
        set action "hold buffer $name taken out, incremental route: $message"
      } else {
        set action "hold buffer $name taken out"
      }
    }
  } elseif {$hold < $::env(TOP_READY_HOLD_MARGIN_PS) && [llength $buffers]} {
    set inst [lindex $buffers end]
    if {$setup - [stage_delay $pin max ss $inst] >= $::env(TOP_ECO_SETUP_MARGIN_PS)} {
      set master [get_name [get_lib_cells -of_objects $inst]]
      set input [get_pins -of_objects [lindex $buffers 0] -filter "direction==input"]
      insert_buffer -buffer_cell $master -load_pins $input -buffer_name ready_hold -net_name ready_hold
      set action "a $master put in"
    }
  }
  lappend ready_lines [format "%-11s setup %6.1f hold %5.1f ps: %s; now setup %6.1f hold %5.1f ps" $port $setup $hold \
    $action [path_slack $pin max ss] [path_slack $pin min ff]]
}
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
append_report "\nwindow-ready inputs\n[join $ready_lines \n]"
append_report "\nECO: [llength $locked] cells locked, [llength $reroute] nets from the router's report, $destroyed nets lost their wires"
global_route -end_incremental

# The detailed route and the reports after it run in sessions of their own (flow/eco_route.sh,
# eco_route_top.tcl), from this database with its wires and guides.
write_db $::env(ROUTE_DIR)/$::env(ECO_NAME)_unrouted.odb
