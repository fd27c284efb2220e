# ARCS AS THE TOP TIMES THEM
# write_timing_model takes every delay at its nominal value, each data input at 0 ps slew, and gives an
# output's earliest change the value of its latest. At the top, the view's delay arcs are derated like any
# cell's, but its setup and hold arcs are not, and the top drives each input through a repeater. These
# procedures measure, on the loaded partition, what view_arcs.py needs to mend the written model:
#   check PORT CLOCK_PORT setup|hold rise|fall SLEW_PS DELTA_PS
#     the change of the worst path from PORT (its data delay plus the check, less the capture clock's
#     latency) between the writer's state and the SDC's derates with PORT driven at SLEW_PS;
#   out PORT CLOCK_PORT rise|fall LATEST_PS EARLIEST_PS LOAD_FF
#     the latest and the earliest arrival at PORT after its clock's edge at the clock port, at nominal
#     delays and the SDC's load on the port.
# Each check figure is the difference of two states' slacks at the pin, so the clock uncertainty and any
# multicycle of the SDC drop out. The port budgets are left out: each clock in turn has 0 ps at every port.

namespace eval view_arcs {}

# Around read_sdc: the SDC's port delays are dropped and its load on the outputs kept, so that each clock
# in turn can take 0 ps at every port.
proc view_arcs::drop_port_delays {} {
  rename ::set_input_delay ::view_arcs::sdc_set_input_delay
  rename ::set_output_delay ::view_arcs::sdc_set_output_delay
  proc ::set_input_delay {args} {}
  proc ::set_output_delay {args} {}
  rename ::set_load ::view_arcs::sdc_set_load
  proc ::set_load {value objects} {
    set ::view_arcs::load $value
    ::view_arcs::sdc_set_load $value $objects
  }
}

proc view_arcs::restore_port_delays {} {
  foreach command {set_input_delay set_output_delay set_load} {
    rename ::$command {}
    rename ::view_arcs::sdc_$command ::$command
  }
  if {$::view_arcs::load eq ""} { error "view_arcs: the SDC sets no load on the outputs" }
}

# The clock of each clock port, as a dict from port name to clock name. Where a port has several clocks
# (the flow SDC's clk_isp and clk_scan_core), the one with the shortest period stands for all: they share
# the port's tree, so derates and slews move their arcs alike.
proc view_arcs::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {![$source is_top_level_port]} continue
      set port [get_name $source]
      if {![dict exists $ports $port] ||
          [get_property $clock period] < [get_property [get_clocks [dict get $ports $port]] period]} {
        dict set ports $port [get_name $clock]
      }
    }
  }
  return $ports
}

# The SDC's load on the outputs, kept by the set_load that views.tcl puts around the SDC
set ::view_arcs::load ""

# q of the worst path of one kind from a port, or the latest and earliest arrival at an output;
# empty where there is none
proc view_arcs::figure {kind port rf clock} {
  if {$kind eq "out"} {
    # A path end lasts only until the next search. A search to the pin alone is fast; where its worst
    # path starts on another clock, the search is made again from the clock under measurement.
    set arrivals {}
    foreach delay {max min} {
      set path [find_timing_paths -${rf}_to $port -path_delay $delay]
      if {[llength $path] && [get_name [get_property $path startpoint_clock]] ne [get_name $clock]} {
        set path [find_timing_paths -${rf}_to $port -from $clock -path_delay $delay]
      }
      if {![llength $path]} { return {} }
      lappend arrivals [view_arcs::end_arrival $path]
    }
    return $arrivals
  }
  # The port's slack is that of its worst path; only the clock under measurement launches from it, and
  # its paths to other clocks' registers are cut (view_arcs::figures). A path search from the pin would give
  # the same figure at a hundred times the cost. The port's 0 ps input delay on an ideal edge starts the
  # path at 0, so that setup: data + check - capture latency = -slack; hold: capture latency + check - data = -slack.
  # A pin with no path reads INF, or 0 after some changes of the state; no real path gives 0.000000.
  set slack [get_property $port slack_[expr {$kind eq "setup" ? "max" : "min"}]_$rf]
  if {abs($slack) > 1e20 || $slack == 0.0} { return {} }
  return [expr {-$slack}]
}

