# SCAN CHAINS
# Bits 4i to 4i+2 are the core chains of partition i, bit 4i+3 its pixel chain,
# and bits 32 and 33 the top's own core chains. In functional modes the chains
# run on the functional clocks, which then sample the scan inputs, so each bit
# is budgeted on the clock of its chain.
array unset chain_outside
for {set bit 0} {$bit < 34} {incr bit} {
    if {$bit < 32 && $bit % 4 == 3} {
        set chain_clock [lindex $scan_pixel_clocks [expr {$bit / 4}]]
    } else {
        set chain_clock $scan_core_clock
    }
    if {![info exists chain_outside($chain_clock)]} {
        set chain_outside($chain_clock) [at_mean_arrival $chain_clock]
    }
    set outside $chain_outside($chain_clock)
    set chain_delay [expr {0.40 * [get_property [get_clocks $chain_clock] period]}]
    set_input_delay {*}$outside -max $chain_delay [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $chain_delay [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}
