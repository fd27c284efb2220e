read_db $::env(IN_ODB)
source $::env(FLOW_DIR)/libs.tcl
suppress_message STA 1212
read_spef $::env(SPEF)

# CONSTRAINTS
# The model must not count the neighbour's driver into every arc, so the SDC's driving cells are dropped.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# CLOCKS
# Latency of every register clock pin and the worst slew there, at this corner alone
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}
set handle [open $::env(REPORT) w]
puts $handle "corner $::env(CORNER), routed, extracted parasitics"
puts $handle [format "%-14s %6s %8s %8s %8s %8s %8s" clock sinks min_ps mean_ps max_ps skew_ps slew_ps]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  set slew 0
  dict for {pin corners} $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {corner time} $corners {
      lappend times [ps $time]
      set scene [sta::find_scene $corner]
      set slew [expr {max($slew, [$vertex slew_scenes_string rise $scene max 0 1], \
                                 [$vertex slew_scenes_string fall $scene max 0 1])}]
    }
  }
  if {![llength $times]} continue
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $handle [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] \
    $low [ps [lindex [dict values $means] 0]] $high [expr {$high - $low}] $slew]
}
set port [lindex [[sta::find_pin win_clk] vertices] 0]
dict for {clock corners} [::clock_arrival::at_vertex $port rise] {
  dict for {corner time} $corners {
    puts $handle [format "win_clk port on %s: %.1f ps" $clock [ps $time]]
  }
}
puts $handle [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
  [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]]
close $handle

# VIEWS
# The view carries the partition's own clock latency, not the source latency of its clocks.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lb_port_$::env(CORNER) -cell_name $::env(LEVEL) \
  $::env(VIEWS_DIR)/$::env(LEVEL)_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(LEVEL).lef
}
