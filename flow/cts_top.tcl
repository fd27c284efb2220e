read_db $::env(IN_ODB)

# CORNERS
# The FF views have a few arcs that the SS views lack (STA-1111).
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(TOP_MACRO_LIBS_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(TOP_MACRO_LIBS_FF)] {
  read_liberty -corner ff $lib
}
set_thread_count $::env(THREADS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Clock arrival at a pin, relative to the scan mux output
proc arrival {pin_name corner {clock core_tree}} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  return [ps [dict get $found $clock $corner]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ROOT
set root_pin [get_pins $::env(CORE_CLOCK_ROOT)]
set root_name [file dirname $::env(CORE_CLOCK_ROOT)]
set root_iterm [[$block findInst $root_name] findITerm [file tail $::env(CORE_CLOCK_ROOT)]]
set root_net [$root_iterm getNet]
lassign [location $root_iterm] root_x root_y

# SRAMS OFF THE TREE
# The tree builder gives SRAMs and partitions one macro tree of their own, clocked well apart from the
# registers. The SRAMs are taken off and hung back on by arrival once the register tree stands.
set sram_pins {}
set port_pins {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $::env(SRAM_NAME)} {
    lappend sram_pins $iterm
  } else {
    lappend port_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "root net [$root_net getName]: [llength $sram_pins] SRAM clock pins taken off, [llength $port_pins] partition pins"

# CLOCK TREE
# The SDC's clocks reach the root through the clock switch and the scan mux. The tree is built and
# measured on one clock at the scan mux output, where the specification's insertion is counted from.
create_clock -name core_tree -period $::env(CLOCK_PERIOD_PS) $root_pin
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
clock_tree_synthesis \
  -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
  -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION BRANCH
# The deepest buffer above all partition pins roots their macro tree. The builder balanced that tree
# to the pins, so it is lifted to the root net here and balanced to the partitions' registers below.
proc drivers_above {iterm stop} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne $stop} {
    set inst [[$net getFirstOutput] getInst]
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}
set chains [lmap iterm $port_pins {drivers_above $iterm $root_net}]
foreach inst [lindex $chains 0] {
  set shared 1
  foreach chain $chains {
    if {[lsearch -exact $chain $inst] < 0} {
      set shared 0
    }
  }
  if {$shared} {
    set port_root $inst
    break
  }
}
puts "partition branch rooted at [$port_root getName]"
set branch_insts {}
foreach chain $chains {
  foreach inst $chain {
    lappend branch_insts [$inst getName]
    if {$inst eq $port_root} break
  }
}

# Buffers left without a load above the branch are removed.
set port_input [$port_root findITerm A]
set upper_net [$port_input getNet]
$port_input disconnect
$port_input connect $root_net
while {$upper_net ne $root_net && [llength [$upper_net getITerms]] == 1} {
  set driver [[$upper_net getFirstOutput] getInst]
  set next_net [[$driver findITerm A] getNet]
  puts "removed [$driver getName], which fed only the partition branch"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $upper_net
  set upper_net $next_net
}
estimate_parasitics -placement

# ARRIVALS
proc register_mean {corner} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_tree] name pins means
  return [ps [dict get $means $corner]]
}

proc pin_mean {iterms corner} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival [iterm_name $iterm] $corner]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Output pins of the tree's buffers within a radius, with their arrival at SS
proc tree_taps {x y radius} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {!([string match clkbuf_* $name] || [string match clk_leaf_delay_* $name]) || $name in $::branch_insts} continue
    set output [$inst findITerm Y]
    lassign [location $output] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    if {$distance > $radius} continue
    lappend taps [list $output $distance [arrival [iterm_name $output] ss]]
  }
  return $taps
}

# The tap whose arrival, plus the delay that follows it, is nearest the target. Distance counts
# against a tap, because a long stub on an upper tree net slows every register below it.
proc nearest_tap {taps target delay} {
  set best ""
  foreach tap $taps {
    lassign $tap output distance time
    set error [expr {abs($time + $delay - $target) + $::env(TOP_TAP_DISTANCE_COST_PS) * $distance}]
    if {$best eq "" || $error < $best_error} {
      set best $output
      set best_error $error
    }
  }
  return $best
}

