source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
read_design_corners $::env(THREADS) $::env(TOP_MACRO_LIBS_SS) $::env(TOP_MACRO_LIBS_FF)
set_repair_rules
source $::env(FLOW_DIR)/strips.tcl
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc centroid {iterms} {
  set xs [lmap iterm $iterms {lindex [location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [location $iterm] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A clock buffer driven from a net, placed at x y, with a net of its own on its output. Nets never
# take their buffer's name, since a SPEF reader would take the node net:N for pin N of the buffer.
set repeater_count 0
proc buffer_after {net prefix x y} {
  set name ${prefix}_$::repeater_count
  incr ::repeater_count
  set buffer [new_buffer $name [lindex $::env(TOP_CTS_BUFFERS) 0] $x $y]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# Repeaters along a path of points in database units, at most a step apart (TOP_REPEATER_UM by
# default), the last at the path's end. Returns the last repeater's net.
proc repeat_along {net points prefix {step_um ""}} {
  if {$step_um eq ""} {
    set step_um $::env(TOP_REPEATER_UM)
  }
  set step [expr {$step_um * $::dbu}]
  set segments {}
  set length 0.0
  for {set index 0} {$index + 1 < [llength $points]} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {$index + 1}]] x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $piece]
    set length [expr {$length + $piece}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  for {set repeater 1} {$repeater <= $count} {incr repeater} {
    set distance [expr {$length * $repeater / $count}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 piece
      if {$distance <= $piece || $segment eq [lindex $segments end]} {
        set fraction [expr {$piece > 0 ? min(1.0, $distance / $piece) : 0.0}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        break
      }
      set distance [expr {$distance - $piece}]
    }
    set net [buffer_after $net $prefix $x $y]
  }
  return $net
}

# Delay buffers in series just ahead of a load pin
proc delay_ahead {iterm count prefix} {
  lassign [location $iterm] x y
  for {set step 0} {$step < $count} {incr step} {
    set upper [$iterm getNet]
    set lower [buffer_after $upper $prefix $x $y]
    set buffer [[$lower getFirstOutput] getInst]
    $iterm disconnect
    $iterm connect $lower
    set iterm [$buffer findITerm A]
  }
  return $iterm
}

# Early pins get delay buffers of their own until each is within half a buffer of the latest.
proc even_pins {iterms clock prefix} {
  set count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set times [lmap iterm $iterms {arrival [iterm_name $iterm] ss $clock}]
    set latest [tcl::mathfunc::max {*}$times]
    set changed 0
    foreach iterm $iterms time $times {
      if {$time >= $latest - $::env(TOP_PIN_BALANCE_PS)} continue
      set buffers [expr {max(1, int(($latest - $time) / $::env(TOP_DELAY_BUFFER_PS) + 0.25))}]
      delay_ahead $iterm $buffers $prefix
      incr count $buffers
      set changed 1
    }
    estimate_parasitics -placement
    if {!$changed} break
  }
  return $count
}

# Mean arrival of a clock over the top's own registers, without SRAMs and partitions
proc top_register_mean {clock corner} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend times [ps [dict get $corners $corner]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ROOT
set root_pin [get_pins $::env(CORE_CLOCK_ROOT)]
set root_name [file dirname $::env(CORE_CLOCK_ROOT)]
set root_iterm [[$block findInst $root_name] findITerm [file tail $::env(CORE_CLOCK_ROOT)]]
set root_net [$root_iterm getNet]
lassign [location $root_iterm] root_x root_y

# MACROS OFF THE TREE
# The tree builder gives SRAMs and partitions one macro tree of their own, clocked well apart from the
# registers. Both are taken off and get trees of their own once the register tree stands. Registers
# named in SRAM_CLOCK_REGISTERS (none by default) join the SRAMs' tree and its offset.
set sram_pins {}
set port_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock]} {
    if {$::env(SRAM_CLOCK_REGISTERS) ne "" && [string match $::env(SRAM_CLOCK_REGISTERS) [$inst getName]]} {
      lappend sram_pins $iterm
    }
    continue
  }
  if {[$master getName] eq $::env(SRAM_NAME)} {
    lappend sram_pins $iterm
  } else {
    lappend port_pins $iterm
  }
}
foreach iterm [concat $sram_pins $port_pins] {
  $iterm disconnect
}
puts "root net [$root_net getName]: [llength $sram_pins] SRAM and select register and [llength $port_pins] partition clock pins taken off"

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

# ARRIVALS
proc pin_mean {iterms corner {clock core_tree}} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival [iterm_name $iterm] $corner $clock]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# LEAF BALANCE
# The builder leaves the top's registers about 90 ps apart, the late ones behind long-wire buffers.
# Each early leaf buffer gets delay buffers ahead of its registers until they are within half a
# buffer of the latest leaf. The tree is legalized first, so that the leaves are measured where
# they will stay.
# Useful skew: the return registers and the return slot copies that select their barrel stop
# TOP_EARLY_PS short of the others, tapped off their leaf's delay chain where they share a leaf. Their
# cycle 4 (return barrel and the crossing to the partitions) missed setup by 163 ps after the tree
# in a trial while cycle 3, which the return registers end, had 116 ps to spare; in R18 the worst
# cycle 4 path started at a return slot copy behind three delay buffers.
proc leaf_means {} {
  lassign [::clock_arrival::measure core_tree] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    dict lappend sums [$driver getName] [ps [dict get $corners ss]]
  }
  return [dict map {leaf values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc early_register {name} {
  foreach pattern $::env(TOP_EARLY_REGISTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc delay_count {target mean} {
  return [expr {int(($target - $mean) / $::env(TOP_DELAY_BUFFER_PS) + 0.25)}]
}

detailed_placement
estimate_parasitics -placement

# LATE LEAVES
# The builder reaches the leaves in the die's corners (the buffer manager's camera registers beside
# the corner partitions) through long-wire buffers on 100 to 165 um nets, about 90 ps after the
# median leaf, and extraction adds to such wires what the estimate leaves out. Rather than delay
# every other leaf to them, the leaves later than the target get a branch of their own from the
# root, one for each net that fed them, with repeaters at most TOP_REPEATER_UM apart. Buffers left
# without loads go.
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^(clkbuf_|wire|max_length)} [$inst getName]]} {
      return
    }
    set upper [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

set means [leaf_means]
set leaf_target [quantile [dict values $means] $::env(TOP_LEAF_TARGET_QUANTILE)]
set late_inputs {}
dict for {leaf mean} $means {
  if {$mean <= $leaf_target + $::env(TOP_PIN_BALANCE_PS) || ![string match clkbuf_* $leaf]} continue
  set input [[$block findInst $leaf] findITerm A]
  dict lappend late_inputs [[$input getNet] getName] $input
}
set late_branches 0
set late_leaves 0
if {[dict size $late_inputs]} {
  set late_head [buffer_after $root_net clk_late_head $root_x $root_y]
  dict for {net_name inputs} $late_inputs {
    set old_net [$block findNet $net_name]
    lassign [centroid $inputs] x y
    set branch [repeat_along $late_head [list [list $root_x $root_y] [list $x $root_y] [list $x $y]] clk_late]
    foreach input $inputs {
      $input disconnect
      $input connect $branch
      incr late_leaves
    }
    remove_unloaded $old_net
    incr late_branches
  }
  detailed_placement
  estimate_parasitics -placement
}
set late_line [format "late leaves: %d leaves later than %.1f ps at SS on %d branches of their own" \
  $late_leaves [expr {$leaf_target + $::env(TOP_PIN_BALANCE_PS)}] $late_branches]
puts $late_line

set leaf_buffers 0
set latest $leaf_target
set early_target [expr {$latest - $::env(TOP_EARLY_PS)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set means [leaf_means]
  set changed 0
  dict for {leaf mean} $means {
    if {!([string match clkbuf_* $leaf] || [string match clk_leaf_delay_* $leaf])} continue
    # The delay goes between the leaf and its registers, since an upper buffer that also drives a
    # few registers would otherwise delay every leaf below it (100 ps late in a trial).
    set leaf_net [[[$block findInst $leaf] findITerm Y] getNet]
    set normal {}
    set early {}
    foreach iterm [$leaf_net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && ![string match clk* $name]} {
        if {[early_register $name]} {
          lappend early $iterm
        } else {
          lappend normal $iterm
        }
      }
    }
    set target [expr {[llength $normal] ? $latest : $early_target}]
    if {![llength $normal] && ![llength $early]} continue
    if {$mean >= $target - $::env(TOP_PIN_BALANCE_PS)} continue
    set count [expr {max(1, [delay_count $target $mean])}]
    set early_count [expr {[llength $normal] ? min($count, max(0, [delay_count $early_target $mean])) : $count}]
    lassign [centroid [concat $normal $early]] x y
    set upper $leaf_net
    set early_net $leaf_net
    for {set step 0} {$step < $count} {incr step} {
      set upper [buffer_after $upper clk_leaf_delay $x $y]
      incr leaf_buffers
      if {$step + 1 == $early_count} {
        set early_net $upper
      }
    }
    foreach iterm $normal {
      $iterm disconnect
      $iterm connect $upper
    }
    if {![llength $normal]} {
      set early_net $upper
    }
    foreach iterm $early {
      $iterm disconnect
      $iterm connect $early_net
    }
    set changed 1
  }
  estimate_parasitics -placement
  if {!$changed} break
}
set means [leaf_means]
set leaf_line [format "leaves evened with %d buffers to %.1f ps: leaf means %.1f to %.1f ps at SS" $leaf_buffers \
  $latest [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
puts $leaf_line

# PARTITION CLOCKS
# The partitions get a tree of their own from the root. The builder's macro tree hung the partition
# pins on long unrepeated nets, whose delay the estimate missed by up to 40 ps against extraction, and
# left 270 ps of slew at the pins. Here each pin's branch has repeaters at most TOP_PORT_REPEATER_UM
# apart and one beside the pin, so the pin sees the slew that the partition's views assume. The
# step is longer than the other branches' so that the partitions are not clocked later than the
# register tree, which would add to every register's insertion.
# Each pin has a branch of its own up the central column and along the partition row.
set port_head [buffer_after $root_net clk_port_head $root_x $root_y]
foreach iterm $port_pins {
  lassign [location $iterm] pin_x pin_y
  set leaf [repeat_along $port_head [list [list $root_x $root_y] [list $root_x $pin_y] [list $pin_x $pin_y]] clk_port \
    $::env(TOP_PORT_REPEATER_UM)]
  $iterm disconnect
  $iterm connect $leaf
}
estimate_parasitics -placement
set port_even [even_pins $port_pins core_tree clk_port_even]

# A partition register is clocked the partition's own insertion after its pin. Early partitions get
# delay buffers ahead of their tree's head. Late ones get delay buffers ahead of the register tree.
set port_latency [lindex [view_latency ss $::env(CTS_CORE_CLOCK)] 1]
set head_input [[[$port_head getFirstOutput] getInst] findITerm A]
set port_delay 0
for {set pass 0} {$pass < 3} {incr pass} {
  set early [expr {[top_register_mean core_tree ss] - [pin_mean $port_pins ss] - $port_latency}]
  set count [expr {int(round($early / $::env(TOP_DELAY_BUFFER_PS)))}]
  if {$count <= 0} break
  set head_input [delay_ahead $head_input $count clk_port_delay]
  incr port_delay $count
  estimate_parasitics -placement
}

set register_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [$head_input getInst]} {
    lappend register_loads $iterm
  }
}
set delay_count 0
set late [expr {[pin_mean $port_pins ss] + $port_latency - [top_register_mean core_tree ss]}]
while {$late > $::env(TOP_DELAY_BUFFER_PS) / 2.0 && $delay_count < $::env(TOP_CTS_MAX_DELAY_BUFFERS)} {
  set delay_buffer [new_buffer clk_delay_$delay_count [lindex $::env(TOP_CTS_BUFFERS) 0] $root_x $root_y]
  set delay_net [odb::dbNet_create $block clk_delay_${delay_count}_net]
  $delay_net setSigType CLOCK
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay_buffer findITerm A] connect $root_net
  [$delay_buffer findITerm Y] connect $delay_net
  set register_loads [list [$delay_buffer findITerm A]]
  estimate_parasitics -placement
  set late [expr {[pin_mean $port_pins ss] + $port_latency - [top_register_mean core_tree ss]}]
  incr delay_count
}
set port_line [format "partition tree: %d evening and %d delay buffers, %d delay buffers ahead of the registers, partition registers %.1f ps against the top's %.1f ps at SS" \
  $port_even $port_delay $delay_count [expr {[pin_mean $port_pins ss] + $port_latency}] [top_register_mean core_tree ss]]
puts $port_line

# SRAM CLOCKS
# The SRAMs get a tree of their own from the root, split in halves by position, with repeaters on
# each branch and one at each clock pin. After evening the pins, delay buffers ahead of its head
# put them the offset ahead of the top registers' mean, which gives the SRAM's long read its time.

proc build_tree {net x y iterms prefix} {
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    lassign [location $iterm] pin_x pin_y
    set leaf [repeat_along $net [list [list $x $y] [list $pin_x $y] [list $pin_x $pin_y]] $prefix]
    $iterm disconnect
    $iterm connect $leaf
    return
  }
  set xs [lmap iterm $iterms {lindex [location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [location $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  foreach group [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    lassign [centroid $group] group_x group_y
    set branch [repeat_along $net [list [list $x $y] [list $group_x $y] [list $group_x $group_y]] $prefix]
    build_tree $branch $group_x $group_y $group $prefix
  }
}

set sram_head [buffer_after $root_net clk_sram_head $root_x $root_y]
build_tree $sram_head $root_x $root_y $sram_pins clk_sram
estimate_parasitics -placement
set sram_even [even_pins $sram_pins core_tree clk_sram_even]

set sram_target [expr {[top_register_mean core_tree ss] - $::env(SRAM_CLOCK_OFFSET_PS)}]
set head_input [[[$sram_head getFirstOutput] getInst] findITerm A]
set sram_delay 0
for {set pass 0} {$pass < 3} {incr pass} {
  set early [expr {$sram_target - [pin_mean $sram_pins ss]}]
  set count [expr {int(round($early / $::env(TOP_DELAY_BUFFER_PS)))}]
  if {$count <= 0} break
  set head_input [delay_ahead $head_input $count clk_sram_delay]
  incr sram_delay $count
  estimate_parasitics -placement
}
set sram_line [format "SRAM tree: %d evening and %d delay buffers, pins %.1f ps against a target of %.1f ps at SS" \
  $sram_even $sram_delay [pin_mean $sram_pins ss] $sram_target]
puts $sram_line

# SWITCH CLOCKS
# clk_isp and clk_park run from the north edge to the clock switch in the central column.
# They and clk_scan run in the middle of the strips between the partition rows and the die edge,
# and in the channel between the partitions nearest the root.
set core [$block getCoreArea]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    lappend partition_boxes [$inst getBBox]
  }
}
set north_y [expr {([tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]] + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]) / 2}]
set channel_x ""
foreach left $partition_boxes {
  foreach right $partition_boxes {
    if {[$left yMin] != [$right yMin] || [$right xMin] <= [$left xMax]} continue
    set middle [expr {([$left xMax] + [$right xMin]) / 2}]
    if {$channel_x eq "" || abs($middle - $root_x) < abs($channel_x - $root_x)} {
      set channel_x $middle
    }
  }
}
proc port_location {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  return [list $x $y]
}
foreach port {clk_isp clk_park} {
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  lassign [port_location $port] port_x port_y
  lassign [centroid $loads] load_x load_y
  set end [repeat_along $port_net [list [list $port_x $north_y] [list $channel_x $north_y] \
    [list $channel_x $load_y] [list $load_x $load_y]] clk_${port}_repeater]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $end
  }
}