proc view_arcs::end_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

# Data input ports, with no clock defined on them
proc view_arcs::data_inputs {clock_ports} {
  set inputs {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    if {[dict exists $clock_ports [get_name $port]]} continue
    lappend inputs $port
  }
  return $inputs
}

# Figures in the current state, as a dict from {port clock_port kind rf} to ps (kind setup, hold or out).
# Each clock in turn launches from every data input and captures at every output, at 0 ps, so that a
# path search from a pin finds that clock's paths alone.
proc view_arcs::figures {inputs outputs clock_ports} {
  # outputs may be empty: their spreads are taken at nominal delays only, in a pass of their own, so that
  # no path from an input to an output counts in an input's slack
  set figures {}
  dict for {clock_port name} $clock_ports {
    set clock [get_clocks $name]
    # Only the clock's own registers count, as in the writer's arcs: paths to another clock's are cut.
    set others [get_clocks -quiet [lmap other [all_clocks] {expr {[get_name $other] eq $name ? [continue] : [get_name $other]}}]]
    if {[llength $others]} { set_false_path -from $clock -to $others }
    set_input_delay 0 -clock $clock $inputs
    view_arcs::starts_at_zero $inputs $clock
    foreach port $inputs {
      foreach kind {setup hold} {
        foreach rf {rise fall} {
          view_arcs::keep figures [list [get_name $port] $clock_port $kind $rf] [view_arcs::figure $kind $port $rf $clock]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    if {[llength $others]} { unset_path_exceptions -from $clock -to $others }
    if {![llength $outputs]} continue
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      foreach rf {rise fall} {
        view_arcs::keep figures [list [get_name $port] $clock_port out $rf] [view_arcs::figure out $port $rf $clock]
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  return $figures
}

proc view_arcs::keep {name key q} {
  upvar $name figures
  if {$q ne ""} { dict set figures $key $q }
}

# The figures rest on paths that start at 0 ps: stop if the first input's path of a clock does not.
proc view_arcs::starts_at_zero {inputs clock} {
  foreach port $inputs {
    set path [find_timing_paths -from $port -to $clock -path_delay max]
    if {![llength $path]} continue
    set start [get_property [lindex [get_property $path points] 0] arrival]
    if {abs($start) > 1e-3} { error "view_arcs: the path from [get_name $port] on [get_name $clock] starts at $start ps, not 0" }
    return
  }
}

# Writes the measurements. The caller has read the SDC, with its derates and without its port delays, and
# set the clock ports' slews. Afterwards the derates are unset and the data inputs are at 0 ps slew.
proc view_arcs::measure {file slews} {
  set clock_ports [view_arcs::clock_ports]
  set inputs [view_arcs::data_inputs $clock_ports]
  set outputs [get_ports -quiet [lmap port [get_ports -quiet *] \
    {expr {[get_property $port direction] eq "output" ? [get_name $port] : [continue]}}]]
  set derated {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    dict set derated $slew [view_arcs::figures $inputs {} $clock_ports]
  }
  unset_timing_derate
  set_input_transition 0 $inputs
  set nominal [view_arcs::figures $inputs $outputs $clock_ports]
  set handle [open $file w]
  puts $handle "# [llength $inputs] data inputs, [llength $outputs] outputs, clock ports [dict keys $clock_ports], slews $slews ps"
  set checks 0
  dict for {key q} $nominal {
    lassign $key port clock_port kind rf
    if {$kind eq "out"} {
      puts $handle [format "out %s %s %s %.3f %.3f %.4f" $port $clock_port $rf {*}$q $::view_arcs::load]
    }
  }
  dict for {key q} [dict get $derated [lindex $slews 0]] {
    if {![dict exists $nominal $key]} {
      close $handle
      error "view_arcs: no nominal path for $key"
    }
    foreach slew $slews {
      if {![dict exists $derated $slew $key]} {
        close $handle
        error "view_arcs: no derated path for $key at $slew ps"
      }
      puts $handle [format "check %s %s %s %s %s %.3f" {*}$key $slew [expr {[dict get $derated $slew $key] - [dict get $nominal $key]}]]
    }
    incr checks
  }
  close $handle
  if {!$checks} { error "view_arcs: no check arc measured" }
}
