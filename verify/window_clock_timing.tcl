set mode $::env(MODE)
set corner $::env(CORNER)

# Line buffering keeps the log whole if the session dies.
fconfigure stdout -buffering line
suppress_msg 1212 1010

source verify/flat_design.tcl

# ANNOTATION
report_parasitic_annotation -report_unannotated

# PORTS AND CLOCKS
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# The worst path end's slack, endpoint and capture clock arrival. OpenSTA frees the path ends of
# one search at the next, so they are read here and never kept.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "no $side path $args"
  }
  set found [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$found slack]} {
      set found $end
    }
  }
  return [list [ps [$found slack]] [get_full_name [$found pin]] [ps [$found target_clk_delay]]]
}

proc result {port reference kind check found} {
  lassign $found slack endpoint
  puts [format "window %s %s port %d %s %s %s slack %s endpoint %s" $::mode $::corner $port \
    $reference $kind $check $slack $endpoint]
}

set core_clock $::core_clock
set period [get_property [get_clocks $core_clock] period]
puts "window $mode $corner period [format %.1f $period] budget [format %.1f $::window_delay]"
puts "window $mode $corner mean_arrival [format %.1f [mean_clock_arrival $core_clock]]"

array set outputs {}
array set window_clock {}
for {set port 0} {$port < 8} {incr port} {
  set outputs($port) [get_ports "win${port}_valid win${port}_data* win${port}_frame_start win${port}_line_end"]
  if {[llength $outputs($port)] != 303} {
    error "port $port has [llength $outputs($port)] window outputs, not 303"
  }
  if {[llength [get_ports win${port}_ready]] != 1} {
    error "no win${port}_ready port"
  }
  set clock [get_clocks -quiet ${core_clock}_win$port]
  if {![llength $clock] || [get_full_name [get_property $clock sources]] ne "win${port}_clk"} {
    error "no generated clock ${core_clock}_win$port at win${port}_clk"
  }
  set window_clock($port) $clock
}

# BUDGETS AS LOCKED
# The SDC counts the window ports from the core clock's mean register arrival.
for {set port 0} {$port < 8} {incr port} {
  foreach {check side} {setup max hold min} {
    result $port budget output $check [worst $side -to $outputs($port)]
    result $port budget ready $check [worst $side -from [get_ports win${port}_ready]]
  }
}

# FORWARDED CLOCK
# Each ISP pipe clocks its window input on win<i>_clk, so the outputs are captured and win<i>_ready
# launched at that pin, by an ideal register there. The delays are added beside the budgets, which
# the SDC helper does not let us replace, and the two are told apart by their clock.
for {set port 0} {$port < 8} {incr port} {
  set_output_delay -add_delay -clock $window_clock($port) -max 0 $outputs($port)
  set_output_delay -add_delay -clock $window_clock($port) -min 0 $outputs($port)
  set_input_delay -add_delay -clock $window_clock($port) -max 0 [get_ports win${port}_ready]
  set_input_delay -add_delay -clock $window_clock($port) -min 0 [get_ports win${port}_ready]
}

proc forwarded {reference} {
  for {set port 0} {$port < 8} {incr port} {
    set clock $::window_clock($port)
    foreach {check side} {setup max hold min} {
      set output_end [worst $side -to $clock]
      set ready_end [worst $side -from $clock]
      result $port $reference output $check $output_end
      result $port $reference ready $check $ready_end
      if {$reference eq "window"} {
        # The capture edge at the pin: early for setup, late for hold.
        set edge [expr {$side eq "max" ? "early" : "late"}]
        puts [format "window %s %s port %d clock %s arrival %s" $::mode $::corner $port $edge \
          [lindex $output_end 2]]
        report_checks -to $clock -path_delay $side -digits 1
        report_checks -from $clock -path_delay $side -digits 1
      }
    }
  }
}
forwarded window

# The same paths without the specification's uncertainty give the bare window at the pin.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
forwarded bare

puts "session complete"
