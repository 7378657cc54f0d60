# SRAM read paths in full
#
# For each SRAM read clock pin, the worst setup path from it at the slow
# corner with the long-life derates: the launch clock path to the pin, the
# read to DOUT, the wire and any buffer, the capture register's setup, the
# capture clock path, the common point's pessimism credit and the
# uncertainty. The summary lists, per pin, the slack, both clock arrivals and
# the depth at which the two clock paths part.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_DB)
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
puts "read_paths: reading $::env(CLOCK_REPORT_DB)"

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source $::env(FLOW_SCRIPTS)/extract.tcl
  extract_corners read_paths $::env(OBJECTS_DIR)
  puts "read_paths: parasitics extracted from the routed wires as sign-off extracts them"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "read_paths: parasitics estimated from global routes"
} else {
  estimate_parasitics -placement
  puts "read_paths: parasitics estimated from placement"
}

# Read clock pins: port B of the two-port macros, the single port of the others
set pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [expr {[$inst findITerm B_CLK] ne "NULL" ? "B_CLK" : "A_CLK"}]
  lappend pins [$inst getName]/$pin
}

set report_name $::env(READ_PATHS_FILE)
set report [open $report_name w]
puts $report "SRAM read paths at slow_1p08V_125C with derates, worst setup path from each read clock pin"
puts $report [format "%-58s %8s %8s %8s %8s %8s" pin slack launch capture skew setup]
set summary {}
foreach name $pins {
  set paths [find_timing_paths -from [get_pins $name] -path_delay max -group_path_count 1 -scenes slow]
  if {[llength $paths] == 0} {
    puts $report [format "%-58s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set launch [sta::time_sta_ui [$path source_clk_latency]]
  set capture [sta::time_sta_ui [$path target_clk_delay]]
  set skew [sta::time_sta_ui [$path clk_skew]]
  set setup [sta::time_sta_ui [$path margin]]
  puts $report [format "%-58s %8.3f %8.3f %8.3f %8.3f %8.3f  to %s" $name $slack $launch $capture $skew $setup \
    [get_full_name [$path pin]]]
  lappend summary [list $slack $name]
}
close $report
foreach name $pins {
  set report [open $report_name a]
  puts $report ""
  close $report
  report_checks -from [get_pins $name] -path_delay max -group_path_count 1 -scenes slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_name
}
set summary [lsort -real -index 0 $summary]
puts "read_paths: worst [lindex $summary 0 1] at [format %.3f [lindex $summary 0 0]] ns"
puts "read_paths: wrote $report_name"
