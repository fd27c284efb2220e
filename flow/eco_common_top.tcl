# Procedures that both sessions of an ECO round on the top use: eco_top.tcl (repair, placement and
# the wires that go) and eco_route_top.tcl (detailed route and the reports after it).

proc report_paths {title} {
  append_report "\n$title"
  foreach corner {ss ff} {
    tee -append -file $::env(REPORT) \
      [list report_checks -path_delay max -corner $corner -group_path_count 2 -fields {fanout cap slew} -digits 1]
    tee -append -file $::env(REPORT) \
      [list report_checks -path_delay min -corner $corner -group_path_count 2 -fields {fanout cap slew} -digits 1]
  }
}

# FUNCTIONAL SCAN BUDGETS
# The flow's SDC budgets every scan port on clk_scan. In FULL and PARK each chain's ports are
# budgeted on the chain's functional clock as well (constraints/caryatid_lb.scan.sdc): a pixel chain
# on its camera's clock, the core chains on the core clock. Against those the partitions' registers
# need hold at their scan pins (R14: -47.5 ps at SS on the pixel chains; R19: -0.6 ps at FF on
# scan_in[5] into u_port1, a core chain). Those budgets are added for a second hold repair, on clk_isp
# for the core chains; OpenSTA keeps the first ones beside them. PARK's clk_park reaches the
# registers through the same tree as clk_isp, and the hold budgets are the same 0 ps.
proc add_functional_scan_budgets {} {
  array set outside {}
  for {set bit 0} {$bit < 34} {incr bit} {
    if {$bit < 32 && $bit % 4 == 3} {
      set clock clk_pix[expr {$bit / 4}]
    } else {
      set clock clk_isp
    }
    if {![info exists outside($clock)]} {
      set outside($clock) [at_mean_arrival $clock]
    }
    set budget [expr {0.40 * [get_property [get_clocks $clock] period]}]
    set scan_input [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside($clock) -max $budget -add_delay $scan_input
    set_input_delay {*}$outside($clock) -min 0 -add_delay $scan_input
  }
}
