source $::env(FLOW_DIR)/setup.tcl
read_design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set report {}

# TAPS
# Tap and endcap are the same cell, so every row piece beside a macro also ends in a tap.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# MACRO KEEP-OUTS
set halo [dbu $::env(MACRO_HALO)]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  incr macro_count
}
lappend report "macro keep-outs: $macro_count, halo $::env(MACRO_HALO) um"

# IO KEEP-OUT
# The core stops short of every die edge that carries pins, so no row lies under them.
set die [$block getDieArea]
set core [$block getCoreArea]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set pin_sides {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} { dict set pin_sides N 1 }
      if {[$box yMin] == [$die yMin]} { dict set pin_sides S 1 }
      if {[$box xMin] == [$die xMin]} { dict set pin_sides W 1 }
      if {[$box xMax] == [$die xMax]} { dict set pin_sides E 1 }
    }
  }
}
foreach margin $margins side {W S E N} {
  if {[dict exists $pin_sides $side] && $margin < [dbu $::env(IO_KEEPOUT)]} {
    utl::error FLW 1 "core margin on the $side edge is below the io keep-out"
  }
}
lappend report "io keep-out: $::env(IO_KEEPOUT) um between the die edge and the rows on [lsort [dict keys $pin_sides]]"

# M7 RESERVE
# The SoC routes its own buses over the block on one third of the M7 tracks.
if {$::env(M7_RESERVE_PITCH) > 0} {
  set layer [$tech findLayer M7]
  set die [$block getDieArea]
  set track [$layer getPitch]
  set pitch [dbu $::env(M7_RESERVE_PITCH)]
  set width [expr {round($pitch * $::env(M7_RESERVE_SHARE) / $track) * $track}]
  set covered 0
  for {set x [expr {[$die xMin] + $pitch - $width}]} {$x < [$die xMax]} {incr x $pitch} {
    set right [expr {min($x + $width, [$die xMax])}]
    odb::dbObstruction_create $block $layer $x [$die yMin] $right [$die yMax]
    incr covered [expr {$right - $x}]
  }
  lappend report [format "M7 reserve: bands of %.3f um every %.3f um, %.1f%% of the width" \
    [expr {$width / double($dbu)}] $::env(M7_RESERVE_PITCH) [expr {100.0 * $covered / [$die dx]}]]
}

# CLOCK ROOT
# The core clock's root is packed at the die centre and held there through global placement, so that
# its tree reaches partitions and banks on both sides alike; left free, the placer pulls it to the clock
# pins. Detailed placement legalizes it. A fence region makes global placement diverge here (GPL-0304).
if {$::env(CLOCK_ROOT_CELLS) ne ""} {
  lassign $::env(CLOCK_ROOT_REGION) width height
  set die [$block getDieArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [dbu $::env(ROW_HEIGHT)]
  set left [expr {([$die xMin] + [$die xMax]) / 2 - [dbu $width] / 2}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set right [expr {$left + [dbu $width]}]
  set y [expr {[$core yMin] + (([$die yMin] + [$die yMax]) / 2 - [dbu $height] / 2 - [$core yMin]) / $row_height * $row_height}]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set x $left
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_ROOT_CELLS) [$inst getName]]} {
      continue
    }
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $right} {
      set x $left
      incr y $row_height
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x $cell_width
    incr count
  }
  lappend report "clock root: $count cells held at the die centre in a $width x $height um window"
}

# REPORT
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
lappend report "tap cells: $tap_count at $::env(TAP_DISTANCE) um"
lappend report "rows: [llength [$block getRows]]"
set handle [open $::env(REPORT) a]
puts $handle [join $report "\n"]
close $handle

write_db $::env(OUT_ODB)
