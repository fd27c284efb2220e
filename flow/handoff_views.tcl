suppress_message STA 1212
source $::env(FLOW_DIR)/setup.tcl
read_design
read_spef $::env(SPEF)

# One session of the top's timing model at one mode and corner. HANDOFF_STEP model (the default) writes
# the model; HANDOFF_STEP arcs measures into ARCS what view_arcs.py mends in it (as for the partition's
# views), with the port budgets left out, since each clock in turn takes 0 ps at every port there.
set step [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "model"}]
if {$step ni {model arcs}} { error "handoff_views.tcl: HANDOFF_STEP $step is neither model nor arcs" }
if {$step eq "arcs"} {
  source $::env(FLOW_DIR)/view_arcs.tcl
  view_arcs::drop_port_delays
}

# CONSTRAINTS
# The model must not count the SoC's driver into every data arc, so the SDC's driving cells are dropped
# on the data inputs. They stay on the clock ports: the netlist times that driver into the pin's own wire,
# which a model pin can't carry, and the reader that drove the model's lumped pin instead came out 1.3 ps
# early at FF and 6.3 ps at SS. The boundary SDC leaves those ports undriven.
# A generated clock on a window clock output makes the model time that pin against itself and lose
# its arc from the core clock, so the window clocks stay plain clock paths here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} { lappend clock_ports [get_name $source] }
    }
  }
  set ports [lmap port [lindex $args end] {expr {[get_name $port] in $clock_ports ? $port : [continue]}}]
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
proc create_generated_clock {args} {}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

if {$step eq "arcs"} {
  view_arcs::restore_port_delays

  # OUTPUT ARRIVALS WITH DERATES
  # The model is read without derates, so its outputs' arrivals must carry them as its check arcs do.
  # view_arcs::measure takes them at nominal delays, as the partition's views need, so they are taken
  # here first and replace its figures.
  set outputs [get_ports -quiet [lmap port [get_ports -quiet *] \
    {expr {[get_property $port direction] eq "output" ? [get_name $port] : [continue]}}]]
  set derated {}
  dict for {clock_port name} [view_arcs::clock_ports] {
    set clock [get_clocks $name]
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      foreach rf {rise fall} {
        view_arcs::keep derated [list [get_name $port] $clock_port $rf] [view_arcs::figure out $port $rf $clock]
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  view_arcs::measure $::env(ARCS) $::env(VIEW_DATA_SLEWS_PS)

  set handle [open $::env(ARCS)]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set handle [open $::env(ARCS) w]
  foreach line $lines {
    if {[regexp {^out (\S+) (\S+) (\S+) \S+ \S+ (\S+)$} $line -> port clock_port rf load]} {
      if {![dict exists $derated [list $port $clock_port $rf]]} {
        close $handle
        error "handoff_views.tcl: no derated arrival at $port from $clock_port ($rf)"
      }
      set line [format "out %s %s %s %.3f %.3f %s" $port $clock_port $rf {*}[dict get $derated [list $port $clock_port $rf]] $load]
    }
    puts $handle $line
  }
  close $handle
  exit
}

# TIMING MODEL
# write_timing_model on several threads filled some tables with values of 1e21 and more.
set_thread_count 1
set name $::env(LEVEL)_$::env(MODE)_$::env(CORNER)
write_timing_model -library_name $name -cell_name $::env(LEVEL) $::env(OUT_DIR)/$name.lib
