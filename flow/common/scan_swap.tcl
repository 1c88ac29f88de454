set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
# A register's enable net has no name after synthesis, and its flop has only
# QN, so the enable gets an inverter of its own behind that flop.
if {[info exists ::env(SCAN_ENABLE_REGISTER)]} {
  set register NULL
  foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_ENABLE_REGISTER) [$inst getName]]} {
      set register $inst
    }
  }
  if {$register == "NULL"} {
    error "scan enable register $::env(SCAN_ENABLE_REGISTER) not found"
  }
  set driver [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_DRIVER)] scan_enable_driver]
  set enable_net [odb::dbNet_create $block scan_enable]
  [$driver findITerm A] connect [[$register findITerm QN] getNet]
  [$driver findITerm Y] connect $enable_net
} else {
  set enable_net [$block findNet $::env(SCAN_ENABLE_NET)]
  if {$enable_net == "NULL"} {
    error "scan enable net $::env(SCAN_ENABLE_NET) not found"
  }
}
set tie_master [$db findMaster $::env(SCAN_TIE_CELL)]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

# plain flops and their twins
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$vt"]
  }
}

# swap, keeping names and nets
# Each flop is rebuilt because the twin has two more pins, which swapMaster
# refuses. SI is tied low in groups until the chains are stitched. The ties
# are kept from repair, which would otherwise give every pin a tie cell of
# its own.
set count 0
set tie_net NULL
set ties {}
foreach flop $flops {
  lassign $flop inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    error "no scan twin $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $enable_net

  if {$count % $::env(SCAN_TIE_GROUP) == 0} {
    set tie_name "scan_tie_[expr {$count / $::env(SCAN_TIE_GROUP)}]"
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block "${tie_name}_lo"]
    [$tie findITerm L] connect $tie_net
    lappend ties $tie $tie_net
  }
  [$new findITerm SI] connect $tie_net
  incr count
}

foreach object $ties {
  $object setDoNotTouch 1
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan swap: $count flops on [$enable_net getName], $remaining plain flops left"
