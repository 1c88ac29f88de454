set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] {
  read_liberty $lib
}
