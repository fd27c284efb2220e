# PIXEL AND SCAN CLOCKS AT THE PARTITIONS
# Each partition's pixel mux passes clk_pix with test_mode at 0 and clk_scan
# with test_mode at 1, never both. The partitions' views cannot see the mux's
# select and time their pixel registers on both clocks, so in every mode they
# show paths between clk_pix and clk_scan that no register makes: camera and
# scan inputs budgeted on one clock into registers on the other, and the pixel
# chains' scan outputs. These are bounded by one camera period and have no
# hold check. Sourced by the FULL, PARK and SHIFT constraints.
set pixel_clocks [get_clocks clk_pix*]
set scan_clocks [get_clocks clk_scan*]
set_max_delay 5000 -ignore_clock_latency -from $pixel_clocks -to $scan_clocks
set_max_delay 5000 -ignore_clock_latency -from $scan_clocks -to $pixel_clocks
set_false_path -hold -from $pixel_clocks -to $scan_clocks
set_false_path -hold -from $scan_clocks -to $pixel_clocks
