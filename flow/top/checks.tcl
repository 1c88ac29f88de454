# Register write-data bits that no register takes have no loads. Once the
# port delays refer to a register pin, the timer lists such inputs as
# unconstrained, so they are passed over.
set unloaded {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] == "INPUT" && $net != "NULL" && [llength [$net getITerms]] == 0} {
    lappend unloaded [string map {[ {\[} ] {\]}} [$bterm getName]]
  }
}
puts "inputs without loads: [llength $unloaded] ($unloaded)"
set ::env(UNTIMED_PORTS) [concat $::env(UNTIMED_PORTS) $unloaded]
source $::env(FLOW_DIR)/common/checks.tcl
