# Clock balance procedures

# Output net of a buffer, inverter or clock gate
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sort the clock pins below a tree net into balance groups
# A group is the tap's ungated registers, the registers behind one clock gate,
# or one macro clock pin. Padding goes in front of a group's roots, and
# antenna diodes on the clock nets are no sinks.
proc tree_groups {net groups_name {owner registers}} {
  upvar $groups_name groups
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      dict set groups [$inst getName] roots [list $iterm]
      tree_groups [tree_output $inst] groups [$inst getName]
    } elseif {[[$inst getMaster] isBlock]} {
      dict set groups [$iterm getName] roots [list $iterm]
      dict set groups [$iterm getName] sinks [list $iterm]
      dict set groups [$iterm getName] macro 1
    } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set output [tree_output $inst]
      if {$owner eq "registers" && $output ne "NULL" && [string match *_regs [$output getName]]
          && ![string match *_regs [$net getName]]} {
        dict set groups registers roots [list $iterm]
      }
      tree_groups $output groups $owner
    } else {
      set sinks [expr {[dict exists $groups $owner sinks] ? [dict get $groups $owner sinks] : {}}]
      lappend sinks $iterm
      dict set groups $owner sinks $sinks
    }
  }
}

# Late clock arrival at a pin at the slow corner
proc tree_latency {iterm} {
  set latest ""
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL"} {
    return $latest
  }
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Mean late arrival over the pins that have one
proc mean_latency {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set latency [tree_latency $iterm]
    if {$latency ne ""} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

# Put a chain of buffers in front of a set of pins on one net and return the new nets
# Names skip those that an earlier step gave out. The chain stands at the
# given point, or else at the middle of the roots.
proc pad_pins {roots count master prefix {at ""}} {
  set block [ord::get_db_block]
  set net [[lindex $roots 0] getNet]

  # Stand the pads at the middle of the roots
  # A group's roots can lie hundreds of microns apart, and a pad beside one of
  # them left the far ones with a slow clock edge.
  if {$at ne ""} {
    lassign $at x y
  } else {
    set sum_x 0
    set sum_y 0
    foreach root $roots {
      lassign [$root getAvgXY] found root_x root_y
      incr sum_x $root_x
      incr sum_y $root_y
    }
    set x [expr {$sum_x / [llength $roots]}]
    set y [expr {$sum_y / [llength $roots]}]
  }
  foreach root $roots {
    $root disconnect
  }
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[incr ::pad_index($prefix)]
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[incr ::pad_index($prefix)]
    }
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    lappend nets $net
  }
  foreach root $roots {
    $root connect $net
  }
  return $nets
}

# Loads of a net other than antenna diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set ::split_groups 0

# Split a group's roots into clusters that lie within a reach of their middle
# A chain at the middle of roots that lie apart adds a wire out to the middle
# and back: in run 010, three pads of one group stood 470 um north of the
# leaves that they drove, and those leaves arrived 0.25 ns after the rest of
# the tree. A chain at the roots' driver instead (run 012) left its last pad,
# a smaller buffer than the tree's, to drive a 1,000 um wire. Each cluster
# takes a chain of its own at its middle, and the driver keeps its wires to
# the clusters.
proc root_clusters {roots reach} {
  set clusters {}
  foreach root [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $roots] {
    lassign [$root getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] members sum_x sum_y
      set count [llength $members]
      if {abs($sum_x / $count - $x) + abs($sum_y / $count - $y) <= $reach} {
        lset clusters $index [list [concat $members [list $root]] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list [list $root] $x $y]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 0}]
}

# Driver instance of a net, if it is a plain buffer
proc tree_buffer {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || ![$cell is_buffer]} {
    return NULL
  }
  return $inst
}

# Driver of a net above any padding buffers
proc tree_source {net} {
  set inst [tree_buffer $net]
  while {$inst ne "NULL" && [string match *_pad_* [$inst getName]]} {
    set inst [tree_buffer [[$inst findITerm A] getNet]]
  }
  return $inst
}

# Whether a net drives register clock pins only
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [tree_output $inst] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"
        || ($cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]))} {
      return 0
    }
  }
  return 1
}

