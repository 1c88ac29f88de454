# Timing is read with ideal clocks until the tree is built.
proc report_stage {stage} {
  set file $::env(OUT_DIR)/reports/$stage.rpt
  file mkdir [file dirname $file]
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts "$stage:"
  report_worst_slack -max -digits 1
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
