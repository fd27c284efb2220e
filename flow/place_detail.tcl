source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
read_design
read_sdc $::env(SDC)
set_repair_rules
source $::env(FLOW_DIR)/strips.tcl

# PORT BUFFERS
# Each signal port gets one buffer at its pin, so the neighbour sees one known load and driver.
buffer_ports -inputs -outputs -buffer_cell $::env(BUFFER_CELL)

# The clock root was held in place through global placement; from here it is legalized like any cell.
if {$::env(CLOCK_ROOT_CELLS) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(CLOCK_ROOT_CELLS) [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# DESIGN REPAIR
# The slew margin covers the difference between estimated and extracted wires, which left two pins of
# the top over the limit after routing.
estimate_parasitics -placement
repair_design_level
clear_strips
detailed_placement
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_setup $::env(SETUP_MARGIN_PS)
clear_strips
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Port and repair buffers join the supply nets.
global_connect

# REPORT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set flavours {}
set units {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string first . $name] > 0} {
    set unit [lindex [split $name .] 0]
  } elseif {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set unit taps
  } else {
    set unit other
  }
  dict incr units $unit
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report $::env(REPORT)
set handle [open $report w]
puts $handle "level $::env(LEVEL), corner SS (0.63 V, 100 C), placed, estimated parasitics, ideal clocks"
puts $handle [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cell_count $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]

set flavour_line "threshold flavours:"
foreach flavour [lsort [dict keys $flavours]] {
  append flavour_line [format " %s %d (%.1f%%)" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $cell_count}]]
}
puts $handle $flavour_line
set unit_line "cells by unit:"
foreach unit [lsort [dict keys $units]] {
  append unit_line " $unit [dict get $units $unit]"
}
puts $handle $unit_line

# Worst paths over all clock groups
puts $handle "\nworst $::env(REPORT_PATHS) setup paths"
puts $handle [format "%10s  %-14s %-50s %s" slack_ps group startpoint endpoint]
set path_ends [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 [expr {$::env(REPORT_PATHS) - 1}]] {
  puts $handle [format "%10.1f  %-14s %-50s %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint_clock]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts $handle ""
close $handle
report_violators
tee -append -file $report [list report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) \
  -endpoint_path_count 1 -format end]
tee -append -file $report [list report_checks -path_delay max -group_path_count 1 \
  -fields {fanout cap slew} -digits 1]
tee -append -file $report {check_setup}
check_setup -verbose

write_db $::env(OUT_ODB)
write_def $::env(DEF)