# Split a tap's ungated registers into disjoint groups
# The tree below one tap spans hundreds of microns, and its leaves arrive
# apart by more than the skew limit. A register on a net of registers only
# goes with the other leaves of the buffer above that net's buffer, and its
# root is the leaf buffer's input. A register on any other net is a root of
# its own in the group of that net's buffer. Roots are the tree pins in front
# of which padding goes, so no group's padding delays another group. A group
# is named after its buffer above any padding, so it keeps its name.
proc split_registers {groups_name branch} {
  upvar $groups_name groups
  if {![dict exists $groups registers sinks]} {
    return
  }
  set sinks [dict get $groups registers sinks]
  dict unset groups registers
  foreach sink $sinks {
    set net [$sink getNet]
    set key registers
    set root $sink
    set leaf [tree_buffer $net]
    if {$leaf ne "NULL" && ![string match *_pad_* [$leaf getName]] && [leaf_net $net]} {
      set parent [tree_source [[$leaf findITerm A] getNet]]
      if {$parent ne "NULL" && [$parent getName] ne $branch && ![string match *_trunk_* [$parent getName]]} {
        set key [$parent getName]
        set root [$leaf findITerm A]
      } else {
        set key [$leaf getName]
      }
    } elseif {$leaf ne "NULL" && ([string match *_pad_* [$leaf getName]] ? [llength [net_loads $net]] == 1
        : ![leaf_net $net])} {

      # A register on a net that also drives tree buffers is a group of its own
      # In the group of the net's buffer, its arrival went into a mean with
      # the registers of that buffer's leaves, and in run 010 two such
      # registers, 320 um from their buffer, arrived 0.2 ns before the rest
      # of the tree. Once padded, it is the only load of its chain.
      set key [$sink getName]
    } else {
      set source [tree_source $net]
      if {$source ne "NULL"} {
        set key [$source getName]
      }
    }
    set members [expr {[dict exists $groups $key sinks] ? [dict get $groups $key sinks] : {}}]
    lappend members $sink
    dict set groups $key sinks $members
    set roots [expr {[dict exists $groups $key roots] ? [dict get $groups $key roots] : {}}]
    if {$root ni $roots} {
      lappend roots $root
    }
    dict set groups $key roots $roots
  }
}

# Measure the mean arrival of every group below the taps of one clock
proc group_means {branches} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set means {}
  foreach branch $branches {
    set groups {}
    tree_groups [tree_output [$block findInst $branch]] groups
    split_registers groups $branch
    dict for {name group} $groups {
      if {[dict exists $group sinks]} {
        set roots [expr {[dict exists $group roots] ? [dict get $group roots] : {}}]
        dict set means $branch $name [list [mean_latency [dict get $group sinks]] [dict exists $group macro] $roots]
      }
    }
  }
  return $means
}

