# Timing repair can take out the buffer that buffer_ports put at a port, which
# left in_data[93] on an AO32 gate. Such ports get a buffer back here.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  foreach iterm [$net getITerms] {
    $iterm connect $inner
  }
  if {[$bterm getIoType] == "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffer for [$bterm getName]"
  incr added
}
global_connect
