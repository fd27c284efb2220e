proc clock_arrival_ps {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  # Midway between the earliest and the latest arrival, so that the derates cancel.
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# ROOTS
# Each root is a label, the clock that it carries in this mode and the pin that the figures count from.
# Sinks are the register clock pins in the root's fanout. SRAM clock pins are kept apart, because they
# are meant to sit early on the tree.
foreach {label clock root} $::env(CLOCK_ROOTS) {
  set root_pin [get_pins -quiet $root]
  if {$root_pin eq ""} {
    set root_pin [sta::find_pin $root]
  }
  if {$root_pin eq "NULL"} {
    error "no pin or port $root"
  }
  set root_time [clock_arrival_ps $root_pin $clock]
  if {$root_time eq ""} {
    error "$clock does not reach $root"
  }

  set registers {}
  set memories {}
  set lost 0
  foreach pin [sta::get_fanout -from $root_pin -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set reference [get_property [$pin instance] ref_name]
    set memory [string match $::env(SRAM_NAME) $reference]
    if {!$memory && ![get_property $pin is_register_clock]} {
      continue
    }
    set time [clock_arrival_ps $pin $clock]
    if {$time eq ""} {
      incr lost
    } elseif {$memory} {
      lappend memories [expr {$time - $root_time}]
    } else {
      lappend registers [expr {$time - $root_time}]
    }
  }
  if {![llength $registers]} {
    error "no register clock pin found behind $root"
  }

  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set memory_text "srams 0"
  if {[llength $memories]} {
    set memory_mean [expr {[tcl::mathop::+ {*}$memories] / [llength $memories]}]
    set memory_text [format "srams %d sram_min %.1f sram_max %.1f sram_offset %.1f" [llength $memories] \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] [expr {$memory_mean - $mean}]]
  }
  puts [format "clock %s %s %s %s sinks %d unreached %d min %.1f max %.1f skew %.1f %s" \
    $::env(MODE) $::env(CORNER) $label $clock [llength $registers] $lost $low $high [expr {$high - $low}] $memory_text]
}

# CLOCK-PATH SLEW
# Every pin that a clock reaches from its source in this mode, up to and including the register clock pins.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins $source {*}[sta::get_fanout -from $source -flat]
  }
}
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 1e30}]
set measured 0
set over 0
set worst_slew 0
set worst_pin none
foreach pin [lsort -unique $clock_pins] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr measured
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    if {[incr over] <= 5} {
      puts [format "slew over %s %.1f" [get_full_name $pin] $slew]
    }
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "slew %s %s pins %d over %d worst %.1f at %s" $::env(MODE) $::env(CORNER) $measured $over $worst_slew $worst_pin]
