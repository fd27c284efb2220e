source $::env(FLOW_DIR)/setup.tcl
read_design

# LEFTOVER CELLS
# A cell whose signal pins are all unconnected is taken out before fill. The top's second ECO round
# left one (R20): its remove_buffers of the hold buffer on win5_ready stopped in the incremental
# global route (GRT-0703) after it had disconnected the buffer and before it deleted it, and
# sign-off's structure check failed the buffer's undriven input.
set leftover {}
foreach inst [[ord::get_db_block] getInsts] {
  set signal 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  if {$signal && !$connected} {
    lappend leftover $inst
  }
}
set leftover_names [lmap inst $leftover {$inst getName}]
foreach inst $leftover {
  odb::dbInst_destroy $inst
}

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
puts $handle "cells taken out with no signal pin connected: [llength $leftover_names] [join $leftover_names {, }]"
close $handle
