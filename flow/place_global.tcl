source $::env(FLOW_DIR)/setup.tcl
read_design
read_sdc $::env(SDC)
set_repair_rules

# GLOBAL PLACEMENT
# Timing driven on the ideal clocks; scan chains are stitched afterwards, by location.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_wns
report_tns

# Buffers that timing-driven placement kept need their supply pins joined.
global_connect

write_db $::env(OUT_ODB)
