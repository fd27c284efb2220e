suppress_message STA 1212
source $::env(FLOW_DIR)/setup.tcl
read_design
read_spef $::env(SPEF)

# CONSTRAINTS
# The model must not count the SoC's driver into every arc, so the SDC's driving cells are dropped.
# A generated clock on a window clock output makes the model time that pin against itself and lose
# its arc from the core clock, so the window clocks stay plain clock paths here.
proc set_driving_cell {args} {}
proc create_generated_clock {args} {}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# TIMING MODEL
# write_timing_model on several threads filled some tables with values of 1e21 and more.
set_thread_count 1
set name $::env(LEVEL)_$::env(MODE)_$::env(CORNER)
write_timing_model -library_name $name -cell_name $::env(LEVEL) $::env(OUT_DIR)/$name.lib
