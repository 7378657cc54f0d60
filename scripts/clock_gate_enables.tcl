# Setup slack at the clock gate enables

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_DB)
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires as sign-off does
source $::env(FLOW_SCRIPTS)/extract.tcl
extract_corners clock_gate_enables $::env(OBJECTS_DIR)

# Time each gate's enable at the slow corner
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/GATE]
  if {$pin eq ""} {
    continue
  }
  set path [find_timing_paths -to $pin -sort_by_slack -group_path_count 1 -path_delay max -corner slow]
  if {$path ne ""} {
    lappend rows [list [sta::time_sta_ui [$path slack]] [$inst getName]]
  }
}
if {[llength $rows] == 0} {
  error "clock_gate_enables: no clock gate enable timed"
}
set rows [lsort -real -index 0 $rows]
puts "clock_gate_enables: [llength $rows] clock gate enables"
foreach row [lrange $rows 0 9] {
  puts [format "clock_gate_enables: %.3f ns %s" {*}$row]
}
