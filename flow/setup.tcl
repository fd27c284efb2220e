# LIBRARIES
# One corner, CORNER_LIBS or else SS, and the macros' views. The LEFs are read only where no
# database has been.
proc read_libraries {} {
  if {[[ord::get_db] getChip] eq "NULL"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
  }
  set corner_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SS_LIBS)}]
  foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set_thread_count $::env(THREADS)
}

proc read_design {} {
  read_db $::env(IN_ODB)
  read_libraries
}

# SS and FF in one session
proc read_design_corners {threads {ss_macros {}} {ff_macros {}}} {
  read_db $::env(IN_ODB)
  # The FF views have a few arcs that the SS views lack (STA-1111).
  suppress_message STA 1111
  suppress_message STA 1212
  # The SRAM has one model, read at both corners (STA-1140).
  if {[llength $ss_macros]} {
    suppress_message STA 1140
  }
  define_corners ss ff
  foreach lib [concat $::env(SS_LIBS) $ss_macros] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FF_LIBS) $ff_macros] {
    read_liberty -corner ff $lib
  }
  set_thread_count $threads
}

# CONSTRAINTS
# The SDC propagates its clocks once the tree is built.
proc read_sdc_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

# Platform wire RC, the clock's own layer where given, and the cells that repair must not use
proc set_repair_rules {{clock_layer {}}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$clock_layer ne ""} {
    set_wire_rc -clock -layer $clock_layer
  }
  set_dont_use $::env(PLACE_DONT_USE)
}

# DESIGN REPAIR
# The level's slew and capacitance margin, and repeaters on wires longer than its limit where it sets one
proc repair_design_level {} {
  set options [list -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_SLEW_MARGIN_PCT)]
  if {$::env(REPAIR_MAX_WIRE_UM) ne ""} {
    lappend options -max_wire_length $::env(REPAIR_MAX_WIRE_UM)
  }
  repair_design {*}$options
}

# PARASITICS
proc extract_spef {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc read_spef_corners {spef} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# SUPPLY
proc add_supply_nets {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails on M1 and M2, straps on M5 and M6
proc add_core_stripes {} {
  add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
  add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
  add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
    -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 2}]
  add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
    -pitch $::env(PDN_M6_PITCH) -offset [expr {$::env(PDN_M6_PITCH) / 4}]
}

proc add_core_connects {} {
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}

# REPORTS
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc append_report {text} {
  set handle [open $::env(REPORT) a]
  puts $handle $text
  close $handle
}

proc timing_report {title} {
  set handle [open $::env(REPORT) a]
  puts $handle "\n$title"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $handle [format "failing endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $handle
}

proc report_violators {} {
  tee -append -file $::env(REPORT) {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

proc report_end_paths {} {
  tee -append -file $::env(REPORT) {report_checks -path_delay max -group_path_count 3 -format end}
  tee -append -file $::env(REPORT) {report_checks -path_delay min -group_path_count 3 -format end}
}

# Markers in the detailed router's report, none where it wrote none
proc router_markers {drc} {
  if {![file exists $drc]} {
    return 0
  }
  set handle [open $drc]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $markers
}
