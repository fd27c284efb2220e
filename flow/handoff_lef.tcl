read_db $::env(IN_ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# M7 RESERVE
# The bloated abstract covers all of M7, so its M7 obstruction is cut back to the strips between the
# reserved bands that the floorplan left as obstructions. The router kept the block's M7 one spacing
# away from each band, so the strips stop there too, and a wire on a band's edge track stays legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [[[ord::get_db_tech] findLayer M7] getSpacing]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  }
}
if {![llength $bands]} {
  error "no M7 reserve obstructions in $::env(IN_ODB)"
}

set handle [open $::env(OUT_LEF)]
set text [read $handle]
close $handle
set pattern {(\n    LAYER M7 ;\n)     RECT  (\S+) (\S+) (\S+) (\S+) ;\n}
if {![regexp $pattern $text -> layer left bottom right top]} {
  error "no M7 obstruction in the abstract"
}
set strips ""
set x [expr {round($left * $dbu)}]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_left band_right
  if {$band_left > $x} {
    append strips "     RECT  [expr {double($x) / $dbu}] $bottom [expr {double($band_left) / $dbu}] $top ;\n"
  }
  set x [expr {max($x, $band_right)}]
}
if {$x < round($right * $dbu)} {
  append strips "     RECT  [expr {double($x) / $dbu}] $bottom $right $top ;\n"
}
regsub $pattern $text "\\1$strips" text
set handle [open $::env(OUT_LEF) w]
puts -nonewline $handle $text
close $handle
puts "M7 obstruction: [llength $bands] reserved bands left free"
