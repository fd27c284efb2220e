source $::env(FLOW_DIR)/setup.tcl
read_design

# SUPPLY NETS
add_supply_nets

# CORE GRID
# M8 and M9 carry the supply from the bumps. M9 pairs run under each bump column and M8 pairs
# under each bump row, so a bump lands on its own net's strap.
# M7 pairs sit in the free part of the M7 pattern, clear of the SoC's reserved bands.
# Strap offsets count from the core's corner, the reserved bands from the die's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / double($dbu)}]
set reserve_pitch $::env(M7_RESERVE_PITCH)
set reserve_width [expr {$reserve_pitch * $::env(M7_RESERVE_SHARE)}]
set m7_pair [expr {2 * $::env(PDN_M7_WIDTH) + 0.2}]
set m7_offset [expr {($reserve_pitch - $reserve_width - $m7_pair) / 2 - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_core_stripes
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.2 \
  -pitch $::env(PDN_M7_PITCH) -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 2.0 \
  -pitch $::env(PDN_M8_PITCH) -offset [expr {$::env(PDN_M8_PITCH) / 2}]
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing 2.0 \
  -pitch $::env(PDN_M9_PITCH) -offset [expr {$::env(PDN_M9_PITCH) / 2}]

# The deck wants 45 nm between V6 cuts and wider spacing of the V8 arrays than pdngen's default.
add_core_connects
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# SRAM supply pins are M4 bars, reached from the M5 straps; partition pins are M6 straps, reached from M7.
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name partition -macro -cells lb_port -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# REPORT
check_power_grid -net VDD
check_power_grid -net VSS
set handle [open $::env(REPORT) w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  puts $handle "$name straps by layer: $layers"
}
foreach layer {M5 M6 M7 M8 M9} {
  puts $handle [format "%s %.3f um every %.3f um" $layer $::env(PDN_${layer}_WIDTH) $::env(PDN_${layer}_PITCH)]
}
puts $handle "bump pitch $::env(BUMP_PITCH) um"
close $handle

write_db $::env(OUT_ODB)
