# ECO on the routed top's clock leaves, after the two ECO rounds of eco_top.tcl. Sign-off limits the
# slew at every register clock pin to 60 ps at TT. On R26 one leaf net (24 return registers behind a
# BUFx12 of the early-clock delay chain) was routed through about 1.1 kohm of M2 and M3 to its far
# sinks, and 10 of them read 64.9 ps at TT (69.9 ps at SS) while its driver's output read 21.4 ps;
# the next worst leaf read 38.5 ps at TT (46.8 ps at SS). A leaf whose clock pins read more than
# TOP_CLOCK_LEAF_SLEW_PS at SS on the extraction is split: the half of its sinks farthest from its
# driver moves to a copy of the driver, placed at their centroid and driven from the driver's own
# input, so that both halves keep the same stage count of the tree. Only the new buffers move, and
# only the nets that they touch are routed again.
source $::env(FLOW_DIR)/setup.tcl
read_design_corners $::env(TOP_ECO_THREADS) $::env(TOP_MACRO_LIBS_SS) $::env(TOP_MACRO_LIBS_FF)
read_spef_corners $::env(IN_SPEF)
read_sdc_after_tree
source $::env(FLOW_DIR)/path_classes_top.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
close [open $::env(REPORT) w]

set block [ord::get_db_block]
set ss [sta::find_scene ss]

# Worst slew in ps over the register clock pins of each net at SS: a dict of net name to
# {slew pin sinks}, with the number of register clock pins on the net.
proc leaf_slews {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    # The SRAMs' and partitions' clock pins have their own limits and trees.
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $::ss max 0 3], [$vertex slew_scenes_string fall $::ss max 0 3])}]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $leaves $net]} {
      dict set leaves $net [list $slew [get_full_name $pin] 1]
    } else {
      lassign [dict get $leaves $net] worst worst_pin count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      dict set leaves $net [list $worst $worst_pin [expr {$count + 1}]]
    }
  }
  return $leaves
}

proc report_leaves {title leaves names} {
  set lines [list $title]
  foreach name $names {
    lassign [dict get $leaves $name] slew pin count
    lappend lines [format "  %-28s %3d clock pins, worst %5.1f ps at SS (%s)" $name $count $slew $pin]
  }
  append_report [join $lines \n]
}

# The worst leaves before, and those over the limit
set before [leaf_slews]
set ranked [lsort -real -decreasing -index 1 [lmap {name figures} $before {list $name [lindex $figures 0]}]]
report_leaves "worst clock leaves before the ECO, extracted parasitics" $before \
  [lmap row [lrange $ranked 0 4] {lindex $row 0}]
set over {}
foreach row $ranked {
  if {[lindex $row 1] > $::env(TOP_CLOCK_LEAF_SLEW_PS)} {
    lappend over [lindex $row 0]
  }
}
append_report "leaves over $::env(TOP_CLOCK_LEAF_SLEW_PS) ps at SS: [llength $over]"

if {![llength $over]} {
  append_report "ECO: no clock leaf over the limit; passed through unchanged"
  write_db $::env(OUT_ODB)
  write_def $::env(ROUTE_DIR)/caryatid_lb_eco_clock.def
  file copy -force $::env(IN_SPEF) $::env(ROUTE_DIR)/caryatid_lb_eco_clock.spef
  exit
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

global_route -start_incremental

# SPLITS
set reroute {}
set new_insts {}
set treated {}
set count 0
foreach name $over {
  set net [$block findNet $name]
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    error "clock leaf $name: no driver or fewer than two sinks"
  }
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL"} {
    error "clock leaf $name: driver [$driver getName] has no net on A"
  }
  lassign [center $driver] dx dy
  set by_distance {}
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set by_distance [lsort -integer -decreasing -index 0 $by_distance]
  set far [lrange $by_distance 0 [expr {[llength $by_distance] / 2 - 1}]]
  set xs [lmap row $far {lindex $row 2}]
  set ys [lmap row $far {lindex $row 3}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  # Nets never take their buffer's name, since a SPEF reader would take net:N for pin N of the buffer.
  set copy_name clk_leaf_split_$count
  incr count
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${copy_name}_net]
  $output setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $output
  foreach row $far {
    set iterm [lindex $row 1]
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_insts $copy
  lappend reroute $net $input
  lappend treated $name ${copy_name}_net
  append_report [format "%s: %d of %d sinks moved to %s (%s) at %.2f %.2f um, driven from %s" $name \
    [llength $far] [llength $sinks] $copy_name [[$driver getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$input getName]]
}

# Only the new buffers are legalized; every other cell stays where it is.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [center $inst] x y
  append_report [format "%s legalized at %.2f %.2f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
detailed_route \
  -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
  -output_drc $::env(ROUTE_DIR)/eco_clock_drc.rpt \
  -verbose 1
global_connect
write_db $::env(OUT_ODB)
write_def $::env(ROUTE_DIR)/caryatid_lb_eco_clock.def

# REPORT
append_report "router violations after the ECO: [router_markers $::env(ROUTE_DIR)/eco_clock_drc.rpt]"
extract_spef $::env(ROUTE_DIR)/caryatid_lb_eco_clock.spef
read_spef_corners $::env(ROUTE_DIR)/caryatid_lb_eco_clock.spef
set after [leaf_slews]
report_leaves "the treated leaves after the ECO, extracted parasitics" $after $treated
set ranked [lsort -real -decreasing -index 1 [lmap {name figures} $after {list $name [lindex $figures 0]}]]
report_leaves "worst clock leaves after the ECO" $after [lmap row [lrange $ranked 0 4] {lindex $row 0}]
path_class_report "worst paths by class after the ECO, extracted parasitics"
clock_group_report "core clock after the ECO, extracted parasitics" $::env(CTS_CORE_CLOCK)
report_violators
