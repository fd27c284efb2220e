read_db $::env(IN_ODB)
source $::env(FLOW_DIR)/libs.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins, which the
# top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 2}]
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset [expr {$::env(PDN_M6_PITCH) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# REPORT
check_power_grid -net VDD
check_power_grid -net VSS
set block [ord::get_db_block]
set handle [open $::env(REPORT) w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pins {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins [[$box getTechLayer] getName]
      }
    }
  }
  puts $handle "$name: [llength [$net getSWires]] special wires, [llength $pins] pin shapes on [lsort -unique $pins]"
}
puts $handle "straps: M5 $::env(PDN_M5_WIDTH) um every $::env(PDN_M5_PITCH) um, M6 $::env(PDN_M6_WIDTH) um every $::env(PDN_M6_PITCH) um"
close $handle

write_db $::env(OUT_ODB)
