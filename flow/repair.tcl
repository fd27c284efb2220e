# Setup repair. Where the level keeps its buffers, repair may not take out the repeaters that
# design repair put on long wires (R19's placement lost five that way and kept the slew misses).
proc repair_setup {margin} {
  set options [list -setup -setup_margin $margin -repair_tns 100]
  if {$::env(REPAIR_KEEP_BUFFERS)} {
    lappend options -skip_buffer_removal
  }
  repair_timing {*}$options
}
