# SCAN CHAINS
# Bits 0 to 2 are the core chains and bit 3 the pixel chain. Each has the
# top's 40% of its clock's period plus 50 ps of the top's buffer and wire.
# In functional modes the chains run on the functional clocks, which then
# sample the scan inputs, so each bit is budgeted on the clock of its chain.
array unset chain_outside
foreach bit {0 1 2 3} chain_clock [list $scan_core_clock $scan_core_clock $scan_core_clock $scan_pixel_clock] {
    if {![info exists chain_outside($chain_clock)]} {
        set chain_outside($chain_clock) [at_mean_arrival $chain_clock]
    }
    set outside $chain_outside($chain_clock)
    set chain_delay [expr {0.40 * [get_property [get_clocks $chain_clock] period] + 50}]
    set_input_delay {*}$outside -max $chain_delay [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $chain_delay [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}