# SCAN CLOCK
# clk_scan reaches the top's registers through the scan mux and the core tree, and each partition's
# pixel chain through its clk_scan pin on the partition's outer edge. Those pins are reached along
# the strips between the partitions and the die edge, evened, and delayed so that the pixel chains
# are clocked with the top's registers, which keeps the scan ports' budgets on the core tree.
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_mux_input {}
set scan_pins {}
foreach iterm [$scan_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend scan_pins $iterm
  } else {
    lappend scan_mux_input $iterm
  }
}
lassign [port_location clk_scan] port_x port_y
lassign [centroid $scan_mux_input] mux_x mux_y
set mux_net [repeat_along $scan_net [list [list $port_x $south_y] [list $channel_x $south_y] \
  [list $channel_x $mux_y] [list $mux_x $mux_y]] clk_scan_mux_repeater]
foreach iterm $scan_mux_input {
  $iterm disconnect
  $iterm connect $mux_net
}

set scan_head [buffer_after $scan_net clk_scan_head $port_x $south_y]
set north_trunk [repeat_along $scan_head [list [list $port_x $south_y] [list $channel_x $south_y] \
  [list $channel_x $north_y]] clk_scan_trunk]
foreach iterm $scan_pins {
  lassign [location $iterm] pin_x pin_y
  if {$pin_y > $root_y} {
    set leaf [repeat_along $north_trunk [list [list $channel_x $north_y] [list $pin_x $north_y]] clk_scan_branch]
  } else {
    set leaf [repeat_along $scan_head [list [list $port_x $south_y] [list $pin_x $south_y]] clk_scan_branch]
  }
  $iterm disconnect
  $iterm connect $leaf
}

