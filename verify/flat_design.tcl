# LIBRARIES
# The platform SRAM has a typical view only, so it stands in at both corners.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# NETLISTS
# Every copy of the partition is the same netlist.
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design caryatid_lb

# A stub of lb_port in the top's netlist would replace the partition's netlist unseen.
for {set port 0} {$port < 8} {incr port} {
  if {[llength [get_cells -quiet u_port$port/*]] < 1000} {
    error "u_port$port is not linked to the partition's netlist"
  }
}

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  for {set port 0} {$port < 8} {incr port} {
    read_spef -path u_port$port $::env(PORT_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/caryatid_lb.$mode.sdc

# The SDC's port loads are set after the first read, and OpenSTA times them only once the
# parasitics are read again.
read_parasitics
