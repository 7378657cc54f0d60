# Timing after a stage

set report $::env(REPORTS_DIR)/timing_$timing_stage.rpt
set report_file [open $report w]
puts $report_file "Timing after $timing_stage"

# Summarize setup at the slow corner and hold at the fast corner
foreach {scene side check} {slow max setup fast min hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  set summary [format "%s %s: WNS %.3f ns, TNS %.3f ns" $scene $check $wns $tns]
  puts "stage_timing: $timing_stage $summary"
  puts $report_file $summary
}
close $report_file

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
puts "stage_timing: wrote $report"
