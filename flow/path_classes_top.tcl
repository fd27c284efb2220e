# Worst setup and hold path of each class of the read latency, and of the ports, at SS and FF
proc path_class_report {title} {
  set srams [get_cells -hierarchical *u_macro]
  set ports [get_cells u_port*]
  # Each register group is counted, so that a renamed group stops the report instead of leaving its class.
  set requests {}
  foreach {pattern count} {u_barrel.bank_valid* 8 u_barrel.bank_write* 8 u_barrel.bank_addr* 80 u_barrel.bank_wdata* 1024} {
    set cells [get_cells $pattern]
    if {[llength $cells] != $count} {
      error "path classes: [llength $cells] cells match $pattern, expected $count"
    }
    set requests [concat $requests $cells]
  }
  set returns [get_cells u_barrel.return_data*]
  if {[llength $returns] != 1024} {
    error "path classes: [llength $returns] return registers, expected 1024"
  }

  # The barrels' slot copies start the select paths of cycles 1 and 4.
  set request_slots [get_cells u_barrel.request_slot*]
  set return_slots [get_cells u_barrel.return_slot*]
  set classes [list \
    "cycle 1 partition to request register" [list -from [concat $ports $request_slots] -to $requests] \
    "cycle 2 request register to SRAM" [list -to $srams] \
    "cycle 3 SRAM to return register" [list -to $returns] \
    "cycle 4 return register to partition" [list -from [concat $returns $return_slots] -to $ports] \
    "input ports" [list -from [all_inputs]] \
    "output ports" [list -to [all_outputs]] \
    "all" {}]
  set handle [open $::env(REPORT) a]
  puts $handle "\n$title"
  puts $handle [format "%-38s %-6s %-5s %9s  %s" class corner check slack_ps "startpoint -> endpoint"]
  foreach {name filter} $classes {
    foreach corner {ss ff} {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths {*}$filter -path_delay $delay -corner $corner \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          puts $handle [format "%-38s %-6s %-5s %9s" $name $corner $check none]
          continue
        }
        set worst [lindex $ends 0]
        puts $handle [format "%-38s %-6s %-5s %9.1f  %s -> %s" $name $corner $check \
          [get_property $worst slack] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      }
    }
  }
  close $handle
}
