source $::env(FLOW_DIR)/setup.tcl
read_libraries

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

write_db $::env(OUT_ODB)
