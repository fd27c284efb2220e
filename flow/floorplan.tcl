source $::env(FLOW_DIR)/setup.tcl
read_design

# OUTLINE
# Macros and partitions count at their full outline, so utilization is over the whole core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# The die is the outline fixed at RTL freeze, and the core is what the margins leave of it.
lassign $::env(DIE_SIZE) die_width die_height
lassign $::env(CORE_MARGIN) margin_left margin_bottom margin_right margin_top
set core_width [expr {$die_width - $margin_left - $margin_right}]
set core_height [expr {$die_height - $margin_bottom - $margin_top}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]] \
  -site $::env(SITE)

# TRACKS AND LAYERS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign $::env(ROUTE_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# REPORT
set handle [open $::env(REPORT) w]
puts $handle [format "level            %s" $::env(LEVEL)]
puts $handle [format "cells            %d, %.1f um2" $cell_count $cell_area]
puts $handle [format "macros           %d, %.1f um2" $macro_count $macro_area]
puts $handle [format "utilization      %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "core             %.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $handle [format "die              %.3f x %.3f um" $die_width $die_height]
puts $handle [format "routing layers   %s to %s" $bottom_layer $top_layer]
close $handle

write_db $::env(OUT_ODB)
