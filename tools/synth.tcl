set top $::env(DESIGN)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# libraries, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# sources
# Hardened blocks and SRAMs are cells of the macro libraries.
read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$::env(RTL_FILES)

# registers
# The shadow sequencer equals the main one two cycles late, and duplicated
# synchronizer and pipeline stages look alike from reset. Synthesis would merge
# or drop them, so every register of the source is kept by name and polarity.
set_design_rules -same_polarity -keep_cells -keep_macros
set_register_policy keep
set_keep_registers

# late copies
# Synthesis copies the cones of late signals so that these select last. A
# reference netlist that only equivalence reads can go without them
# (SYNTH_LATE_COPIES=0): their number follows the order in which the gates are
# met, and one more cell in the source moves it by thousands of cells.
if {[info exists ::env(SYNTH_LATE_COPIES)] && !$::env(SYNTH_LATE_COPIES)} {
  set_design_rules -no_late_forms
}

# The output buffer is built from flops and is larger than the default limit
# for memories made of registers.
set_memory_limit $::env(MEMORY_LIMIT_BITS)

# constraints
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Kit clock gates are kept as instantiated. An always-enabled gate would
# otherwise be reduced to a wire.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "clock gates held: [llength $gates]"

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
report_checks -path_count 5 > $out/synth_checks.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt
write_netlist $::env(NETLIST)
