# revision field of the ID register
# Each bit gets a tie-high and a tie-low cell side by side, and the bit's net
# is wired to the one that the revision selects, so that metal alone changes
# it. The read value takes the bit through a multiplexer in front of the
# read register, whose select is the ID read of hxe_regs_core: an access that
# is not a write, to address 0. While the pairs give the start's own
# revision, that register loads what it loaded before.

# the database keeps brackets of names escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register_pin {name pin} {
  set found {}
  set name [escaped $name]
  foreach inst [$::block getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [$inst getName] {}] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision: register $name is not a single flop"
  }
  set iterm [[lindex $found 0] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "revision: register $name has no net on $pin"
  }
  return $iterm
}

proc new_gate {name master x y pins} {
  set inst [place_near [escaped $name] $master $x $y]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create $::block [escaped $name]]
}

set revision_start $::env(REVISION_START)
set revision_bits $::env(REVISION_BITS)
set prefix u_regs.u_core

# registers are inverted at QN, so QN of each gives the complement
set read_pins {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  lappend read_pins [register_pin "$prefix.core_rdata\[$bit\]" D]
}
set sum_x 0
set sum_y 0
foreach iterm $read_pins {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr {$sum_x / [llength $read_pins]}]
set y [expr {$sum_y / [llength $read_pins]}]

# ID read: access (request seen, not yet acknowledged, core out of reset),
# no write, address 0
set address_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_n [[register_pin "u_regs.u_port.port_addr\[$bit\]" QN] getNet]
}
set write_n [[register_pin u_regs.u_port.port_write QN] getNet]
set ack_n [[register_pin $prefix.core_ack QN] getNet]
set request_n [[register_pin $prefix.u_req_sync.stage2 QN] getNet]
set reset_n [[register_pin spine_rst_n QN] getNet]

# A register's output that is buffered towards other logic gets the new
# load on its copy nearest to the new gates, so that no long wire is added
# to a net with little slack (the spine's reset, say).
proc nearest_copy {net x y} {
  set best $net
  set best_distance ""
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lassign [$inst getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $current
          set best_distance $distance
        }
      } elseif {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {[$best getName] ne [$net getName]} {
    puts "revision: [$net getName] taken from its buffered copy [$best getName]"
  }
  return $best
}

set address_n [lmap net $address_n {nearest_copy $net $x $y}]
set write_n [nearest_copy $write_n $x $y]
set ack_n [nearest_copy $ack_n $x $y]
set request_n [nearest_copy $request_n $x $y]
set reset_n [nearest_copy $reset_n $x $y]

set address_low [new_net $prefix.rev_address_low]
set address_high [new_net $prefix.rev_address_high]
set live [new_net $prefix.rev_live]
set select [new_net $prefix.rev_select]
set select_n [new_net $prefix.rev_select_n]
set added_logic {}
lappend added_logic [new_gate $prefix.rev_address_low_and AND4x1_ASAP7_75t_R $x $y \
  [list A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 2] D [lindex $address_n 3] Y $address_low]]
lappend added_logic [new_gate $prefix.rev_address_high_and AND4x1_ASAP7_75t_R $x $y \
  [list A [lindex $address_n 4] B [lindex $address_n 5] C [lindex $address_n 6] D [lindex $address_n 7] Y $address_high]]
lappend added_logic [new_gate $prefix.rev_live_nor NOR2x1_ASAP7_75t_R $x $y [list A $request_n B $reset_n Y $live]]
lappend added_logic [new_gate $prefix.rev_select_and AND5x1_ASAP7_75t_R $x $y \
  [list A $address_low B $address_high C $live D $ack_n E $write_n Y $select]]
lappend added_logic [new_gate $prefix.rev_select_inv INVx2_ASAP7_75t_R $x $y [list A $select Y $select_n]]

# tie pairs and the multiplexers
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set iterm [lindex $read_pins $bit]
  lassign [[$iterm getInst] getLocation] bit_x bit_y
  set pair "$prefix.g_rev\[$bit\].u_bit"
  set low_width [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]
  set high [place_near [escaped $pair.u_hi] TIEHIx1_ASAP7_75t_R $bit_x $bit_y $low_width]
  set low [place_near [escaped $pair.u_lo] TIELOx1_ASAP7_75t_R \
    [expr {[lindex [$high getLocation] 0] + [[$high getMaster] getWidth] + $low_width / 2}] [lindex [$high getLocation] 1]]
  if {[lindex [$low getLocation] 0] != [lindex [$high getLocation] 0] + [[$high getMaster] getWidth]
      || [lindex [$low getLocation] 1] != [lindex [$high getLocation] 1]} {
    error "revision: the pair of bit $bit is not side by side"
  }
  set value [new_net "$prefix.revision\[$bit\]"]
  if {($revision_start >> $bit) & 1} {
    [$high findITerm H] connect $value
  } else {
    [$low findITerm L] connect $value
  }
  set old [$iterm getNet]
  set new [new_net "$prefix.rev_read\[$bit\]"]
  lappend added_logic [new_gate "$prefix.rev_read_mux\[$bit\]" AO22x1_ASAP7_75t_R $bit_x $bit_y \
    [list A1 $select A2 $value B1 $select_n B2 $old Y $new]]
  $iterm disconnect
  $iterm connect $new
  lappend added_logic $high $low
  puts "revision: bit $bit from [expr {($revision_start >> $bit) & 1 ? {tie-high} : {tie-low}}], [[$iterm getInst] getName]/D from [$old getName] to [$new getName]"
}
puts "revision: added [llength $added_logic] cells"
