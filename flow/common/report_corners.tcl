# Reports the stage on the parasitics that the caller has set, with hold at
# each corner.
proc report_corners {stage} {
  set file $::env(OUT_DIR)/reports/$stage.rpt
  file mkdir [file dirname $file]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_skew -digits 1 >> $file
  report_design_area >> $file
  puts "$stage:"
  report_worst_slack -max -digits 1
  report_wns -digits 1
  report_tns -digits 1
  # one path comes back for each path group
  foreach corner {ss ff} {
    set slacks [lmap path [find_timing_paths -path_delay min -corner $corner] {$path slack}]
    puts "worst slack min $corner [sta::format_time [tcl::mathfunc::min {*}$slacks] 1]"
  }
  puts "instances [llength [[ord::get_db_block] getInsts]]"
  report_design_area
}
