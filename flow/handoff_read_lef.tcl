suppress_message ODB 227
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}

# MACROS
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts [format "%s: class %s, %.3f x %.3f um" [$master getName] [$master getType] \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

    set counts {}
    foreach term [$master getMTerms] {
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set key "[string tolower [$term getSigType]] [string tolower [$term getIoType]] on [lsort -unique $layers]"
      dict incr counts $key
      if {[$term getSigType] in {POWER GROUND}} {
        puts "  supply pin [$term getName]: [$term getSigType], [llength $layers] shapes on [lsort -unique $layers]"
      }
    }
    dict for {key count} $counts {
      puts "  $count pins: $key"
    }

    set obstructions {}
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] $box
    }
    dict for {layer boxes} $obstructions {
      set covered 0
      foreach box $boxes {
        incr covered [$box getDX]
      }
      puts [format "  obstruction %s: %d rectangles, %.1f%% of the width" $layer [llength $boxes] \
        [expr {100.0 * $covered / [$master getWidth]}]]
    }

    # M7 tracks clear of the obstructions by one spacing, at the worst and the best track origin
    if {[dict exists $obstructions M7]} {
      set layer [$tech findLayer M7]
      set pitch [$layer getPitch]
      set span [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
      set edges [list 0]
      foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $obstructions M7]] {
        lappend edges [$box xMin] [$box xMax]
      }
      lappend edges [$master getWidth]
      set fewest 0
      set most 0
      foreach {left right} $edges {
        set room [expr {$right - $left - $span}]
        if {$room >= 0} {
          incr fewest [expr {$room / $pitch}]
          incr most [expr {$room / $pitch + 1}]
        }
      }
      puts [format "  M7 tracks clear of the obstructions: %d to %d of %d at %.3f um pitch" $fewest $most \
        [expr {[$master getWidth] / $pitch}] [expr {$pitch / double($dbu)}]]
    }
  }
}
