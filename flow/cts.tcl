source $::env(FLOW_DIR)/setup.tcl

# CORNERS
# Setup is repaired at SS and hold at SS and FF in one session.
read_design_corners $::env(THREADS)
set_repair_rules
set block [ord::get_db_block]

# CLOCK GATES
# The tree builder balances the free registers to the gated ones, so the gates' delay adds to every
# register's insertion. Stronger gates keep the core insertion near the partition's share.
set gate [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate
  }
}

# FORWARDED CLOCK
# The tree builder takes the window clock buffer for a gate and chains delay buffers ahead of it.
# It is kept off the tree and hung on it by arrival afterwards.
set window_buffer [$block findInst $::env(WINDOW_CLOCK_CELL)]
set window_input [$window_buffer findITerm A]
set core_net [$window_input getNet]
$window_input disconnect

# CLOCK TREE
# The flow SDC puts the scan clock on clk_core beside the functional clock, and two clocks on one
# port stop the tree builder (CTS-0114). The tree is built on one ideal clock a port.
foreach port $::env(CTS_CLOCK_PORTS) {
  create_clock -name $port -period $::env(CLOCK_PERIOD_PS) [get_ports $port]
}

# The platform estimates clock wires at the M2 to M3 average of 51 ohm/um. The trunks are routed on
# M4 to M6, so the tree is sized for M5 (19 ohm/um) to avoid overbuilding it.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -dont_use_dummy_load
detailed_placement
optimize_mirroring
global_connect
write_db [file rootname $::env(OUT_ODB)]_tree.odb

# PROPAGATED CLOCKS
# The SDC is read again so that the port budgets count from the built tree's mean arrival.
delete_clock [all_clocks]
estimate_parasitics -placement
read_sdc_after_tree

# The window clock goes on the tree net whose arrival, plus the buffer and port delay, is nearest
# the registers' mean arrival at SS.
proc arrival {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $found $::env(CTS_CORE_CLOCK) ss]
}
$window_input connect $core_net
set window_port [sta::find_pin win_clk]
set window_pin [get_pins $::env(WINDOW_CLOCK_CELL)/A]
set window_delay [expr {[arrival $window_port] - [arrival $window_pin]}]
set target [dict get [lindex [::clock_arrival::measure $::env(CTS_CORE_CLOCK)] 2] ss]
set best ""
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [get_pins [$inst getName]/Y]
  set found [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]
  if {![dict exists $found $::env(CTS_CORE_CLOCK) ss]} continue
  set error [expr {abs([dict get $found $::env(CTS_CORE_CLOCK) ss] + $window_delay - $target)}]
  if {$best eq "" || $error < $best_error} {
    set best $inst
    set best_error $error
  }
}
$window_input disconnect
$window_input connect [[$best findITerm Y] getNet]
estimate_parasitics -placement

# REPORTS
# Latency of every register clock pin and of the window clock port, and the worst slew at those pins
proc clock_report {title} {
  set handle [open $::env(REPORT) a]
  puts $handle "\n$title"
  puts $handle [format "%-14s %-6s %6s %8s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps slew_ps]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    set slews {}
    dict for {pin corners} $pins {
      set vertex [lindex [$pin vertices] 0]
      dict for {corner time} $corners {
        dict lappend times $corner [ps $time]
        set slew [expr {max([$vertex slew_scenes_string rise [sta::find_scene $corner] max 0 1], \
                             [$vertex slew_scenes_string fall [sta::find_scene $corner] max 0 1])}]
        dict set slews $corner [expr {max($slew, [dict exists $slews $corner] ? [dict get $slews $corner] : 0)}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $handle [format "%-14s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
        $low [ps [dict get $means $corner]] $high [expr {$high - $low}] [dict get $slews $corner]]
    }
  }
  set port [lindex [[sta::find_pin win_clk] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $port rise] {
    dict for {corner time} $corners {
      puts $handle [format "win_clk port on %s at %s: %.1f ps" $clock $corner [ps $time]]
    }
  }
  close $handle
}

close [open $::env(REPORT) w]
clock_report "clocks after the tree, estimated wires"
timing_report "timing after the tree, before repair"

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
estimate_parasitics -placement
# Flat timing reads hold inside the block a few ps worse than the block alone, so hold keeps a margin.
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent 25
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
timing_report "timing after setup and hold repair"
clock_report "clocks after repair"
report_violators
report_end_paths

write_db $::env(OUT_ODB)
