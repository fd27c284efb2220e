source $::env(FLOW_DIR)/libs.tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

write_db $::env(OUT_ODB)
