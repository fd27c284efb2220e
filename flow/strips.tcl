# STRIPS OUTSIDE THE PARTITIONS
# Each partition's outer edge lies a few rows from the die edge. A top cell in that strip whose net also
# reaches the far side of the partition makes the route cross the partition's obstruction, which the
# router could not always keep on M7 (shorts on M6 in an earlier build). Such cells are moved just past
# the partition's inner edge, and the pass repeats, since a moved cell can pull its strip neighbours.
proc strip_partitions {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $::env(SRAM_NAME)} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# The partition whose strip holds the point, with the side that faces the die edge, or {}
proc strip_of {boxes x y} {
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach box $boxes {
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    if {[$box yMax] < $middle && $y < [$box yMin]} {
      return [list $box south]
    }
    if {[$box yMin] > $middle && $y > [$box yMax]} {
      return [list $box north]
    }
  }
  return {}
}

# Right across the partition, past its inner edge
proc beyond {box side x y} {
  if {$x < [$box xMin] || $x > [$box xMax]} {
    return 0
  }
  expr {$side eq "south" ? $y > [$box yMax] : $y < [$box yMin]}
}

proc far_pins {inst box side} {
  set found 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] ok x y
      if {[beyond $box $side $x $y]} {
        incr found
      }
    }
    foreach term [$net getBTerms] {
      lassign [$term getFirstPinLocation] ok x y
      if {[beyond $box $side $x $y]} {
        incr found
      }
    }
  }
  return $found
}

proc clear_strips {} {
  set block [ord::get_db_block]
  set boxes [strip_partitions]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set moves {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set box [$inst getBBox]
      set strip [strip_of $boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {![llength $strip]} continue
      lassign $strip partition side
      if {[far_pins $inst $partition $side]} {
        lappend moves $inst $partition $side
      }
    }
    if {![llength $moves]} break
    foreach {inst partition side} $moves {
      lassign [$inst getLocation] x y
      if {$side eq "south"} {
        $inst setLocation $x [expr {[$partition yMax] + 2 * $row_height}]
      } else {
        $inst setLocation $x [expr {[$partition yMin] - 3 * $row_height}]
      }
      incr moved
    }
  }
  puts "strips: $moved cells moved past their partition"
  return $moved
}
