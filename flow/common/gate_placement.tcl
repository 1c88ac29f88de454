# Each functional clock gate goes to the centre of the registers it drives,
# so that the gated tree starts among its sinks. The placer sees the gate's
# clock net as any other net and leaves it where its enable logic pulls it.
proc place_clock_gates {patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  set offsets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net == "NULL"} {
      error "clock gate $name drives nothing"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      error "clock gate $name drives no cell"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] old_x old_y
    lappend offsets [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    error "no clock gate matches $patterns"
  }
  puts [format "clock gates: %d placed at the centre of their registers, %.1f um from where they stood on average, %.1f at most" \
    $moved [expr {[tcl::mathop::+ {*}$offsets] / $moved}] [tcl::mathfunc::max {*}$offsets]]
}