delete_clock [get_clocks core_tree]
create_clock -name scan_tree -period 10000 [get_ports clk_scan]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scan_even [even_pins $scan_pins scan_tree clk_scan_even]
set pixel_scan_latency [lindex [view_latency ss clk_scan] 1]
set scan_input [[[$scan_head getFirstOutput] getInst] findITerm A]
set scan_delay 0
for {set pass 0} {$pass < 3} {incr pass} {
  set early [expr {[top_register_mean scan_tree ss] - [pin_mean $scan_pins ss scan_tree] - $pixel_scan_latency}]
  set count [expr {int(round($early / $::env(TOP_DELAY_BUFFER_PS)))}]
  if {$count <= 0} break
  set scan_input [delay_ahead $scan_input $count clk_scan_delay]
  incr scan_delay $count
  estimate_parasitics -placement
}
set scan_line [format "scan clock: %d evening and %d delay buffers, top registers %.1f ps, partition pixel registers %.1f ps at SS" \
  $scan_even $scan_delay [top_register_mean scan_tree ss] [expr {[pin_mean $scan_pins ss scan_tree] + $pixel_scan_latency}]]
puts $scan_line
delete_clock [get_clocks scan_tree]
create_clock -name core_tree -period $::env(CLOCK_PERIOD_PS) $root_pin
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEGALIZE
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
write_db [file rootname $::env(OUT_ODB)]_tree.odb