# Move a clock gate's clock pin one level up its tree
# The parent net is a tree net with room for one more load, and the gate
# then arrives a buffer earlier. A buffer left without loads is removed.
proc lift_gate {root} {
  if {$root eq "NULL"} {
    return 0
  }
  set driver [[$root getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  set cell [sta::find_liberty_cell [[$buffer getMaster] getName]]
  if {$cell eq "NULL" || ![$cell is_buffer]} {
    return 0
  }
  set parent [[$buffer findITerm A] getNet]
  if {[$parent getNonDefaultRule] ne "NULL" || [llength [$parent getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
    return 0
  }
  set net [$root getNet]
  $root disconnect
  $root connect $parent

  # Remove the buffer if the gate was its only load
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# Pin that lifts a group one level up its tree
# A clock gate's group lifts the gate. A group of registers lifts the buffer
# whose net holds its roots, unless that is a padding, trunk or tap buffer.
proc lift_pin {roots} {
  set root [lindex $roots 0]
  if {$root eq ""} {
    return NULL
  }
  if {[llength $roots] == 1 && [[$root getInst] findITerm GCLK] ne "NULL"} {
    return $root
  }
  set buffer [tree_buffer [$root getNet]]
  if {$buffer eq "NULL" || [regexp {_pad_|_trunk_|_branch_} [$buffer getName]]} {
    return NULL
  }
  return [$buffer findITerm A]
}

# Balance the taps of one clock and the groups below them
# Once the latest clock gates are lifted, the latest group sets the target.
# The first padding round pads each tap by the least lag of its groups, and
# later rounds pad each group by what remains, until no group lags by a
# padding buffer's delay. Macros are held ahead of the registers by a lead.
proc balance_clock {clock branches {lift_rounds ""}} {
  if {$lift_rounds eq ""} {
    set lift_rounds $::env(CLOCK_LIFT_ROUNDS)
  }
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
  set target ""
  set padding 0
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set means [group_means $branches]
    set count_total 0

    # Lift the latest clock gates before the target is set
    # A gate whose group arrives more than a margin after the median group
    # moves up its tree, once a round for a few rounds.
    if {$target eq "" && $round < $lift_rounds} {
      set values {}
      dict for {branch groups} $means {
        dict for {name entry} $groups {
          if {![lindex $entry 1]} {
            lappend values [lindex $entry 0]
          }
        }
      }
      set median [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
      set lifted 0
      dict for {branch groups} $means {
        dict for {name entry} $groups {
          lassign $entry mean macro roots
          if {!$macro && $mean > $median + $::env(CLOCK_LIFT_MARGIN)} {
            incr lifted [lift_gate [lift_pin $roots]]
          }
        }
      }
      puts [format "clock_balance: %s round %d lifted %d clock gates above %.3f ns" $clock $round $lifted \
        [expr {$median + $::env(CLOCK_LIFT_MARGIN)}]]
      if {$lifted > 0} {
        route_changes
        continue
      }
    }

    # Set the target from the latest group
    if {$target eq ""} {
      dict for {branch groups} $means {
        dict for {name entry} $groups {
          lassign $entry mean macro
          if {!$macro && ($target eq "" || $mean > $target)} {
            set target $mean
            set latest $name
          }
        }
      }
      puts [format "clock_balance: %s target %.3f ns from %s" $clock $target $latest]
    }

    dict for {branch groups} $means {

      # Find each group's lag
      set least ""
      set most ""
      dict for {name entry} $groups {
        lassign $entry mean macro roots
        set lag [expr {$target - $mean - ($macro ? $::env(CLOCK_MACRO_LEAD) : 0.0)}]
        dict set groups $name [list $lag $roots]
        set most [expr {$most eq "" ? $lag : max($most, $lag)}]
        if {!$macro} {
          set least [expr {$least eq "" ? $lag : min($least, $lag)}]
        }
      }
      puts [format "clock_balance: %s round %d %-20s groups lag by %.3f to %.3f ns" $clock $round $branch $least $most]

      # Pad the tap in the first padding round
      # The chain goes behind the branch buffer, beside it, so that the trunk
      # still ends at the branch buffer's input and its antenna diode. In front
      # of the buffer, the chain's short hops between its pads were trunk nets
      # off the trunk's layers, and the diode was left on the trunk net away
      # from the chain's first pad (29 of run 010's 38 trunk segments off the rule).
      if {$padding == 0} {
        set count [expr {int(floor($least / $::env(CLOCK_TRUNK_STEP)))}]
        set branch_inst [$block findInst $branch]
        set loads [net_loads [tree_output $branch_inst]]
        if {$count > 0 && [llength $loads] > 0} {
          lassign [[$branch_inst findITerm X] getAvgXY] found x y
          pad_pins $loads $count $trunk_master [string map {_branch_ _pad_tap_} $branch] [list $x $y]
          incr count_total $count
        }
        continue
      }

      # Pad each group
      # A group's first chain costs more than its buffers' steps, since its
      # first buffer adds the wire to the middle of the roots and its last
      # one drives them all. Groups that overshot in run 005 set that cost.
      dict for {name entry} $groups {
        lassign $entry lag roots
        set driver [expr {[llength $roots] > 0 ? [[[lindex $roots 0] getNet] getFirstOutput] : "NULL"}]
        if {$driver ne "NULL" && ![regexp {_pad_} [[$driver getInst] getName]]} {
          set lag [expr {$lag - $::env(CLOCK_PAD_FIRST)}]
        }
        set count [expr {int(floor($lag / $::env(CLOCK_PAD_STEP) + 0.3))}]
        if {$count > 0 && [llength $roots] > 0} {
          set clusters [root_clusters $roots [ord::microns_to_dbu $::env(CLOCK_PAD_REACH)]]
          foreach cluster $clusters {
            pad_pins $cluster $count $pad_master ${clock}_pad
            incr count_total $count
          }
          if {[llength $clusters] > 1} {
            incr ::split_groups
          }
        }
      }
    }
    puts [format "clock_balance: %s round %d added %d padding buffers, %d groups split into clusters" \
      $clock $round $count_total $::split_groups]
    set ::split_groups 0
    route_changes
    if {$padding > 0 && $count_total == 0} {
      break
    }
    incr padding
  }
}

# Legalize new cells and route the design again
# The global router's incremental mode leaves the parasitics estimator in a
# state that later timing repair rejects, so each change is routed afresh.
proc route_changes {} {
  detailed_placement
  global_route -congestion_iterations $::env(CLOCK_BALANCE_ROUTE_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
}
