suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)

# CLOCKS
set libraries [list "ASAP7 cells"]
foreach lib $::env(LIBS) {
  if {![string match asap7sc7p5t_* [file tail $lib]]} {
    lappend libraries [file tail $lib]
  }
}
puts "\n$::env(TOP) with [file tail $::env(SDC)] and [join $libraries {, }]"
if {$::env(CLOCKS)} {
  report_clock_properties
}
check_setup

# PORT PATHS
proc worst {label args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts [format "%-20s no path" $label]
    return
  }
  puts [format "%-20s %9.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst "setup from inputs" -from [all_inputs] -path_delay max
worst "hold from inputs" -from [all_inputs] -path_delay min
worst "setup to outputs" -to [all_outputs] -path_delay max
worst "hold to outputs" -to [all_outputs] -path_delay min
foreach pattern $::env(FULL_PATHS) {
  report_checks -through [get_ports $pattern] -path_delay max -format full_clock_expanded
}
