read_db $::env(START_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set bump_pitch [ord::microns_to_dbu $::env(BUMP_PITCH)]
set half_landing [ord::microns_to_dbu [expr {$::env(BUMP_LANDING) / 2.0}]]

proc rail_of {column row} {
  expr {($column + $row) % 2 == 0 ? "VSS" : "VDD"}
}

# straps of the start
# M8 stays as it is. Each rail's M9 straps and its M8 to M9 cuts are taken
# up, and the M9 strap centres give the columns of the new grid.
set via ""
set m9_low ""
set m9_high ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set m8_straps $net_name {}
  dict set m9_straps $net_name {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set box_via [$box getBlockVia]
        if {$box_via ne "NULL" && [[$box_via getBottomLayer] getName] eq "M8"} {
          set via $box_via
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name eq "M8"} {
        dict lappend m8_straps $net_name [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      } elseif {$layer_name eq "M9"} {
        dict lappend m9_straps $net_name [list [$box xMin] [$box xMax]]
        set m9_low [expr {$m9_low eq "" ? [$box yMin] : min($m9_low, [$box yMin])}]
        set m9_high [expr {$m9_high eq "" ? [$box yMax] : max($m9_high, [$box yMax])}]
        odb::dbSBox_destroy $box
      }
    }
  }
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
if {$via eq ""} {
  error "bumps: the start has no M8 to M9 cut"
}
foreach net_name {VDD VSS} {
  dict set m8_straps $net_name [lsort -integer -index 0 [lsort -unique [dict get $m8_straps $net_name]]]
  dict set m9_straps $net_name [lsort -integer -index 0 [lsort -unique [dict get $m9_straps $net_name]]]
  if {[llength [dict get $m9_straps $net_name]] == 0 || [llength [dict get $m8_straps $net_name]] == 0} {
    error "bumps: $net_name has no M8 or M9 straps"
  }
}

# strap bundles, west to east or south to north
proc bundles {straps pitch} {
  set result {}
  set bundle {}
  foreach strap $straps {
    if {[llength $bundle] && [lindex $strap 0] - [lindex $bundle end 1] > $pitch / 4} {
      lappend result $bundle
      set bundle {}
    }
    lappend bundle $strap
  }
  lappend result $bundle
  return $result
}
proc centre {bundle} {
  expr {([lindex $bundle 0 0] + [lindex $bundle end 1]) / 2}
}

# bump grid
# Bumps sit over the centres of the VSS M9 and M8 bundles of the start, which
# lie at the bump pitch, and alternate rails along both axes. The VDD M9
# bundles of the start, halfway between, become full-length straps shared
# by both rails.
set columns [bundles [dict get $m9_straps VSS] $bump_pitch]
set rows {}
foreach bundle [bundles [dict get $m8_straps VSS] $bump_pitch] {
  lappend rows [centre $bundle]
}
set shared [bundles [dict get $m9_straps VDD] $bump_pitch]
foreach row [lrange $rows 1 end] previous [lrange $rows 0 end-1] {
  if {abs($row - $previous - $bump_pitch) > 2} {
    error "bumps: M8 VSS bundles stand [ord::dbu_to_microns [expr {$row - $previous}]] um apart"
  }
}

foreach net_name {VDD VSS} {
  dict set swire_of $net_name [lindex [[$block findNet $net_name] getSWires] 0]
}

# an M9 strap from low to high, a pin on it, and its cuts onto the M8 straps
# of its rail that it crosses
proc draw_strap {net_name strap low high} {
  global block m9 via swire_of m8_straps
  lassign $strap x_low x_high
  odb::dbSBox_create [dict get $swire_of $net_name] $m9 $x_low $low $x_high $high STRIPE
  set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
  odb::dbBox_create $bpin $m9 $x_low $low $x_high $high
  $bpin setPlacementStatus FIRM
  set cuts 0
  foreach m8_strap [dict get $m8_straps $net_name] {
    lassign $m8_strap y_low y_high m8_west m8_east
    if {$y_low >= $low && $y_high <= $high && $m8_west <= $x_low && $m8_east >= $x_high} {
      odb::dbSBox_create [dict get $swire_of $net_name] $via \
        [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
      incr cuts
    }
  }
  return $cuts
}

# pads
# A VSS bump lies on its own M8 bundle. A VDD bump lies on a VSS M8 bundle,
# so its M9 reaches the VDD bundles half a pitch to either side.
set reach [expr {$bump_pitch / 2 + $half_landing}]
set bumps 0
set table [open $::env(OUT_DIR)/bumps.tsv w]
puts $table "rail\tx\ty\tstraps"
set column_index 0
foreach column $columns {
  set row_index 0
  foreach row $rows {
    set net_name [rail_of $column_index $row_index]
    set extent [expr {$net_name eq "VSS" ? $half_landing : $reach}]
    set low [expr {max($m9_low, $row - $extent)}]
    set high [expr {min($m9_high, $row + $extent)}]
    set cuts 0
    foreach strap $column {
      incr cuts [draw_strap $net_name $strap $low $high]
    }
    if {$cuts == 0} {
      error "bumps: the $net_name bump at column $column_index, row $row_index reaches no M8 strap of its rail"
    }
    set strap_centres {}
    foreach strap $column {
      lappend strap_centres [format %.3f [ord::dbu_to_microns [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]]]
    }
    puts $table [format "%s\t%.3f\t%.3f\t%s" $net_name [ord::dbu_to_microns [centre $column]] \
      [ord::dbu_to_microns $row] [join $strap_centres ,]]
    puts [format "bump %s %.3f %.3f straps %d cuts %d" $net_name [ord::dbu_to_microns [centre $column]] \
      [ord::dbu_to_microns $row] [llength $column] $cuts]
    incr bumps
    incr row_index
  }
  incr column_index
}

# shared straps, VDD and VSS in turn from the west
foreach bundle $shared {
  set strap_index 0
  foreach strap $bundle {
    set net_name [expr {$strap_index % 2 == 0 ? "VDD" : "VSS"}]
    if {[draw_strap $net_name $strap $m9_low $m9_high] == 0} {
      error "bumps: a shared $net_name strap reaches no M8 strap of its rail"
    }
    incr strap_index
  }
}
close $table
puts "bumps: $bumps bumps in [llength $columns] columns and [llength $rows] rows, [llength $shared] shared bundles"

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
