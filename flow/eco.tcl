# Timing and transition repair on the routed database
#
# Detailed routing lengthens wires and moves the clock arrivals from their
# global-route estimates, so the routed design misses hold, setup, slew and
# capacitance limits that the earlier stages had met. This stage extracts the
# routed wires, repairs at both corners with margins, legalizes the new and
# resized cells, routes the changed nets again globally and then the whole
# design in detail. It reads the routed database as the router left it and
# writes the one that the fill step reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires at both corners
# One nominal extraction, with its capacitance scaled up by 12% at the slow
# corner and down by 12% at the fast one.
proc eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/${stem}.spef
  write_spef $nominal
  foreach {corner scale} [list slow $::env(ECO_SLOW_CAP_SCALE) fast $::env(ECO_FAST_CAP_SCALE)] {
    set input [open $nominal]
    set spef [read $input]
    close $input
    if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" spef]} {
      error "eco: no capacitance unit line in $nominal"
    }
    set output [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
    puts -nonewline $output $spef
    close $output
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# Report the worst setup and hold slack and the limit violations
proc eco_report {when} {
  set figures {}
  foreach {scene side} {slow max fast min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  }
  puts [format "eco: %s: slow setup WNS %.3f ns, TNS %.3f ns; fast hold WNS %.3f ns, TNS %.3f ns" $when {*}$figures]
  puts [format "eco: %s: %d slew and %d capacitance violations" $when [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

eco_extract 5_2_route_eco_before
eco_report "routed"

# Note each instance's place and master, and each net's pins
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# Repair
# The global router takes the SRAM abstracts and layer capacities of the
# routing stage. Cells that the repair leaves alone are locked while the new
# and resized ones are legalized, so that few routed nets are disturbed.
source [file join [file dirname [info script]] route_setup.tcl]
route_setup
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets whose pins changed or moved
# The global router routes them again incrementally. The detailed router then
# routes every net afresh from the global routes, since it stops on reading
# the routed wires of the SRAM pins back (DRT-1010, non-orthogonal wire).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
puts "eco: [dict size $changed] nets changed"
global_route -end_incremental -allow_congestion
route_restore
source [file join [file dirname [info script]] trunk_guides.tcl]
set ripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "eco: wires of $ripped nets removed for detailed routing"

# Route again
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
detailed_route {*}$arguments
if {[repair_antennas]} {
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect

# Write the database before the extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_2_route.odb

# Report on the new wires
eco_extract 5_2_route_eco_after
eco_report "after the repair"
