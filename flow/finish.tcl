source $::env(FLOW_DIR)/setup.tcl
read_design

# FILL
# Plain fillers only: decap cells added after routing can break spacing to the wires above them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL DATABASE
set out $::env(FINAL_DIR)/$::env(LEVEL)
write_db $out.odb
write_def $out.def

# The netlist for the top's flat timing leaves out fill and taps, which have no signal pins.
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out.v

# PARASITICS
extract_spef $out.spef

# REPORT
set block [ord::get_db_block]
set fill 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    incr fill
  } else {
    incr cells
  }
}
set handle [open $::env(REPORT) w]
puts $handle "cells $cells, fill cells $fill"
close $handle
