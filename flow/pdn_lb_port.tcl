source $::env(FLOW_DIR)/setup.tcl
read_design

# SUPPLY NETS
add_supply_nets

# GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins, which the
# top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_core_stripes
add_core_connects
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
