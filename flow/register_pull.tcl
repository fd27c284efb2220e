read_db $::env(IN_ODB)

# REGISTER PULL
# Placement left each bank's request and return registers wherever their two nets balanced, some beside
# the SRAMs and some at the barrel, so cycles 1 and 4 carried the die's width of wire. Each register of
# a pattern moves to a fraction of the way from its data driver to its loads: the request registers
# to the barrel's outputs, the return registers most of the way from the bank mux to the barrel. The
# detailed placement that follows legalizes them.
proc pin_centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set pulled 0
foreach {pattern fraction} $::env(REGISTER_PULL) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set data [[$inst findITerm D] getNet]
    set output [$inst getFirstOutput]
    if {$data eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set drivers {}
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $drivers] || ![llength $loads]} continue
    lassign [pin_centroid $drivers] from_x from_y
    lassign [pin_centroid $loads] to_x to_y
    $inst setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
      [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    incr pulled
  }
}
puts "register pull: $pulled registers moved"
write_db $::env(OUT_ODB)
