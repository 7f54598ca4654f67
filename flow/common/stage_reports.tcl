# Timing and electrical reports of a stage, at every corner of the session

proc report_stage {build stage} {
  file mkdir $build/reports
  set file $build/reports/${stage}_timing.txt

  set summary {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    lappend summary [format "%s setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  # Functional mode as sign-off reads it, with the scan enable held low. The flow leaves it free for
  # the repair of hold on shift paths, and those paths would otherwise be timed for setup at the
  # functional period, while they shift at 100 MHz.
  set_case_analysis 0 [get_ports scan_en]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    lappend summary [format "functional %s setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  unset_case_analysis [get_ports scan_en]

  set report [open $file w]
  puts $report [join $summary \n]
  close $report
  puts "$stage: [join $summary {; }]"

  report_clock_skew >> $file
  report_clock_skew -hold >> $file
  report_clock_latency >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.txt
  report_design_area
}
