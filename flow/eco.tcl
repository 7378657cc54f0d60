# Repair after routing
#
# Detailed routing lengthens wires and moves the clock arrivals from their
# global-route estimates, so the routed design misses hold, setup, slew and
# capacitance limits that the earlier stages had met. This stage extracts the
# routed wires as the sign-off does, repairs at every corner with margins and
# off the clock networks, legalizes the new and resized cells, routes the
# changed nets again globally and then routes in detail. It reads the routed
# database as the router left it and writes the one that the fill step reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set started [clock seconds]

# Extract the routed wires as sign-off does
source [file join [file dirname [info script]] extract.tcl]
proc eco_extract {stem} {
  extract_corners $stem $::env(RESULTS_DIR)
}

eco_extract 5_2_route_eco_before
eco_report "routed"

# Start the incremental global route
# Only the nets made or changed after this point get global routes, so it
# comes ahead of every edit. The global router takes the SRAM abstracts and
# layer capacities of the routing stage.
source [file join [file dirname [info script]] route_setup.tcl]
route_setup
global_route -start_incremental

# Split the clock leaves whose far sinks are slow
# Sign-off holds every clock pin to 150 ps at the typical corner, a limit
# that the Liberty models don't carry, so the repair below never sees it.
source [file join [file dirname [info script]] eco_sizing.tcl]
set split [eco_split_clock_leaves $::env(ECO_CLOCK_SLEW_CORNER) $::env(ECO_CLOCK_SLEW_TARGET) \
  $::env(ECO_CLOCK_BUFFER) $::env(ECO_CLOCK_REACH) $::env(ECO_TREE_SLEW_TARGET)]
puts "eco: $split clock buffers put at far leaf sinks"

# Tie the macro pins within their own bins
source [file join [file dirname [info script]] eco_ties.tcl]
lassign [eco_retie_macro_pins $::env(TIE_SHARE_CELLS) $::env(TIE_SHARE_BIN) $::env(TIE_SHARE_FANOUT)] made removed
puts "eco: $made tie cells made for macro pins, $removed emptied ones removed"

# Note the clock networks and their wires
# Every net of the clk and ring_clk networks counts, the trunk nets with them.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set trunk_nets {}
foreach port {clk ring_clk} {
  lappend trunk_nets [[[$block findBTerm $port] getNet] getName]
  foreach inst [$block getInsts] {
    if {[string match ${port}_trunk_* [$inst getName]]} {
      lappend trunk_nets [[[$inst findITerm X] getNet] getName]
    }
  }
}
foreach name $trunk_nets {
  dict set clock_nets $name 1
}
set clock_wires {}
set clock_insts {}
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  dict set clock_wires $name [wire_shapes $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_insts [[$iterm getInst] getName] 1
    }
  }
}
puts "eco: [dict size $clock_nets] clock nets, [llength $trunk_nets] of them trunk nets, driven by [dict size $clock_insts] instances"

# Keep the repair off the clock nets
foreach name [dict keys $clock_nets] {
  [$block findNet $name] setDoNotTouch 1
}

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

# Count the instances added and resized since a given state
proc eco_changes {before} {
  set added 0
  set resized 0
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    dict set state $name $master
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  return [list $added $resized $state]
}
set masters [lindex [eco_changes {}] 2]

# Buffer the SRAM outputs with a long load
set buffered [eco_buffer_macro_outputs $::env(ECO_MACRO_BUFFER) $::env(ECO_MACRO_OUTPUT_LOAD) slow]
puts "eco: [llength $buffered] SRAM outputs over $::env(ECO_MACRO_OUTPUT_LOAD) pF buffered: $buffered"

