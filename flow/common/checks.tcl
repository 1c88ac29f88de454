# timing setup
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set untimed [expr {[info exists ::env(UNTIMED_PORTS)] ? $::env(UNTIMED_PORTS) : ""}]
set setup_faults {}
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match "Warning:*" $name]} {
    continue
  }
  set allowed 0
  foreach pattern $untimed {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend setup_faults $name
  }
}
if {[llength $setup_faults] > 0} {
  puts $setup_text
  error "timing setup is incomplete: [lrange $setup_faults 0 9]"
}

# supplies
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}

# placement
check_placement -verbose
