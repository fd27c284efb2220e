# CORE CLOCK BY REGISTER GROUP
# Arrivals count from the scan mux output. A partition's registers are its clock pin plus the
# insertion that its own views give (min, mean, max).
proc register_group {name} {
  foreach {group patterns} $::env(TOP_CLOCK_GROUPS) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc view_latency {corner clock} {
  set handle [open $::env(PORT_VIEWS)/clocks_$corner.rpt]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [lrange $line 2 4]
    }
  }
  error "the partition's $corner clock report has no line for $clock"
}

proc pin_arrival {pin corner clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock $corner]} {
    error "$clock does not reach [get_full_name $pin] at $corner"
  }
  return [ps [dict get $found $clock $corner]]
}

# Appends the report to REPORT and returns the skew over all registers at each corner.
proc clock_group_report {title clock} {
  set block [ord::get_db_block]
  set root_pin [get_pins $::env(CORE_CLOCK_ROOT)]
  set port_pins {}
  set sram_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $::env(SRAM_NAME)} {
      lappend sram_pins [get_pins [$inst getName]/clk]
    } else {
      lappend port_pins [get_pins [$inst getName]/$::env(PORT_CLOCK_PIN)]
    }
  }

  set handle [open $::env(REPORT) a]
  puts $handle "\n$title"
  puts $handle [format "%-6s %-22s %6s %8s %8s %8s" corner sinks count min_ps mean_ps max_ps]
  set windows {}
  foreach corner {ss ff} {
    set root [pin_arrival $root_pin $corner $clock]
    lassign [::clock_arrival::measure $clock] name pins means
    set registers {}
    set groups {}
    # Registers of the clock switch are clocked ahead of the root and are no sinks of the tree.
    dict for {pin corners} $pins {
      set db_inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$db_inst getMaster] isBlock]} continue
      set time [expr {[ps [dict get $corners $corner]] - $root}]
      if {$time >= 0} {
        lappend registers $time
        dict lappend groups [register_group [$db_inst getName]] $time
      }
    }
    foreach group [lsort [dict keys $groups]] {
      set times [dict get $groups $group]
      lassign [spread $times] group_min group_mean group_max
      puts $handle [format "%-6s %-22s %6d %8.1f %8.1f %8.1f" $corner "top $group" [llength $times] \
        $group_min $group_mean $group_max]
    }
    set ports [lmap pin $port_pins {expr {[pin_arrival $pin $corner $clock] - $root}}]
    set srams [lmap pin $sram_pins {expr {[pin_arrival $pin $corner $clock] - $root}}]
    lassign [spread $registers] top_min top_mean top_max
    lassign [spread $ports] port_min port_mean port_max
    lassign [spread $srams] sram_min sram_mean sram_max
    lassign [view_latency $corner $::env(CTS_CORE_CLOCK)] inner_min inner_mean inner_max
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
    dict set windows $corner [expr {$high - $low}]
  }
  close $handle
  return $windows
}
