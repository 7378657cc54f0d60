# Timing at placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_place.rpt
set scene [sta::find_scene slow]

# Summary at the slow corner
# Derates and uncertainty come from the design constraints read with the database.
set wns [sta::worst_slack_scene $scene max]
set tns [sta::total_negative_slack_scene_cmd $scene max]
set summary [format "slow_1p08V_125C setup: WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
puts "timing_report: $summary"
set report_file [open $report w]
puts $report_file "Timing at placement, placement parasitics"
puts $report_file $summary
close $report_file

# Worst paths at the slow corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
puts "timing_report: wrote $report"
