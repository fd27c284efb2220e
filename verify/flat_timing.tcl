set mode $::env(MODE)
set corner $::env(CORNER)
suppress_msg 1212

source verify/flat_design.tcl

# PARTITION CROSSINGS
# The top's SDC sees each partition as a timing model, so the crossings inside a copy are
# bounded here as the partition's own constraints bound them: synchronizer first stages and
# FIFO words by one clk_isp period, with no hold check. The FIFO words are bounded to the
# registers behind the copy's clk_core pin rather than to a clock, because in SHIFT one clock
# feeds both sides.
for {set port 0} {$port < 8} {incr port} {
  set first_stages [get_pins u_port$port/*u_sync_*.g_bit*.u_stage1/D]
  if {![llength $first_stages]} {
    error "no synchronizer first stage in u_port$port"
  }
  set_max_delay 888.9 -ignore_clock_latency -to $first_stages
  set_false_path -hold -to $first_stages

  set core_registers {}
  foreach pin [sta::get_fanout -from [get_pins u_port$port/clk_core] -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend core_registers [$pin instance]
    }
  }
  set fifo_words [get_cells u_port$port/u_fifo.fifo_mem*]
  set_max_delay 888.9 -ignore_clock_latency -from $fifo_words -to $core_registers
  set_false_path -hold -from $fifo_words -to $core_registers
}

# CAMERA INPUTS IN SHIFT
# The SHIFT constraints budget the camera inputs on clk_pix for the partitions' views. Flat, they
# reach the pixel registers that clk_scan clocks in SHIFT, where scan_en holds every scan flop on
# SI, so the camera inputs reach no register's next state.
if {$mode eq "shift"} {
  set_false_path -from [get_ports cam*] -to [get_clocks clk_scan]
}

# ANNOTATION
report_parasitic_annotation -report_unannotated

# TIMING
set sides {hold min}
if {$corner eq "ss"} {
  set sides {setup max hold min}
}
foreach {check side} $sides {
  report_checks -path_delay $side -group_path_count 5 -format end
  report_checks -path_delay $side -digits 1
  puts [format "timing %s %s %s wns %.1f tns %.1f" $mode $corner $check \
    [worst_slack -$side] [total_negative_slack -$side]]
}

# CLOCKS
if {[info exists ::env(CLOCK_ROOTS)]} {
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, and SHIFT holds scan_en,
  # and so SE, at 1. The gates pass the clock in the circuit, so the tree is measured with scan_en free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    # Arrivals are found again only once timing is updated.
    sta::worst_slack_cmd max
  }
  source verify/clock_skew.tcl
}
puts "session complete"