# Size up the drivers of nets over a limit
# A resized driver keeps its net and the net's extracted wire, while a buffer
# makes a net that the repair times without wire (flow/eco_sizing.tcl).
lassign [eco_size_up {} $clock_nets] sized steps left_changed left_other
puts "eco: $sized drivers sized up by $steps steps on their extracted wires; $left_other limit violations left"
lassign [eco_changes $masters] added resized masters
puts "eco: SRAM output buffers and sizing added $added buffers and resized $resized cells"

# Repair what sizing left
# The repair spaces its repeaters on estimates and sign-off finds the weakest
# of them over the slew limit on the routed wire, so they are kept out here.
set_dont_use $::env(ECO_REPAIR_DONT_USE)
repair_design_helper
unset_dont_use $::env(ECO_REPAIR_DONT_USE)
lassign [eco_changes $masters] added resized masters
puts "eco: repair_design added $added buffers and resized $resized cells"
repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_MARGIN)
lassign [eco_changes $masters] added resized masters
puts "eco: setup repair added $added buffers and resized $resized cells"
repair_timing_helper -hold -hold_margin $::env(ECO_HOLD_MARGIN)
lassign [eco_changes $masters] added resized masters
puts "eco: hold repair added $added buffers and resized $resized cells"

# Estimate the nets that the repair made or changed, and size up their drivers
# The repair counts a net without an extracted wire as having no wire at all
# (flow/eco_sizing.tcl gives the reason and the method).
set changed_names [eco_changed_nets $before_nets]
set estimated [eco_estimate_nets $changed_names]
if {$estimated != [llength $changed_names]} {
  error "eco: estimated $estimated of [llength $changed_names] new or changed nets"
}
puts "eco: $estimated new or changed nets estimated from their placement"
# The estimate is shorter than the routed wire where the router detours: in
# run 014 a buffer that the repair made 470 um from its driver (net20788,
# driven by an sg13g2_buf_2) passed on its estimate and stood at 1.044 ns of
# slew at the slow corner once routed, over the 1.0 ns limit. So the drivers
# are sized against a lower data transition limit here, and the constraints'
# own limits are read again after.
set_max_transition $::env(ECO_ESTIMATE_SLEW_LIMIT) [current_design]
lassign [eco_size_up $changed_names $clock_nets] sized steps left_changed left_other
puts "eco: $sized drivers sized up by $steps steps against $::env(ECO_ESTIMATE_SLEW_LIMIT) ns; limit violations left:\
  $left_changed on new or changed nets, $left_other on the others"
source [file join [file dirname [info script]] .. constraints long_life.tcl]
lassign [eco_changes $masters] added resized masters
puts "eco: sizing added $added buffers and resized $resized cells"

