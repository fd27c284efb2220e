suppress_msg 1212 1111 1140
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)

# PORT SLACKS
# One line for each data port and check with the worst slack through the port, or none where no path
# is timed. Clock ports are left out. The last line marks a session that ran to its end.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} { lappend clock_ports [get_name $source] }
  }
}
# An input that drives nothing reads a finite slack all the same (-757 ps on an unused bank control
# bit of the partition), so a port without an edge into the design counts as untimed.
proc connected {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set edges [expr {[get_property [get_ports $name] direction] eq "output" ? [$vertex in_edge_iterator] : [$vertex out_edge_iterator]}]
  set found [$edges has_next]
  $edges finish
  return $found
}

set handle [open $::env(OUT).part w]
set count 0
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $clock_ports} continue
  set timed [connected $name]
  set output [expr {[get_property $port direction] eq "output" ? " out" : ""}]
  foreach {check side} {setup max hold min} {
    set slack [get_property $port slack_$side]
    # A port with no path reads INF, or 0 in some states of the timer; no real path gives 0.000000.
    if {!$timed || $slack eq "" || abs($slack) > 1e20 || $slack == 0.0} {
      puts $handle "port $name $check none$output"
    } else {
      puts $handle [format "port %s %s %.2f%s" $name $check $slack $output]
    }
  }
  incr count
}
puts $handle "complete $count ports"
close $handle
file rename -force $::env(OUT).part $::env(OUT)
