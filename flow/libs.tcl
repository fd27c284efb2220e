# LIBRARIES
if {[[ord::get_db] getChip] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}
set corner_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SS_LIBS)}]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
