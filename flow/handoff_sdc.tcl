suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners ss ff tt
foreach corner {ss ff tt} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# PARASITICS
# The SPEF is read into every corner. Read once without a corner, it left FF and TT timed fast against a
# session of that corner alone (FF by about 3%), and each port budget there counted from a reference
# arrival that no model or netlist session sees.
foreach corner {ss ff tt} {
  read_spef -corner $corner $::env(SPEF)
}

# MODE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set name $::env(OUT_DIR)/$::env(LEVEL)_$::env(MODE)
write_sdc -no_timestamp $name.sdc

# BOUNDARY CONSTRAINTS
# A timing model has no registers to refer to, so a port delay that counts from a register's clock pin
# takes in that pin's clock arrival at the corner, as the timer does on the netlist: the late arrival for
# -max and the early one for -min, at inputs and outputs alike. Cell and pin constraints are inside the
# model. The top's model carries the derates in every arc, so they are dropped here (MODEL_DERATED 1). The
# partition's views carry them in their check arcs alone, because the top derates their delay arcs like
# any cell's, so the partition's boundary SDC keeps them. Timing is brought up to date first, since the
# constraints read after the last reference have dropped the arrivals.
report_worst_slack -max
set handle [open $name.sdc]
set lines [split [string map [list "\\\n" ""] [read $handle]] "\n"]
close $handle

# The top's model holds the SDC's driver of each clock port (MODEL_DERATED 1), so its boundary SDC drives
# those ports with nothing.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} { lappend clock_ports [get_name $source] }
  }
}
foreach corner {ss ff tt} {
  set handle [open ${name}_${corner}_boundary.sdc w]
  puts $handle "# $::env(LEVEL) $::env(MODE) at $corner, at the ports of its timing model"
  set dropped 0
  foreach line $lines {
    if {[regexp {^(#|current_design|$)} $line] || ($::env(MODEL_DERATED) && [regexp {^set_timing_derate} $line])} {
      continue
    }
    if {[regexp {^(set_\w+_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\].*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
           $line -> command delay options clock pin ports]} {
      if {![regexp -- {-(min|max)\M} $options -> bound]} {
        error "no -min or -max in: $line"
      }
      set late [expr {$bound eq "max"}]
      set vertex [lindex [[sta::find_pin $pin] vertices] 0]
      set arrivals [::clock_arrival::edges $vertex rise [expr {$late ? "max" : "min"}]]
      set latency [sta::time_sta_ui [dict get $arrivals [list $clock $corner rise]]]
      if {$command eq "set_output_delay"} {
        set latency [expr {-$latency}]
      }
      set line [format "%s %.4f %s%s" $command [expr {$delay + $latency}] $options $ports]
    }
    if {$::env(MODEL_DERATED) && [regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
      continue
    }
    if {[regexp {get_pins|get_cells|get_nets} $line]} {
      incr dropped
      continue
    }
    puts $handle $line
  }
  close $handle
  puts "$corner boundary: $dropped commands on cells or pins left to the model"
}