# Put back any clock tree cell that the repair resized
# A new drive strength moves the clock arrivals that the tree was balanced on.
set restored 0
foreach name [dict keys $clock_insts] {
  set inst [$block findInst $name]
  set master [lindex [dict get $before_insts $name] 1]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "eco: $restored clock tree cells given their masters back"

# Legalize the new and resized cells
# Every other cell is locked, so that few routed nets are disturbed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![string match eco_clock_buf_* $name] && ![string match eco_tie_* $name]
      && ![string match *_pad_eco_* $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or moved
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
set changed_clocks 0
foreach name [dict keys $changed] {
  if {[dict exists $clock_nets $name]} {
    puts "eco: clock net $name changed its pins"
    incr changed_clocks
  }
}
puts "eco: [dict size $changed] nets changed, $changed_clocks of them clock nets"

# Lay the global routes of the changed nets
global_route -end_incremental -allow_congestion
route_restore
source [file join [file dirname [info script]] trunk_guides.tcl]
foreach name [dict keys $clock_nets] {
  [$block findNet $name] setDoNotTouch 0
}

# Choose the nets to route again in detail
# The router leaves an off-track stub at each SRAM pin and port and stops on
# it when a routing region reads the wire back (DRT-1010, non-orthogonal
# wire), so an incremental route takes those nets afresh, clock nets included.
# On this design the incremental route still left over 300,000 markers after
# its first iterations, so by default every signal and clock net is routed
# afresh.
if {$::env(ECO_ROUTE_INCREMENTAL)} {
  set off_track {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        lappend off_track [$iterm getNet]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    lappend off_track [$bterm getNet]
  }
  set added 0
  set added_clocks 0
  foreach net $off_track {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
      continue
    }
    dict set changed [$net getName] 1
    incr added
    if {[dict exists $clock_nets [$net getName]]} {
      incr added_clocks
    }
  }
  puts "eco: $added unchanged nets at SRAM pins and ports added, $added_clocks of them clock nets"
  set reroute [lmap name [dict keys $changed] {$block findNet $name}]
} else {
  set reroute [$block getNets]
}
set rerouted 0
foreach net $reroute {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed for detailed routing"

# Route in detail
# Each route writes its markers afresh, so that the rounds below read only
# its own.
set markers $::env(REPORTS_DIR)/5_eco_drc.rpt
set arguments [list -output_drc $markers -verbose 1]
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
file delete -force $markers
detailed_route {*}$arguments

# Repair the antennas
# Each round inserts diodes and routes their nets, for at most three rounds.
for {set round 1} {1} {incr round} {
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log
  set violations [ant::antenna_violation_count]
  puts "eco: antenna round $round: $violations nets violate"
  if {$violations == 0 || $round > 3} {
    break
  }
  if {![repair_antennas]} {
    break
  }
  file delete -force $markers
  detailed_route {*}$arguments
}

# Size up the gates that the diodes left unprotected
if {$violations > 0} {
  set resized [eco_size_antenna_gates $::env(REPORTS_DIR)/eco_antennas_$round.log $::env(ECO_ANTENNA_SIZE_STEPS)]
  puts "eco: [llength $resized] gates sized up for antennas: $resized"
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  file delete -force $markers
  detailed_route {*}$arguments
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_sized.log
  puts "eco: after sizing, [ant::antenna_violation_count] nets violate"
}

# Route the nets in the last markers again
# The last few shorts of a route over the whole block stand from one
# iteration to the next; with the rest of the wiring in place, their nets
# find other tracks.
for {set round 1} {$round <= [llength $::env(ECO_MARKER_REACH)]} {incr round} {
  set names [eco_marker_nets $markers [lindex $::env(ECO_MARKER_REACH) [expr {$round - 1}]]]
  puts "eco: marker round $round: [llength $names] nets in the markers: $names"
  if {[llength $names] == 0} {
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete -force $markers
  detailed_route {*}$arguments
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect

# Compare the clock wires with the routed ones
set kept 0
set totals {0 0 0 0}
foreach name [dict keys $clock_nets] {
  lassign [dict get $clock_wires $name] shapes length data
  lassign [wire_shapes [$block findNet $name]] shapes_now length_now data_now
  if {$data eq $data_now} {
    incr kept
  }
  set totals [lmap total $totals value [list $shapes $length $shapes_now $length_now] {expr {$total + $value}}]
  if {$name in $trunk_nets} {
    puts [format "eco: trunk net %s: %d shapes %.2f um before, %d shapes %.2f um after" $name \
      $shapes $length $shapes_now $length_now]
  }
}
puts [format "eco: %d of %d clock nets kept their wires; %d shapes %.2f um before, %d shapes %.2f um after" \
  $kept [dict size $clock_nets] {*}$totals]

# Write the database before the extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_2_route.odb

# Report on the new wires
eco_extract 5_2_route_eco_after
eco_report "after the repair"

# The hold misses that the new routes leave and the clock's last trim are
# mended on this database in sessions of their own (flow/eco_clock.tcl),
# which read the parasitics of its last extraction, named here.
set stem_file [open $::env(RESULTS_DIR)/5_2_route_spef.txt w]
puts $stem_file 5_2_route_eco_after
close $stem_file
puts [format "eco: the stage took %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
