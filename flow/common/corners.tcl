set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}

# slow and fast corners
define_corners ss ff
foreach lib [concat $::env(LIB_FILES) [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) \
    [expr {[info exists ::env(FAST_MACRO_LIBS)] ? $::env(FAST_MACRO_LIBS) : ""}]] {
  read_liberty -corner ff $lib
}
