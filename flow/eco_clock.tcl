# Last edits on the final wires: hold cells and the clock's trim
#
# The clock tree stage balances the sinks on global routes, and detailed
# routing moves each of them by its own few hundredths. In run 021 the repair
# trimmed the leaves before it routed the whole block again, added 1,139
# cells for it, and the new routes of every clock net then moved the sinks
# once more (the latest registers 0.065 ns later, one sample buffer's read
# clock pin 0.075 ns earlier). Here the trim is the repair's last edit: each
# round is a session of its own that reads the routed database and the
# parasitics extracted from it, pads or unpads only the clock leaves outside
# the aim, within the setup slack of their registers' paths, puts delay cells
# at the hold endpoints that the new routes and the trim left under a margin,
# legalizes the new cells with every other cell locked, and
# routes again only the nets that it made or whose pins it changed, so that
# every other wire stays as it was.
#
# The round reads the database from disk, since the extraction drops the
# router's patches from the database in memory: routed after an extraction,
# the first try of this round on run 021's database met 367,375 violations
# in the router's first iteration (Metal3 shorts and Metal2 minimum areas),
# and 2,251 when the same round read its parasitics from the SPEF instead.

# Late arrival spread of the clk sinks at the slow corner
# Returns the earliest, the latest, the 1% and 99% figures and the names of
# the earliest and latest sink.
proc eco_clock_spread {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach sink [clock_tree_sinks [[[ord::get_db_block] findBTerm clk] getNet]] {
    set arrival [tree_latency $sink]
    if {$arrival eq ""} {
      error "eco_clock: [$sink getName] has no clock arrival"
    }
    lappend arrivals [list $arrival [$sink getName]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set count [llength $arrivals]
  return [list [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals [expr {$count / 100}] 0] \
    [lindex $arrivals [expr {$count * 99 / 100}] 0] [lindex $arrivals 0 1] [lindex $arrivals end 1]]
}

proc eco_clock_report {when} {
  lassign [eco_clock_spread] earliest latest low high first last
  puts [format "eco_clock: %s: clk sinks %.3f to %.3f ns, skew %.3f ns, 1%% and 99%% by %.3f and %.3f ns;\
    earliest %s, latest %s" $when $earliest $latest [expr {$latest - $earliest}] $low $high $first $last]
  return [expr {$latest - $earliest}]
}

# Latest late arrival at a register clock pin
proc eco_register_latest {} {
  set latest ""
  foreach sink [clock_tree_sinks [[[ord::get_db_block] findBTerm clk] getNet]] {
    if {![[[$sink getInst] getMaster] isBlock]} {
      set arrival [tree_latency $sink]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Raise the capture registers of the read paths short of margin
# A read clock pin aims a lead before its earliest capture register, but no
# earlier than the window's start. Where those registers stand less than a
# lead after the start, the pin alone would move up to the start and the
# read path would lose the lead: in run 023's first pass the trim moved
# pair_bank[0].upper's read clock pin 0.11 ns later and its read path's
# slack fell from about 0.15 to 0.041 ns, with 0.449 ns of wire from the
# macro to the capture flop. And where the wire is longer still, the lead
# alone leaves the path short: pair_bank[1].lower kept 0.105 ns with 0.464
# ns of wire in run 024's first round. So each read clock pin's place P is
# its aim, a lead before its earliest capture register C but not before the
# window's start, and C is raised, by cells in front of the capture gate,
# to stand at least a lead after P and far enough after it that the worst
# read path from the pin reaches the aimed slack. A raise counts on the
# capture side at the early derate, hence the ratio of the two. The pin's
# aim in the trim is then P. Returns the gates raised.
proc eco_raise_captures {start} {
  set raised {}
  set lead $::env(CLOCK_READ_LEAD)
  set ratio [expr {$::eco_cell_derate(early) / $::eco_cell_derate(late)}]
  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [set gate [capture_gate $inst]] eq "NULL"} {
      continue
    }
    set pin [read_clock_pin $inst]
    set capture [tree_capture_earliest $gate]
    set arrival [tree_latency $pin]
    set paths [find_timing_paths -from [sta::find_pin [$pin getName]] -path_delay max -group_path_count 1 \
      -scenes slow]
    if {[llength $paths] == 0 || $arrival eq ""} {
      error "eco_clock: no read path or clock arrival at [$pin getName]"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    set place [expr {max($start, $capture - $lead)}]
    set aimed [expr {max($capture, $place + $lead,
      $capture + ($::env(ECO_READ_SLACK) - $slack + $place - $arrival) / $ratio)}]
    set ::eco_pin_aim([$gate getName]) $place
    set need [expr {$aimed - $capture}]
    puts [format "eco_clock: %s at %.3f ns, read slack %.3f ns, capture registers from %.3f ns; pin aimed at %.3f ns,\
      registers at %.3f ns" [$pin getName] $arrival $slack $capture $place $aimed]

    # The raise starts the paths from the capture registers later too
    set out [eco_register_slack [clock_tree_sinks [tree_output $gate]] launch]
    if {$out ne "" && $need > $out - $::env(ECO_TRIM_SETUP_MARGIN)} {
      puts [format "eco_clock: %s raised by %.3f ns only: setup slack %.3f ns from its registers" [$gate getName] \
        [expr {max(0.0, $out - $::env(ECO_TRIM_SETUP_MARGIN))}] $out]
      set need [expr {$out - $::env(ECO_TRIM_SETUP_MARGIN)}]
    }
    if {$need < $::env(CLOCK_FINE_STEP) / 2.0} {
      continue
    }
    set gate_pin [$gate findITerm CLK]
    set point [chain_input [list $gate_pin]]
    if {$point eq "NULL"} {
      set point $gate_pin
    }
    set cells [string map {clk_pad_fine clk_pad_eco clk_pad_bulk clk_pad_eco} [pad_cells clk $need]]
    set names [pad_in_front $point $cells]
    puts [format "eco_clock: %s raised by %.3f ns: %s" [$gate getName] $need $names]
    lappend raised [$gate getName]
  }
  return $raised
}

# Worst setup slack at the slow corner through the data pins of registers
# For the registers of the given clock pins, "launch" reads their outputs,
# the paths that a later clock would start later, and "capture" their data
# inputs, the paths that an earlier clock would end sooner. Macros count
# with no limit: the read clock pins follow their capture registers (see
# eco_raise_captures), and a write clock pin's inputs keep a period's margin.
# Returns an empty string where no path passes.
proc eco_register_slack {sinks side} {
  set worst ""
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {$iterm eq $sink || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {($side eq "launch" && ![$iterm isOutputSignal]) || ($side eq "capture" && ![$iterm isInputSignal])} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Pad points of one clock's sinks at the slow corner
# A register on a leaf net of registers counts at its leaf buffer's input,
# a macro pin at its chain's input, any other sink at itself. Returns the
# points, each with its pin, earliest and latest sink, read gate and sinks,
# and the latest register's arrival.
proc eco_trim_points {clock} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set points {}
  set end ""
  foreach sink [clock_tree_sinks [[$block findBTerm $clock] getNet]] {
    set arrival [tree_latency $sink]
    if {$arrival eq ""} {
      error "eco_clock: [$sink getName] has no clock arrival"
    }
    set macro [[[$sink getInst] getMaster] isBlock]
    set gate [expr {$macro ? [read_pin_gate $sink] : "NULL"}]
    if {!$macro && ($end eq "" || $arrival > $end)} {
      set end $arrival
    }
    set net [$sink getNet]
    set driver [tree_buffer $net]
    if {$macro} {
      set point [chain_input [list $sink]]
      if {$point eq "NULL"} {
        set point $sink
      }
    } elseif {$driver ne "NULL" && [leaf_net $net] && ![regexp {_pad_(fine|bulk|eco)_} [$driver getName]]} {
      set point [$driver findITerm A]
    } else {
      set point $sink
    }
    set key [$point getName]
    if {![dict exists $points $key]} {
      dict set points $key [list $point $arrival $arrival $gate {}]
    }
    lassign [dict get $points $key] point earliest latest gate sinks
    dict set points $key [list $point [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}] $gate \
      [linsert $sinks end $sink]]
  }
  return [list $points $end]
}

# Trim the clock's leaves into its window on the final wires
# As the tree stage's trim (trim_clock), in one round: the latest register
# ends a window of the aim, each pad point whose earliest sink comes before
# the window takes cells in front of it, and a read clock pin aims at its
# capture registers. Two limits come from the final wires. A pad point's
# cells start every path from its registers later, so they are held to the
# setup slack of those paths less a margin (ECO_TRIM_SETUP_MARGIN): in run
# 028 the trim put one fine cell, 0.18 ns before a leaf's sg13g2_buf_16, in
# front of a leaf of u_input.beat_data whose paths across the die to
# u_minmax had 0.206 ns, and setup ended at -0.019 ns. The cells' delay is
# read back after they stand, since a fine cell's delay depends on its load. And a point after its aim loses a fine cell only for at least half a
# step, and only where the setup slack of the paths into its registers
# covers it: in run 028 one fine cell (0.105 ns) taken off the odd span
# table's clock pin, 0.038 ns after its aim, left the pin 0.065 ns before
# the window and the earliest sink. Returns the cells added and removed.
proc eco_trim_clock {clock aim macro_reach} {
  set margin $::env(ECO_TRIM_SETUP_MARGIN)
  set step $::env(CLOCK_FINE_STEP)
  lassign [eco_trim_points $clock] points end

  # Bring the late tail down to the 99% figure
  # The latest register ends the window, and the tree stage's fine cells can
  # leave a few registers well after the rest: on run 028's final wires five
  # u_coarse.push_entry registers stood at 2.583 ns, 0.19 ns after 99% of
  # the sinks, each behind three fine cells in front of its leaf's chain
  # driver, and the window's start then lay after 43 pad points. A late
  # point loses fine cells in front of its chain for what it stands after
  # the 99% figure, where every sink below them stays inside the window's
  # new start and the paths into its registers keep the margin.
  set arrivals {}
  dict for {key entry} $points {
    foreach sink [lindex $entry 4] {
      lappend arrivals [tree_latency $sink]
    }
  }
  set arrivals [lsort -real $arrivals]
  set high [lindex $arrivals [expr {[llength $arrivals] * 99 / 100}]]
  set pulled 0
  set pulled_pins {}
  dict for {key entry} $points {
    lassign $entry point earliest latest gate sinks
    set over [expr {$latest - $high}]
    set count [expr {int(floor($over / $step + 0.5))}]
    if {$gate ne "NULL" || [[[$point getInst] getMaster] isBlock] || $over <= $::env(CLOCK_WINDOW_TOLERANCE)
        || $count == 0} {
      continue
    }
    set pin [chain_input [list $point]]
    if {$pin eq "NULL"} {
      set pin $point
    }

    # Leaves behind one chain lose its cells once
    if {[dict exists $pulled_pins [$pin getName]]} {
      continue
    }
    dict set pulled_pins [$pin getName] 1
    set below $sinks
    if {[$pin getInst] ne [$point getInst]} {
      set below [clock_tree_sinks [tree_output [$pin getInst]]]
    }
    set lowest [lindex [group_arrivals $below] 1]
    set count [expr {min($count, int(floor(($lowest - ($high - $aim) - $::env(CLOCK_WINDOW_TOLERANCE)) / $step)))}]
    set slack [eco_register_slack $below capture]
    if {$slack ne ""} {
      set count [expr {min($count, int(floor(($slack - $margin) / $step)))}]
    }
    if {$count <= 0} {
      puts [format "eco_clock: %s %.3f ns after the 99%% figure keeps its cells" $key $over]
      continue
    }
    set taken [unpad $pin $count]
    set slack [eco_register_slack $below capture]
    while {$slack ne "" && $slack < $margin && $taken > 0} {
      pad_in_front $pin [list [[ord::get_db] findMaster $::env(CLOCK_FINE_CELL)] ${clock}_pad_eco]
      incr taken -1
      set slack [eco_register_slack $below capture]
    }
    puts [format "eco_clock: %s %.3f ns after the 99%% figure of %.3f ns loses %d fine cells at %s" $key $over $high \
      $taken [$pin getName]]
    if {$taken > 0} {
      incr pulled
    }
  }
  if {$pulled > 0} {
    lassign [eco_trim_points $clock] points end
  }
  set start [expr {$end - $aim}]

  # Pad the early points and unpad the late ones
  set added 0
  set removed 0
  set early 0
  set late 0
  set held 0
  dict for {key entry} $points {
    lassign $entry point earliest latest gate sinks
    set delay [expr {min([window_delay $earliest $latest $start $end], $end - $latest)}]
    set over [expr {$latest - $end}]
    if {$gate eq "NULL" && ([[[$point getInst] getMaster] isBlock] || [macro_chain $point])} {
      set delay [expr {$end - $macro_reach - $earliest}]
    }
    if {$gate ne "NULL"} {
      set aim_pin [expr {[capture_earliest $gate] - $::env(CLOCK_READ_LEAD)}]
      set delay [expr {$aim_pin - $earliest}]
      set over [expr {$latest - $aim_pin}]
    }
    set count [expr {int(floor($over / $step + 0.5))}]
    if {$over > $::env(CLOCK_WINDOW_TOLERANCE) && $count > 0} {
      set slack [eco_register_slack $sinks capture]
      if {$slack ne ""} {
        set count [expr {min($count, int(floor(($slack - $margin) / $step)))}]
      }
      if {$count <= 0} {
        incr held
        puts [format "eco_clock: %s %.3f ns after its aim keeps its cells: setup slack %.3f ns into its registers" \
          $key $over $slack]
        continue
      }
      incr late
      set taken [unpad $point $count]
      incr removed $taken

      # A cell's delay depends on what it drives: put one back while the
      # paths into the registers fall under the margin
      set slack [eco_register_slack $sinks capture]
      while {$slack ne "" && $slack < $margin && $taken > 0} {
        pad_in_front $point [list [[ord::get_db] findMaster $::env(CLOCK_FINE_CELL)] ${clock}_pad_eco]
        incr added
        incr taken -1
        set slack [eco_register_slack $sinks capture]
      }
    } elseif {$delay >= $step / 2.0} {
      set slack [eco_register_slack $sinks launch]
      puts [format "eco_clock: %s from %.3f ns: %.3f ns early, setup slack %s ns from its registers" $key $earliest \
        $delay [expr {$slack eq "" ? "none" : [format %.3f $slack]}]]
      if {$slack ne "" && $delay > $slack - $margin} {
        puts [format "eco_clock: %s %.3f ns early takes %.3f ns: setup slack %.3f ns from its registers" \
          $key $delay [expr {max(0.0, $slack - $margin)}] $slack]
        set delay [expr {$slack - $margin}]
        if {$delay < $step / 2.0} {
          incr held
          continue
        }
      }
      incr early
      if {[[[$point getInst] getMaster] isBlock]} {
        set cells [pad_cells $clock [expr {max(0.0, $delay - $::env(CLOCK_PAD_FIRST) / 2.0)}]]
        lappend cells [pad_driver 1] ${clock}_pad_fine
      } else {
        set cells [pad_cells $clock $delay]
      }
      set cells [string map [list ${clock}_pad_fine ${clock}_pad_eco ${clock}_pad_bulk ${clock}_pad_eco] $cells]
      set made [llength [pad_in_front $point $cells]]
      incr added $made

      # A fine cell in front of a large buffer takes more than its step (0.18
      # ns for an sg13g2_buf_1 before a leaf's sg13g2_buf_16 in run 028):
      # take the new cells off again, nearest first, while the paths from the
      # registers fall under the margin
      set slack [eco_register_slack $sinks launch]
      while {$slack ne "" && $slack < $margin && $made > 0} {
        set taken [unpad $point 1]
        if {$taken == 0} {
          break
        }
        incr made -1
        incr added -1
        set slack [eco_register_slack $sinks launch]
        puts [format "eco_clock: %s loses a new cell: setup slack %.3f ns from its registers" $key $slack]
      }
    }
  }
  puts [format "eco_clock: %s trim in %.3f to %.3f ns: %d pad points, %d early, %d late, %d held by setup slack,\
    added %d cells, removed %d" $clock $start $end [dict size $points] $early $late $held $added $removed]
  return [list $added $removed]
}

# Segments of the trunk nets below the trunk layers and away from their pins
# A via stack may land on the lower layers within the trunk report's 1 um of
# a pin (scripts/trunk_report.tcl). Returns each segment as a net name, a
# layer and a box in database units.
proc eco_trunk_faults {nets} {
  set escape [ord::microns_to_dbu 1.0]
  set faults {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {Metal4 Metal5}} {
          continue
        }
        set near 0
        foreach pin $pins {
          if {[$shape xMin] >= [$pin xMin] - $escape && [$shape xMax] <= [$pin xMax] + $escape
              && [$shape yMin] >= [$pin yMin] - $escape && [$shape yMax] <= [$pin yMax] + $escape} {
            set near 1
            break
          }
        }
        if {!$near} {
          set layer [[$shape getTechLayer] getName]
          puts [format "eco_clock: %s has a segment on %s at %.3f %.3f to %.3f %.3f um, off the trunk layers" \
            [$net getName] $layer [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
            [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
          lappend faults [list [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $faults
}

# Nets whose global routes pass within a reach of the given segments, on
# any layer, with the segments' own nets
proc eco_nets_near {faults reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set names [lsort -unique [lmap fault $faults {lindex $fault 0}]]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $names [$net getName]] >= 0} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set near 0
      foreach fault $faults {
        lassign $fault name layer x0 y0 x1 y1
        if {[$box xMin] <= $x1 + $reach && [$box xMax] >= $x0 - $reach
            && [$box yMin] <= $y1 + $reach && [$box yMax] >= $y0 - $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# One trim round on the routed database
# Returns the cells added and removed and the nets routed again.
proc eco_clock_round {round aim macro_reach markers arguments} {
  set block [ord::get_db_block]

  # Note each instance and each net's pins
  set before_insts {}
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }

  # Trim the clock, put delay cells at the hold endpoints, then legalize the
  # new cells with every other cell locked
  route_setup
  global_route -start_incremental
  set before_count [llength [$block getInsts]]

  # Raise the capture registers that need it, then trim only where the
  # spread is outside the aim
  set ::eco_window_start [expr {[eco_register_latest] - $aim}]
  set raised [eco_raise_captures $::eco_window_start]
  puts "eco_clock: round $round: [llength $raised] capture gates raised"
  lassign [eco_clock_spread] earliest latest
  if {$latest - $earliest > $aim + $::env(CLOCK_WINDOW_TOLERANCE)} {
    eco_trim_clock clk $aim $macro_reach
  } else {
    puts [format "eco_clock: round %d: skew %.3f ns is within the aim of %.3f ns, no trim" $round \
      [expr {$latest - $earliest}] $aim]
  }

  # Then put delay cells at the hold endpoints, the trim's own included
  # In run 028 the hold cells came first, and the second round's trim moved
  # pair_bank[0].lower's read clock pin 0.127 ns later after them: its read
  # address missed hold by 0.024 ns at the fast corner on the final layout.
  set loads [eco_hold_loads $::env(ECO_ROUTED_HOLD_MARGIN)]
  if {[llength $loads] > 0} {
    set made [eco_hold_cells $loads $::env(ECO_HOLD_CELL) eco_hold_${round}_]
    puts "eco_clock: round $round: [llength $made] delay cells put in front of hold endpoints: $made"
  }
  set added 0
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
      incr added
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed [expr {$before_count + $added - [llength [$block getInsts]]}]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  route_restore
  source [file join [file dirname [info script]] trunk_guides.tcl]

  # Route again only the nets that the trim made or whose pins it changed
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
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name]
        && [dict get $before_insts $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      error "eco_clock: $name moved or changed its master in the trim's legalization"
    }
  }
  if {[dict size $changed] == 0} {
    puts "eco_clock: round $round changed no net"
    return [list $added $removed 0]
  }

  # Route the nets at SRAM pins and ports afresh too
  # The router leaves an off-track stub at each of them and stops when a
  # routing region reads it back (DRT-1010, non-orthogonal wire), as the
  # first try of this round did on run 021's routed database.
  set stubs 0
  set off_track [lmap bterm [$block getBTerms] {$bterm getNet}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        lappend off_track [$iterm getNet]
      }
    }
  }
  foreach net $off_track {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
      dict set changed [$net getName] 1
      incr stubs
    }
  }

  # Route the trunk nets afresh on their guides too
  # Left in place, three trunk nets of run 021 came out of this round's
  # first try with a fraction of their wire (clk_trunk_turn_east_net 1,374 um
  # before, 79 um after) and the clock 0.2 ns early: the router had cut them.
  set trunks 0
  set trunk_nets {}
  foreach port {clk ring_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    foreach inst [$block getInsts] {
      if {[string match ${port}_trunk_* [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach net $nets {
      lappend trunk_nets $net
      if {![dict exists $changed [$net getName]]} {
        dict set changed [$net getName] 1
        incr trunks
      }
    }
  }

  # Note the wire length of every clock net that keeps its wire
  set kept_clocks {}
  foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    if {![dict exists $changed $name]} {
      dict set kept_clocks $name [lindex [wire_shapes [$block findNet $name]] 1]
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "eco_clock: round %d added %d cells and removed %d; %d nets routed again of %d, %d of them at SRAM pins\
    and ports and %d trunk nets" $round $added $removed [dict size $changed] [llength [$block getNets]] $stubs $trunks]
  file delete -force $markers
  detailed_route {*}$arguments
  for {set antenna 1} {1} {incr antenna} {
    check_antennas -report_file $::env(REPORTS_DIR)/eco_clock_${round}_antennas_$antenna.log
    set violations [ant::antenna_violation_count]
    puts "eco_clock: round $round antenna round $antenna: $violations nets violate"
    if {$violations == 0 || $antenna > 1 || ![repair_antennas]} {
      break
    }
    file delete -force $markers
    detailed_route {*}$arguments
  }

  # Size up the gates that the diodes left unprotected, as the repair does
  if {$violations > 0} {
    set resized [eco_size_antenna_gates $::env(REPORTS_DIR)/eco_clock_${round}_antennas_$antenna.log \
      $::env(ECO_ANTENNA_SIZE_STEPS)]
    puts "eco_clock: round $round: [llength $resized] gates sized up for antennas: $resized"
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
    check_antennas -report_file $::env(REPORTS_DIR)/eco_clock_${round}_antennas_sized.log
    set violations [ant::antenna_violation_count]
    puts "eco_clock: round $round: after sizing, $violations nets violate"
  }
  # Route the nets in the last markers again, with a widening reach
  for {set marker_round 1} {$marker_round <= [llength $::env(ECO_MARKER_REACH)]} {incr marker_round} {
    set names [eco_marker_nets $markers [lindex $::env(ECO_MARKER_REACH) [expr {$marker_round - 1}]]]
    puts "eco_clock: round $round marker round $marker_round: [llength $names] nets in the markers: $names"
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
  # The trunk nets are routed afresh in each round, and the router may reach
  # an antenna diode's pin by a jog on the lower layers: in run 028's first
  # round, a 1.26 um Metal2 jog above the diode of clk_branch_west, 1.09 um
  # past the pin, where the route before the round had a via stack. A trunk
  # net with such a segment loses its wire, and so does every net whose
  # global route passes within ECO_TRUNK_REACH of it, and they are routed
  # again, up to ECO_TRUNK_ROUNDS times.
  for {set trunk_round 1} {1} {incr trunk_round} {
    set faults [eco_trunk_faults $trunk_nets]
    if {[llength $faults] == 0 || $trunk_round > $::env(ECO_TRUNK_ROUNDS)} {
      break
    }
    set names [eco_nets_near $faults $::env(ECO_TRUNK_REACH)]
    puts "eco_clock: round $round trunk round $trunk_round: [llength $faults] segments off the trunk layers,\
      [llength $names] nets routed again: $names"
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
    error "eco_clock: $violations antenna nets, $left nets in the markers, [llength $faults] trunk segments off their\
      layers or unrouted nets after round $round"
  }

  # Check that the clock nets outside the round kept their wires
  # The router may move a neighbour's wire, but a clock net that lost half
  # of its wire and more than 20 um has been cut. On run 021's database the
  # router changed 10 of the 3,396 clock nets outside the round, by up to
  # 8.4 um (of 1,243 um) and by 2.1 um of a 17 um net, and the round's first
  # try had cut three trunk nets to a fraction of their wire.
  set moved 0
  dict for {name length} $kept_clocks {
    set now [lindex [wire_shapes [$block findNet $name]] 1]
    if {$now != $length} {
      incr moved
      puts [format "eco_clock: clock net %s outside the round: %.2f um before, %.2f um after" $name $length $now]
      if {$now < 0.5 * $length && $length - $now > 20.0} {
        error "eco_clock: clock net $name lost wire in round $round"
      }
    }
  }
  puts "eco_clock: round $round: [dict size $kept_clocks] clock nets outside the round, $moved of them rerouted by the router"
  global_connect
  return [list $added $removed [dict size $changed]]
}

# The round
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set started [clock seconds]
set round $::env(ECO_CLOCK_ROUND)
foreach script {extract.tcl route_setup.tcl eco_sizing.tcl eco_hold.tcl clock_balance.tcl} {
  source [file join [file dirname [info script]] $script]
}

# Read clock pins aim no earlier than the window's start
# The trim aims a read clock pin a lead before its earliest capture register,
# and where those registers stand at the window's start the lead alone takes
# the pin outside the window. On run 023's detailed routes, before the
# repair, three sample buffers' read clock pins stood at 1.959 to 1.994 ns,
# before the earliest register (2.014 ns) and 0.603 ns before the latest.
# So in the trim on the final wires, a read clock pin aims at the place that
# eco_raise_captures gives it, and its capture registers are raised where
# they need to be (*Mask-test engine plan*, *Repair after routing*).
# The long-life cell derates, for the capture registers' raise
set derate_file [open [file join [file dirname [info script]] .. constraints long_life.tcl]]
set derate_text [read $derate_file]
close $derate_file
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side -cell_delay (\\S+)$" $derate_text -> ::eco_cell_derate($side)]} {
    error "eco_clock: no $side cell derate in constraints/long_life.tcl"
  }
}
rename capture_earliest tree_capture_earliest
proc capture_earliest {gate} {
  if {[info exists ::eco_pin_aim([$gate getName])]} {
    return [expr {$::eco_pin_aim([$gate getName]) + $::env(CLOCK_READ_LEAD)}]
  }
  return [expr {max([tree_capture_earliest $gate], $::eco_window_start + $::env(CLOCK_READ_LEAD))}]
}

# Read the parasitics of the last extraction of this database
set stem_file [open $::env(RESULTS_DIR)/5_2_route_spef.txt]
set stem [string trim [read $stem_file]]
close $stem_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}
puts "eco_clock: round $round reads the parasitics of $stem"
eco_report "round $round, before"
eco_clock_report "round $round, before"

set markers $::env(REPORTS_DIR)/5_eco_clock_${round}_drc.rpt
set arguments [list -output_drc $markers -verbose 1]
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
lassign [eco_clock_round $round $::env(ECO_CLOCK_SKEW_AIM) $::env(ECO_CLOCK_MACRO_REACH) $markers $arguments] \
  added removed nets
if {$nets == 0} {
  set done [open $::env(RESULTS_DIR)/5_2_route_clock_done.txt w]
  puts $done "round $round changed nothing"
  close $done
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  extract_corners 5_2_route_eco_clock_$round $::env(RESULTS_DIR)
  set stem_file [open $::env(RESULTS_DIR)/5_2_route_spef.txt w]
  puts $stem_file 5_2_route_eco_clock_$round
  close $stem_file
  eco_report "round $round, after"
  eco_clock_report "round $round, after"
}
puts [format "eco_clock: round %d took %.1f min" $round [expr {([clock seconds] - $started) / 60.0}]]
