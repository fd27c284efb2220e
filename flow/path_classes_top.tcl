# Worst setup and hold path of each class of the read latency, and of the ports, at SS and FF
proc path_class_report {title} {
  set srams [get_cells -hierarchical *u_macro]
  set ports [get_cells u_port*]
  set classes [list \
    "cycle 1 partition to request register" [list -from $ports -to [get_cells u_barrel.request_*]] \
    "cycle 2 barrel to SRAM" [list -to $srams] \
    "cycle 3 SRAM to return register" [list -to [get_cells u_barrel.bank_ret*]] \
    "cycle 4 return register to partition" [list -from [get_cells u_barrel.bank_ret*] -to $ports] \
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
