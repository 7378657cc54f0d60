# ECO 1 routing of the changed nets

# Take procs from a frozen flow script that also runs code
# Only the named procs are evaluated, exactly as the script writes them.
proc eco1_take_procs {path names} {
  set input [open $path]
  set text [read $input]
  close $input
  set taken {}
  set body ""
  foreach line [split $text \n] {
    if {$body eq "" && [regexp {^proc (\S+) } $line -> name] && $name in $names} {
      set body $line\n
    } elseif {$body ne ""} {
      append body $line\n
    }
    if {$body ne "" && [info complete $body]} {
      uplevel #0 $body
      lappend taken $name
      set body ""
    }
  }
  if {[llength $taken] != [llength $names]} {
    error "eco1: took only $taken of $names from $path"
  }
}
eco1_take_procs [file join $::env(FLOW_SCRIPTS) eco_clock.tcl] {eco_trunk_faults eco_nets_near}

# Route again the nets that are new or whose pins changed since a record of
# each net's pins, after the edits of an incremental global route
# The nets at SRAM pins and ports and the trunk nets are routed afresh too,
# as in the repair rounds after routing: the router stops on the off-track
# stubs at SRAM pins and ports that it reads back, and cuts trunk nets that
# it leaves in place. Antennas are repaired and the nets in the router's
# last markers routed again, and a trunk net left off its layers is routed
# again with its neighbours.
proc eco1_route_changed {before_nets stem} {
  set block [ord::get_db_block]
  set markers $::env(REPORTS_DIR)/5_${stem}_drc.rpt
  global_route -end_incremental -allow_congestion
  route_restore
  source [file join $::env(FLOW_SCRIPTS) trunk_guides.tcl]
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set changed $name 1
    }
  }

  # Route the nets at SRAM pins and ports, and the trunk nets, afresh too
  set trunk_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] 1
        }
      }
    }
    if {[string match clk_trunk_* [$inst getName]] || [string match ring_clk_trunk_* [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      lappend trunk_nets $net
      dict set changed [$net getName] 1
    }
  }
  foreach port {clk ring_clk} {
    lappend trunk_nets [[$block findBTerm $port] getNet]
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stem: [dict size $changed] nets routed again of [llength [$block getNets]]"

  set arguments [list -output_drc $markers -verbose 1]
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  file delete -force $markers
  detailed_route {*}$arguments

  # Repair antennas, then route the nets in the markers again
  for {set antenna 1} {1} {incr antenna} {
    check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas_$antenna.log
    set violations [ant::antenna_violation_count]
    puts "$stem: antenna round $antenna: $violations nets violate"
    if {$violations == 0 || $antenna > 2 || ![repair_antennas]} {
      break
    }
    file delete -force $markers
    detailed_route {*}$arguments
  }
  for {set marker_round 1} {$marker_round <= [llength $::env(ECO_MARKER_REACH)]} {incr marker_round} {
    set names [eco_marker_nets $markers [lindex $::env(ECO_MARKER_REACH) [expr {$marker_round - 1}]]]
    puts "$stem: marker round $marker_round: [llength $names] nets in the markers: $names"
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

  # Route again the trunk nets that left their layers, with their neighbours
  for {set trunk_round 1} {1} {incr trunk_round} {
    set faults [eco_trunk_faults $trunk_nets]
    if {[llength $faults] == 0 || $trunk_round > $::env(ECO_TRUNK_ROUNDS)} {
      break
    }
    set names [eco_nets_near $faults $::env(ECO_TRUNK_REACH)]
    puts "$stem: trunk round $trunk_round: [llength $faults] segments off the trunk layers, [llength $names] nets routed again"
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete -force $markers
    detailed_route {*}$arguments
  }
  set left [llength [eco_marker_nets $markers]]
  if {$violations > 0 || $left > 0 || ![design_is_routed] || [llength $faults] > 0} {
    error "$stem: $violations antenna nets, $left nets in the markers, [llength $faults] trunk segments off their layers\
      or unrouted nets"
  }
  global_connect
}
