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
# The model must not count the SoC's driver into every arc, so the SDC's driving cells are dropped.
# A generated clock on a window clock output makes the model time that pin against itself and lose
# its arc from the core clock, so the window clocks stay plain clock paths here.
proc set_driving_cell {args} {}
proc create_generated_clock {args} {}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

if {$step eq "arcs"} {
  view_arcs::restore_port_delays
  view_arcs::measure $::env(ARCS) $::env(VIEW_DATA_SLEWS_PS)
  exit
}

# TIMING MODEL
# write_timing_model on several threads filled some tables with values of 1e21 and more.
set_thread_count 1
set name $::env(LEVEL)_$::env(MODE)_$::env(CORNER)
write_timing_model -library_name $name -cell_name $::env(LEVEL) $::env(OUT_DIR)/$name.lib
