# Clock insertion delay and skew

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_DB)
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
puts "clock_report: reading $::env(CLOCK_REPORT_DB)"

set block [ord::get_db_block]
set limit_delay $::env(CLOCK_REPORT_MAX_DELAY)
set limit_skew $::env(CLOCK_REPORT_MAX_SKEW)

# Extract the routed wires, or estimate them from global routes or placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source $::env(FLOW_SCRIPTS)/extract.tcl
  extract_corners [file rootname [file tail $::env(CLOCK_REPORT_FILE)]] $::env(OBJECTS_DIR)
  puts "clock_report: parasitics extracted from the routed wires as sign-off extracts them"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "clock_report: parasitics estimated from global routes"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}
sta::worst_slack_cmd max

# Collect the clock pins behind buffers, inverters and clock gates
# Antenna diodes on the clock nets are no sinks.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {[$inst findITerm GCLK] ne "NULL" || ($cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]))} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Late arrival of the rising clock at a pin at the slow corner
proc late_arrival {iterm} {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Measure every clk sink
set arrivals {}
set missing {}
foreach sink [clock_sinks [[$block findBTerm clk] getNet]] {
  set arrival [late_arrival $sink]
  if {$arrival eq ""} {
    lappend missing [$sink getName]
  } else {
    lappend arrivals [list $arrival [$sink getName] [[[$sink getInst] getMaster] isBlock]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}

# Report the spread and the macro pins
set report $::env(CLOCK_REPORT_FILE)
set report_file [open $report w]
set lines [list \
  "clk sinks at slow_1p08V_125C with derates, late arrival of the rising edge" \
  [format "sinks %d, macro pins %d, without an arrival %d" [llength $arrivals] \
    [llength [lsearch -all -index 2 $arrivals 1]] [llength $missing]] \
  [format "earliest %.3f ns at %s" $earliest $earliest_pin] \
  [format "mean     %.3f ns, 1%% and 99%% of sinks by %.3f and %.3f ns" [expr {$sum / [llength $arrivals]}] \
    [lindex $arrivals [expr {[llength $arrivals] / 100}] 0] [lindex $arrivals [expr {[llength $arrivals] * 99 / 100}] 0]] \
  [format "latest   %.3f ns at %s" $latest $latest_pin] \
  [format "insertion delay %.3f ns, limit %.3f ns" $latest $limit_delay] \
  [format "skew            %.3f ns, limit %.3f ns" $skew $limit_skew]]
foreach entry [concat [lrange $arrivals 0 9] [lrange $arrivals end-9 end]] {
  lappend lines [format "tail      %-56s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry $arrivals {
  if {[lindex $entry 2]} {
    lappend lines [format "macro pin %-56s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
  }
}
foreach line $lines {
  puts "clock_report: $line"
  puts $report_file $line
}

# Judge against the limits
set failed 0
foreach {value limit name} [list $latest $limit_delay "insertion delay" $skew $limit_skew skew] {
  if {$value > $limit} {
    set verdict [format "FAIL %s %.3f ns is over %.3f ns" $name $value $limit]
    incr failed
  } else {
    set verdict [format "PASS %s %.3f ns is within %.3f ns" $name $value $limit]
  }
  puts "clock_report: $verdict"
  puts $report_file $verdict
}
if {[llength $missing] > 0} {
  set verdict "FAIL [llength $missing] clk sinks have no clock arrival, for example [lindex $missing 0]"
  puts "clock_report: $verdict"
  puts $report_file $verdict
  incr failed
}
close $report_file
puts "clock_report: wrote $report"
if {$failed > 0} {
  exit 1
}