# LEAF BALANCE
# The builder leaves the top's registers about 90 ps apart, the late ones behind long-wire buffers.
# Each early leaf buffer gets delay buffers ahead of it until its registers are within half a
# buffer of the latest leaf.
proc leaf_means {} {
  lassign [::clock_arrival::measure core_tree] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    dict lappend sums [$driver getName] [ps [dict get $corners ss]]
  }
  return [dict map {leaf values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}
set leaf_buffers 0
set latest [tcl::mathfunc::max {*}[dict values [leaf_means]]]
for {set pass 0} {$pass < 3} {incr pass} {
  set means [leaf_means]
  set changed 0
  dict for {leaf mean} $means {
    if {![string match clkbuf_* $leaf] || $mean >= $latest - $::env(TOP_PIN_BALANCE_PS)} continue
    set count [expr {max(1, int(($latest - $mean) / $::env(TOP_DELAY_BUFFER_PS) + 0.25))}]
    set leaf_input [[$block findInst $leaf] findITerm A]
    lassign [location $leaf_input] x y
    for {set step 0} {$step < $count} {incr step} {
      set name clk_leaf_delay_$leaf_buffers
      set buffer [new_buffer $name [lindex $::env(TOP_CTS_BUFFERS) 0] $x $y]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      set upper [$leaf_input getNet]
      $leaf_input disconnect
      [$buffer findITerm A] connect $upper
      [$buffer findITerm Y] connect $net
      $leaf_input connect $net
      set leaf_input [$buffer findITerm A]
      incr leaf_buffers
    }
    set changed 1
  }
  estimate_parasitics -placement
  if {!$changed} break
}
set means [leaf_means]
puts [format "leaves evened with %d buffers: leaf means %.1f to %.1f ps" $leaf_buffers \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# PARTITION PINS
# The builder's macro tree leaves the eight pins tens of ps apart. Early pins get delay buffers of
# their own until they are within half a buffer of the latest.
proc pin_arrival {iterm} {
  return [arrival [iterm_name $iterm] ss]
}
# Pins that share a leaf net speed each other up when one of them is split off, so the pass repeats.
set pin_buffers 0
set port_latest [tcl::mathfunc::max {*}[lmap iterm $port_pins {pin_arrival $iterm}]]
for {set pass 0} {$pass < 3} {incr pass} {
  set early {}
  foreach iterm $port_pins {
    set time [pin_arrival $iterm]
    if {$time < $port_latest - $::env(TOP_PIN_BALANCE_PS)} {
      lappend early $iterm [expr {max(1, int(($port_latest - $time) / $::env(TOP_DELAY_BUFFER_PS) + 0.25))}]
    }
  }
  if {![llength $early]} break
  foreach {iterm count} $early {
    lassign [location $iterm] x y
    for {set step 0} {$step < $count} {incr step} {
      set name clk_port_delay_$pin_buffers
      set buffer [new_buffer $name [lindex $::env(TOP_CTS_BUFFERS) 0] $x $y]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      set upper [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $upper
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      lappend branch_insts $name
      incr pin_buffers
    }
  }
  estimate_parasitics -placement
}
puts [format "partition pins evened with %d buffers: %s" $pin_buffers \
  [join [lmap iterm $port_pins {format %.1f [pin_arrival $iterm]}] " "]]

# PARTITION BALANCE
# A partition register is clocked the partition's own insertion after its pin. When the partitions'
# registers come out early, their branch moves down the register tree to the tap that evens them
# with the top's mean. When they come out late, delay buffers go ahead of the register tree.
set port_latency [lindex $::env(PORT_CORE_LATENCY_SS_PS) 1]
set top_mean [register_mean ss]
set port_arrival [pin_mean $port_pins ss]
set branch_delay [expr {$port_arrival - [arrival [$port_root getName]/A ss]}]
set late [expr {$port_arrival + $port_latency - $top_mean}]
puts [format "tree built: top registers %.1f ps, partition pins %.1f ps (branch %.1f ps), partition registers late by %.1f ps" \
  $top_mean $port_arrival $branch_delay $late]

set register_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $port_root} {
    lappend register_loads $iterm
  }
}
set delay_count 0
set previous_late $late
while {$late > 0 && $delay_count < $::env(TOP_CTS_MAX_DELAY_BUFFERS)} {
  set delay_buffer [new_buffer clk_delay_$delay_count [lindex $::env(TOP_CTS_BUFFERS) 0] $root_x $root_y]
  set delay_net [odb::dbNet_create $block clk_delay_$delay_count]
  $delay_net setSigType CLOCK
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay_buffer findITerm A] connect $root_net
  [$delay_buffer findITerm Y] connect $delay_net
  set register_loads [list [$delay_buffer findITerm A]]
  estimate_parasitics -placement
  set top_mean [register_mean ss]
  set late [expr {[pin_mean $port_pins ss] + $port_latency - $top_mean}]
  incr delay_count
  # The last buffer stays only if it brought the two closer.
  if {abs($late) > abs($previous_late)} {
    puts "delay buffer $delay_count overshoots ($late ps), removed"
    foreach iterm [$delay_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $delay_net
    incr delay_count -1
    estimate_parasitics -placement
    set top_mean [register_mean ss]
    set late [expr {[pin_mean $port_pins ss] + $port_latency - $top_mean}]
    break
  }
  set previous_late $late
}
# The branch moves only where the tap brings it closer than the root does.
if {$late < 0} {
  set taps [tree_taps $root_x $root_y $::env(TOP_PORT_TAP_RADIUS_UM)]
  set target [expr {$top_mean - $port_latency}]
  set tap [nearest_tap $taps $target $branch_delay]
  if {$tap ne "" && abs([arrival [iterm_name $tap] ss] + $branch_delay - $target) < abs($late)} {
    [$port_root findITerm A] disconnect
    [$port_root findITerm A] connect [$tap getNet]
    estimate_parasitics -placement
  }
}
set top_mean [register_mean ss]
puts [format "balanced with %d delay buffers: top registers %.1f ps, partition registers %.1f ps" \
  $delay_count $top_mean [expr {[pin_mean $port_pins ss] + $port_latency}]]
lassign [::clock_arrival::measure core_tree] name pins means
set times [lmap {pin corners} $pins {ps [dict get $corners ss]}]
puts [format "top registers before the SRAMs: %.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# SRAM CLOCKS
# Each SRAM gets a buffer at its clock pin, fed from the nearby tree tap whose arrival puts the pin
# the offset ahead of the registers' mean. Taps include the delay buffers ahead of the leaves, which
# step by about one buffer. A second pass corrects each pick by the delay it measured.
set sram_target [expr {$top_mean - $::env(SRAM_CLOCK_OFFSET_PS)}]
set sram_buffers {}
set index 0
foreach iterm $sram_pins {
  lassign [location $iterm] x y
  set buffer [new_buffer clk_sram_$index $::env(SRAM_CLOCK_BUFFER) $x $y]
  set net [odb::dbNet_create $block clk_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set radius $::env(TOP_SRAM_TAP_RADIUS_UM)
  set taps [tree_taps $x $y $radius]
  while {[llength $taps] < 2} {
    set radius [expr {1.5 * $radius}]
    set taps [tree_taps $x $y $radius]
  }
  [$buffer findITerm A] connect [[nearest_tap $taps $sram_target $::env(SRAM_CLOCK_BUFFER_DELAY_PS)] getNet]
  lappend sram_buffers [list $buffer $iterm $taps]
  incr index
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry buffer iterm taps
  set input [$buffer findITerm A]
  set delay [expr {[arrival [iterm_name $iterm] ss] - [arrival [iterm_name $input] ss]}]
  set tap [nearest_tap $taps $sram_target $delay]
  if {[$tap getNet] ne [$input getNet]} {
    $input disconnect
    $input connect [$tap getNet]
  }
}

# LEGALIZE
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
write_db [file rootname $::env(OUT_ODB)]_tree.odb

# TREE REPORT
# Arrivals count from the scan mux output. A partition's registers are its pin plus its own insertion.
proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc tree_report {title clock} {
  global port_pins sram_pins root_pin
  set handle [open $::env(REPORT) a]
  puts $handle "\n$title"
  puts $handle [format "%-6s %-22s %6s %8s %8s %8s" corner sinks count min_ps mean_ps max_ps]
  foreach corner {ss ff} {
    set root [arrival [get_full_name $root_pin] $corner $clock]
    lassign [::clock_arrival::measure $clock] name pins means
    set registers {}
    # Registers of the clock switch are clocked ahead of the root and are no sinks of the tree.
    dict for {pin corners} $pins {
      set time [expr {[ps [dict get $corners $corner]] - $root}]
      if {$time >= 0} {
        lappend registers $time
      }
    }
    set ports [lmap iterm $port_pins {expr {[arrival [iterm_name $iterm] $corner $clock] - $root}}]
    set srams [lmap iterm $sram_pins {expr {[arrival [iterm_name $iterm] $corner $clock] - $root}}]
    lassign [spread $registers] top_min top_mean top_max
    lassign [spread $ports] port_min port_mean port_max
    lassign [spread $srams] sram_min sram_mean sram_max
    lassign $::env(PORT_CORE_LATENCY_[string toupper $corner]_PS) inner_min inner_mean inner_max
    puts $handle [format "%-6s %-22s %6d %8.1f %8.1f %8.1f" $corner "top registers" [llength $registers] \
      $top_min $top_mean $top_max]
    puts $handle [format "%-6s %-22s %6d %8.1f %8.1f %8.1f" $corner "partition pins" [llength $ports] \
      $port_min $port_mean $port_max]
    puts $handle [format "%-6s %-22s %6d %8.1f %8.1f %8.1f" $corner "partition registers" [llength $ports] \
      [expr {$port_min + $inner_min}] [expr {$port_mean + $inner_mean}] [expr {$port_max + $inner_max}]]
    puts $handle [format "%-6s %-22s %6d %8.1f %8.1f %8.1f" $corner "SRAM pins" [llength $srams] \
      $sram_min $sram_mean $sram_max]
    set low [expr {min($top_min, $port_min + $inner_min)}]
    set high [expr {max($top_max, $port_max + $inner_max)}]
    puts $handle [format "%-6s insertion %.1f ps, skew %.1f ps over all registers, SRAM pins %.1f ps ahead of the top's mean" \
      $corner $high [expr {$high - $low}] [expr {$top_mean - $sram_mean}]]
  }
  close $handle
}

proc timing_report {title} {
  set handle [open $::env(REPORT) a]
  puts $handle "\n$title"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $handle [format "failing endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $handle
}

close [open $::env(REPORT) w]
set handle [open $::env(REPORT) a]
puts $handle [format "partitions balanced with %d delay buffers at the root, branch on %s" \
  $delay_count [[[$port_root findITerm A] getNet] getName]]
close $handle
tree_report "clock tree from the scan mux output, estimated wires" core_tree

# PROPAGATED CLOCKS
# The SDC is read again so that the port budgets count from the built tree's mean arrival.
delete_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
timing_report "timing after the tree, before repair"
source $::env(FLOW_DIR)/path_classes_top.tcl
path_class_report "worst paths by class after the tree"

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
estimate_parasitics -placement
# The partitions' scan clock pins hang on the clk_scan port net ahead of the core tree, so the shift
# ports miss hold by about a nanosecond against the core registers' mean. That offset belongs to the
# scan clock's own branch, so hold repair is kept off those port nets.
set held_nets {}
foreach port [get_ports $::env(TOP_HOLD_SKIP_PORTS)] {
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  lappend held_nets [$port_net getName]
  foreach iterm [$port_net getITerms] {
    set other [[$iterm getInst] findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]]
    if {$other ne "NULL" && [$other getNet] ne "NULL"} {
      lappend held_nets [[$other getNet] getName]
    }
  }
}
set_dont_touch [get_nets $held_nets]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
unset_dont_touch [get_nets $held_nets]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
timing_report "timing after setup and hold repair"
path_class_report "worst paths by class after repair"
tree_report "clock tree after repair, clk_isp from the scan mux output" $::env(CTS_CORE_CLOCK)
tee -append -file $::env(REPORT) {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $::env(REPORT) {report_checks -path_delay max -group_path_count 3 -format end}
tee -append -file $::env(REPORT) {report_checks -path_delay min -group_path_count 3 -format end}

write_db $::env(OUT_ODB)
write_def $::env(DEF)
