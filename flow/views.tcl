source $::env(FLOW_DIR)/setup.tcl
read_design
suppress_message STA 1212
read_spef $::env(SPEF)

# CONSTRAINTS
# VIEW_STEP model writes the Liberty view; VIEW_STEP arcs measures what view_arcs.py mends in it, with the
# port budgets left out, since each clock in turn takes 0 ps at every port there.
if {$::env(VIEW_STEP) eq "arcs"} {
  source $::env(FLOW_DIR)/view_arcs.tcl
  view_arcs::drop_port_delays
}
# The model must not count the neighbour's driver into every arc, so the SDC's driving cells are dropped.
# A generated clock on win_clk would relate win_clk to itself in the model, and the top would lose the
# path from clk_core that its own window clocks need, so a mode's window clock is dropped too.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
if {$::env(VIEW_MODE) eq "flow"} {
  read_sdc $::env(SDC)
  set view_name $::env(LEVEL)_$::env(CORNER)
} else {
  rename create_generated_clock sdc_create_generated_clock
  proc create_generated_clock {args} {}
  read_sdc constraints/$::env(LEVEL).$::env(VIEW_MODE).sdc
  rename create_generated_clock {}
  rename sdc_create_generated_clock create_generated_clock
  set view_name $::env(LEVEL)_$::env(VIEW_MODE)_$::env(CORNER)
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so SHIFT's view would leave
# the gated registers out. scan_en stays free there, which adds their functional arcs at clk_scan's period.
if {$::env(VIEW_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

if {$::env(VIEW_STEP) eq "arcs"} {
  view_arcs::restore_port_delays
}

# The top drives each clock pin from a buffer beside it, at the slew that it gives there at this corner.
set_input_transition $::env(VIEW_CLOCK_SLEW_PS) [get_ports $::env(CTS_CLOCK_PORTS)]

if {$::env(VIEW_STEP) eq "arcs"} {
  set_clock_latency -source 0 [all_clocks]
  view_arcs::measure $::env(ARCS) $::env(VIEW_DATA_SLEWS_PS)
  exit
}

# CLOCKS
# Latency of every register clock pin and the worst slew there, at this corner alone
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
# write_timing_model on several threads filled some tables with values of 1e21 and more in repeated
# runs of one database (3 of 4 at four threads, none at one), so the model is written on one thread.
set_thread_count 1
write_timing_model -library_name $view_name -cell_name $::env(LEVEL) $::env(VIEWS_DIR)/$view_name.lib
if {$::env(CORNER) eq "ss" && $::env(VIEW_MODE) eq "flow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(LEVEL).lef
}