close [open $::env(REPORT) w]
set handle [open $::env(REPORT) a]
puts $handle $late_line
puts $handle $leaf_line
puts $handle $port_line
puts $handle $sram_line
puts $handle $scan_line
close $handle
set windows [clock_group_report "clock tree from the scan mux output, estimated wires" core_tree]

# CLOCK POWER
# Clock buffers, their area and the clock network's power at TT-like default activity, as OpenSTA
# estimates them on the SS corner, for comparing trees.
set clock_buffers 0
set clock_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clkload|clk_)} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    incr clock_buffers
    set clock_area [expr {$clock_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
set power_text [sta::with_output_to_variable power_table {report_power -corner ss}]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_table -> clock_internal clock_switching clock_leakage clock_total]} {
  error "report_power gave no Clock row"
}
append_report [format "clock network: %d buffers, %.1f um2, %.3f mW at SS (internal %.3f, switching %.3f mW)" \
  $clock_buffers $clock_area [expr {$clock_total * 1e3}] [expr {$clock_internal * 1e3}] [expr {$clock_switching * 1e3}]]

# SKEW WINDOW
# The estimate moves by several ps against extraction, so the tree must leave room under the
# specification's limit. A tree outside it stops here, ahead of repair.
dict for {corner window} $windows {
  if {$window > $::env(TOP_SKEW_TARGET_PS)} {
    error [format "skew %.1f ps at %s over the tree's target of %s ps" $window $corner $::env(TOP_SKEW_TARGET_PS)]
  }
}

# PROPAGATED CLOCKS
# The SDC is read again so that the port budgets count from the built tree's mean arrival.
delete_clock [all_clocks]
estimate_parasitics -placement
read_sdc_after_tree
timing_report "timing after the tree, before repair"
source $::env(FLOW_DIR)/path_classes_top.tcl
path_class_report "worst paths by class after the tree"

# TIMING REPAIR
repair_setup $::env(TOP_SETUP_MARGIN_PS)
clear_strips
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
clear_strips
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
timing_report "timing after setup and hold repair"
path_class_report "worst paths by class after repair"
clock_group_report "clock tree after repair, clk_isp from the scan mux output" $::env(CTS_CORE_CLOCK)
report_violators
report_end_paths

write_db $::env(OUT_ODB)
write_def $::env(DEF)
