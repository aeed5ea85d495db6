# Timing report of a stage

# Report each scene's worst setup and hold slack, and the design's limits
proc report_scenes {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "scene %s: setup %.1f ps, hold %.1f ps" $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Write the worst paths of both kinds to the stage's reports
proc write_path_reports {} {
  report_checks -path_delay max -group_path_count 10 -format end > $::env(STAGE_OUTPUT).setup.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $::env(STAGE_OUTPUT).hold.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(STAGE_OUTPUT).paths.rpt
}
