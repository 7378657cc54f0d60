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

# Mean, earliest and latest late arrival over the pins that have one
proc group_arrivals {iterms} {
  set sum 0.0
  set count 0
  set earliest ""
  set latest ""
  foreach iterm $iterms {
    set latency [tree_latency $iterm]
    if {$latency eq ""} {
      continue
    }
    set sum [expr {$sum + $latency}]
    incr count
    if {$earliest eq "" || $latency < $earliest} {
      set earliest $latency
    }
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum / $count}] $earliest $latest]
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

# SRAM read clock pin: port B of a two-port macro, the single port of the others
proc read_clock_pin {inst} {
  set pin [$inst findITerm B_CLK]
  return [expr {$pin ne "NULL" ? $pin : [$inst findITerm A_CLK]}]
}

# Clock gate of the registers that capture an SRAM's read data
# Each wrapper has one, named capture_gate, beside the macro.
proc capture_gate {inst} {
  return [[ord::get_db_block] findInst [regsub {\.sram_macro$} [$inst getName] {}].capture_gate.gate_cell]
}

# Whether a pin is an SRAM read clock pin whose wrapper has a capture gate
proc read_pin_gate {pin} {
  set inst [$pin getInst]
  if {![[$inst getMaster] isBlock] || [[read_clock_pin $inst] getName] ne [$pin getName]} {
    return NULL
  }
  return [capture_gate $inst]
}

# Earliest late arrival at the registers behind a clock gate
proc capture_earliest {gate} {
  return [lindex [group_arrivals [clock_tree_sinks [tree_output $gate]]] 1]
}

# Hang each SRAM read clock pin on its capture gate's branch
# The read path runs from the macro's clock pin through the read to the
# capture registers, and its setup check credits only the clock path that
# both ends share. In run 021 the sample buffers' read clock pins hung on the
# strip's tree and their capture gates on the west branch, which parted at
# the west trunk turn, 0.746 ns into the clock path: the late and early
# derates then fell on 1.4 ns of one path and 1.3 ns of the other, and the
# pins had to lead the rest of the tree by up to 0.6 ns to meet setup. A
# buffer at the capture gate now drives both the gate and the macro's read
# clock pin, so that the two paths part only there. Tree buffers left
# without loads are removed.
proc local_read_branches {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set gate [capture_gate $inst]
    if {$gate eq "NULL"} {
      error "clock_balance: [$inst getName] has no capture gate"
    }
    set gate_pin [$gate findITerm CLK]
    set macro_pin [read_clock_pin $inst]
    set old_net [$macro_pin getNet]
    set name clk_local_[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set parent [$gate_pin getNet]
    $gate_pin disconnect
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $gate_pin connect $net
    $macro_pin disconnect
    $macro_pin connect $net
    puts [format "clock_balance: %s drives %s and %s" $name [$gate_pin getName] [$macro_pin getName]]

    # Remove the tree buffers that drove nothing else
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set driver [$old_net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        break
      }
      set inst_old [$driver getInst]
      set input [[$inst_old findITerm A] getNet]
      [$inst_old findITerm A] disconnect
      odb::dbInst_destroy $inst_old
      odb::dbNet_destroy $old_net
      incr removed
      set old_net $input
    }
  }
  return [list $count $removed]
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
        set arrivals [group_arrivals [dict get $group sinks]]
        if {$arrivals ne ""} {
          dict set means $branch $name [list $arrivals [dict exists $group macro] $roots]
        }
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
  if {$cell eq "NULL" || ![$cell is_buffer] || [string match clk_local_* [$buffer getName]]} {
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

    # A capture gate lifts with its SRAM read clock pin, by their shared buffer
    set driver [tree_buffer [$root getNet]]
    if {$driver ne "NULL" && [string match clk_local_* [$driver getName]]} {
      return [$driver findITerm A]
    }
    return $root
  }
  set buffer [tree_buffer [$root getNet]]
  if {$buffer eq "NULL" || [regexp {_pad_|_trunk_|_branch_} [$buffer getName]]} {
    return NULL
  }
  return [$buffer findITerm A]
}

# Chain of padding cells in front of one pin
# Each cell drives the next, and the last one the pin. The chain stands at
# the pin, takes a list of masters and name prefixes, and returns the cells'
# names.
proc pad_in_front {pin cells} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found x y
  set net [$pin getNet]
  $pin disconnect
  set names {}
  foreach {master prefix} $cells {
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
    lappend names $name
  }
  $pin connect $net
  return $names
}

# Padding cells for a delay
# Delay cells take the bulk of a long delay, at a twelfth of a buf_8 pad's
# power per ps, and small buffers the rest in fine steps, next to the pin so
# that later rounds can take them off again.
proc pad_cells {clock delay} {
  set bulk [expr {int(floor(($delay + $::env(CLOCK_FINE_STEP) / 2.0) / $::env(CLOCK_BULK_STEP)))}]
  set fine [expr {int(round(($delay - $bulk * $::env(CLOCK_BULK_STEP)) / $::env(CLOCK_FINE_STEP)))}]
  set bulk_master [[ord::get_db] findMaster $::env(CLOCK_BULK_CELL)]
  set fine_master [[ord::get_db] findMaster $::env(CLOCK_FINE_CELL)]
  set cells {}
  for {set index 0} {$index < $bulk} {incr index} {
    lappend cells $bulk_master ${clock}_pad_bulk
  }
  for {set index 0} {$index < $fine} {incr index} {
    lappend cells $fine_master ${clock}_pad_fine
  }
  return $cells
}

# Driver of a new group chain, sized for the number of roots
proc pad_driver {count} {
  foreach {most name} $::env(CLOCK_PAD_DRIVERS) {
    if {$count <= $most} {
      return [[ord::get_db] findMaster $name]
    }
  }
  return [[ord::get_db] findMaster [lindex $::env(CLOCK_PAD_DRIVERS) end]]
}

# Fine padding cells in front of a pin, nearest first
# The walk passes delay cells, which stay.
proc fine_pads {pin} {
  set pads {}
  set inst [tree_buffer [$pin getNet]]
  while {$inst ne "NULL" && [regexp {_pad_(fine|bulk|eco)_} [$inst getName]]
         && [llength [net_loads [tree_output $inst]]] == 1} {
    if {[regexp {_pad_(fine|eco)_} [$inst getName]]} {
      lappend pads $inst
    }
    set inst [tree_buffer [[$inst findITerm A] getNet]]
  }
  return $pads
}

# Remove fine padding cells in front of a pin
proc unpad {pin count} {
  set removed 0
  foreach pad [lrange [fine_pads $pin] 0 [expr {$count - 1}]] {
    set input [[$pad findITerm A] getNet]
    set output [tree_output $pad]
    set loads [net_loads $output]
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    [$pad findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    foreach load $loads {
      $load connect $input
    }
    incr removed
  }
  return $removed
}

# Input of the chain driver in front of a group's roots
# A group already padded takes or loses fine cells in front of its chain's
# driver, which still drives the roots.
proc chain_input {roots} {
  set driver [tree_buffer [[lindex $roots 0] getNet]]
  if {$driver eq "NULL" || ![string match *_pad_* [$driver getName]]
      || [regexp {_pad_(tap|fine|bulk|eco)_} [$driver getName]]} {
    return NULL
  }
  return [$driver findITerm A]
}

# Whether a pin is the input of a buffer that drives an SRAM clock pin alone
proc macro_chain {pin} {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set output [tree_output $inst]
  if {$output eq "NULL"} {
    return 0
  }
  set loads [net_loads $output]
  return [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]}]
}

# Number of fine cells for a delay, at least one
proc fine_count {delay} {
  return [expr {max(1, int(round($delay / $::env(CLOCK_FINE_STEP))))}]
}

# Delay that brings a group into the window
# A group whose earliest sink is before the window's start moves by what it
# lacks, plus half of its room up to the window's end, but by no more than a
# margin, which keeps the padding short.
proc window_delay {earliest latest start end} {
  set need [expr {$start - $earliest}]
  set room [expr {$end - $latest}]
  if {$need <= $::env(CLOCK_WINDOW_TOLERANCE)} {
    return 0.0
  }
  return [expr {$need + max(0.0, min(($room - $need) / 2.0, $::env(CLOCK_WINDOW_MARGIN)))}]
}

# Balance the taps of one clock and the groups below them
# Once the latest clock gates are lifted, the latest sink sets the end of a
# window of the aimed skew. The first padding round pads each tap by the
# least lack of its groups, and later rounds pad each group whose earliest
# sink comes before the window, and take fine cells off a group whose latest
# sink comes after it. A new group chain is a driver at the roots' middle
# behind fine cells, and a padded group takes or loses fine cells in front
# of its chain. Macros aim a lead ahead of the window's middle.
proc balance_clock {clock branches {lift_rounds ""}} {
  if {$lift_rounds eq ""} {
    set lift_rounds $::env(CLOCK_LIFT_ROUNDS)
  }
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set end ""
  set padding 0
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set means [group_means $branches]
    set count_total 0
    set removed_total 0

    # Lift the latest clock gates before the window is set
    # A gate whose group arrives more than a margin after the median group
    # moves up its tree, once a round for a few rounds.
    if {$end eq "" && $round < $lift_rounds} {
      set values {}
      dict for {branch groups} $means {
        dict for {name entry} $groups {
          if {![lindex $entry 1]} {
            lappend values [lindex $entry 0 0]
          }
        }
      }
      set median [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
      set lifted 0
      dict for {branch groups} $means {
        dict for {name entry} $groups {
          lassign $entry arrivals macro roots
          if {!$macro && [lindex $arrivals 0] > $median + $::env(CLOCK_LIFT_MARGIN)} {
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

    # Set the window from the latest sink
    if {$end eq ""} {
      dict for {branch groups} $means {
        dict for {name entry} $groups {
          lassign $entry arrivals macro
          if {!$macro && ($end eq "" || [lindex $arrivals 2] > $end)} {
            set end [lindex $arrivals 2]
            set latest $name
          }
        }
      }
      set start [expr {$end - $::env(CLOCK_SKEW_AIM)}]
      set macro_aim [expr {max($start + 2 * $::env(CLOCK_WINDOW_TOLERANCE), ($start + $end) / 2.0 - $::env(CLOCK_MACRO_LEAD))}]
      puts [format "clock_balance: %s window %.3f to %.3f ns from %s, macros at %.3f ns" $clock $start $end \
        $latest $macro_aim]
    }

    dict for {branch groups} $means {

      # Find each group's delay
      set least ""
      set early 0
      set late 0
      foreach pass {registers macros} {
        dict for {name entry} $groups {
          lassign $entry arrivals macro roots
          if {$macro != ($pass eq "macros")} {
            continue
          }
          lassign $arrivals mean earliest latest
          set aim $macro_aim

          # SRAM read clock pins are aimed after the balance (aim_read_pins)
          if {$macro && [read_pin_gate [lindex $roots 0]] ne "NULL"} {
            dict set groups $name [list 0.0 0.0 $roots 0.0 0.0]
            continue
          }
          if {$macro} {
            set delay [expr {$aim - $latest}]
            set delay [expr {$delay > $::env(CLOCK_WINDOW_TOLERANCE) ? $delay : 0.0}]
          } else {
            set delay [expr {min([window_delay $earliest $latest $start $end], $end - $latest)}]
            set least [expr {$least eq "" ? $delay : min($least, $delay)}]
          }
          set over [expr {$latest - ($macro ? $aim + $::env(CLOCK_WINDOW_TOLERANCE) : $end)}]
          set need [expr {$start - $earliest}]
          dict set groups $name [list $delay $over $roots $need [expr {$end - $latest}]]
          incr early [expr {$delay > 0}]
          incr late [expr {$over > $::env(CLOCK_WINDOW_TOLERANCE)}]
        }
      }
      puts [format "clock_balance: %s round %d %-20s %d groups early, %d late, least delay %.3f ns" \
        $clock $round $branch $early $late $least]

      # Pad the tap in the first padding round
      # The chain goes behind the branch buffer, beside it, so that the trunk
      # still ends at the branch buffer's input and its antenna diode. In front
      # of the buffer, the chain's short hops between its pads were trunk nets
      # off the trunk's layers, and the diode was left on the trunk net away
      # from the chain's first pad (29 of run 010's 38 trunk segments off the rule).
      if {$padding == 0} {
        set count [expr {$least eq "" ? 0 : int(floor($least / $::env(CLOCK_TRUNK_STEP)))}]
        set branch_inst [$block findInst $branch]
        set loads [net_loads [tree_output $branch_inst]]
        if {$count > 0 && [llength $loads] > 0} {
          lassign [[$branch_inst findITerm X] getAvgXY] found x y
          pad_pins $loads $count $trunk_master [string map {_branch_ _pad_tap_} $branch] [list $x $y]
          incr count_total $count
        }
        continue
      }

      # Pad each early group and unpad each late one
      dict for {name entry} $groups {
        lassign $entry delay over roots need room
        if {[llength $roots] == 0} {
          continue
        }
        set input [chain_input $roots]
        if {$over > $::env(CLOCK_WINDOW_TOLERANCE) && $input ne "NULL"} {
          incr removed_total [unpad $input [fine_count $over]]
        } elseif {$delay >= $::env(CLOCK_FINE_STEP) / 2.0 && $input ne "NULL"} {
          incr count_total [llength [pad_in_front $input [pad_cells $clock $delay]]]
        } elseif {$need > $::env(CLOCK_WINDOW_TOLERANCE) && $room >= $::env(CLOCK_PAD_FIRST)} {

          # Start a chain at the middle of each cluster of roots
          # A group before the window takes a chain once the chain's driver
          # alone keeps the group inside the window.
          set clusters [root_clusters $roots [ord::microns_to_dbu $::env(CLOCK_PAD_REACH)]]
          foreach cluster $clusters {
            set nets [pad_pins $cluster 1 [pad_driver [llength $cluster]] ${clock}_pad]
            set driver [[lindex $nets 0] getFirstOutput]
            set cells [pad_cells $clock [expr {max($delay, $::env(CLOCK_PAD_FIRST)) - $::env(CLOCK_PAD_FIRST)}]]
            if {[llength $cells] > 0} {
              pad_in_front [[$driver getInst] findITerm A] $cells
            }
            incr count_total [expr {1 + [llength $cells] / 2}]
          }
          if {[llength $clusters] > 1} {
            incr ::split_groups
          }
        }
      }
    }
    puts [format "clock_balance: %s round %d added %d padding cells, removed %d, %d groups split into clusters" \
      $clock $round $count_total $removed_total $::split_groups]
    set ::split_groups 0
    if {$padding > 0 && $count_total == 0 && $removed_total == 0} {
      break
    }
    route_changes
    incr padding
  }
  set ::clock_window($clock) [list $start $end]
}

# Trim the leaves of one clock into its window
# A group's sinks spread under the group's own tree, so its earliest leaves
# can stay before the window once the group is padded. Each leaf net of
# registers whose earliest sink comes before the window takes cells in front
# of its buffer, and each early register on a net that also drives tree
# cells takes them in front of its own clock pin. Leaves after the window
# lose fine cells in front of them. Without a window, the latest register
# sets its end. Each round but a single one is routed again and measured.
proc trim_clock {clock rounds {aim ""} {macro_reach ""}} {
  set block [ord::get_db_block]
  if {$aim eq ""} {
    lassign $::clock_window($clock) start end
  }
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max

    # Gather each pad point's sinks
    set points {}
    set latest_sink ""
    foreach sink [clock_tree_sinks [[$block findBTerm $clock] getNet]] {
      set arrival [tree_latency $sink]
      set macro [[[$sink getInst] getMaster] isBlock]
      set gate [expr {$macro ? [read_pin_gate $sink] : "NULL"}]
      if {$arrival eq "" || ($macro && $rounds > 1)} {
        continue
      }
      if {!$macro && ($latest_sink eq "" || $arrival > $latest_sink)} {
        set latest_sink $arrival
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
        dict set points $key [list $point $arrival $arrival $gate]
      }
      lassign [dict get $points $key] point earliest latest
      dict set points $key [list $point [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}] $gate]
    }
    if {$aim ne ""} {
      set end $latest_sink
      set start [expr {$end - $aim}]
    }

    # Pad the early leaves and unpad the late ones
    set added 0
    set removed 0
    set early 0
    set late 0
    dict for {key entry} $points {
      lassign $entry point earliest latest gate
      set delay [expr {min([window_delay $earliest $latest $start $end], $end - $latest)}]
      set over [expr {$latest - $end}]

      # Let an SRAM clock pin lead the window
      # An SRAM's read path to its capture registers takes most of the
      # period, and trimmed up to the window in run 019's repair it missed
      # setup by 0.08 ns. On the routed wires an SRAM clock pin only takes
      # what it lacks to come within the macro reach of the window's end.
      if {$gate eq "NULL" && $macro_reach ne "" && ([[[$point getInst] getMaster] isBlock] || [macro_chain $point])} {
        set delay [expr {$end - $macro_reach - $earliest}]
      }

      # Aim an SRAM read clock pin at its capture registers
      # It comes a lead before the earliest of them (flow/config.mk).
      if {$gate ne "NULL"} {
        set aim_pin [expr {[capture_earliest $gate] - $::env(CLOCK_READ_LEAD)}]
        set delay [expr {$aim_pin - $earliest}]
        set over [expr {$latest - $aim_pin}]
      }
      if {$over > $::env(CLOCK_WINDOW_TOLERANCE)} {
        incr late
        incr removed [unpad $point [fine_count $over]]
      } elseif {$delay >= $::env(CLOCK_FINE_STEP) / 2.0} {
        incr early

        # Drive an SRAM clock pin from a buffer
        # A chain without a driver of its own would leave the pin on a small
        # cell. The driver takes about half a first chain's cost.
        if {[[[$point getInst] getMaster] isBlock]} {
          set cells [pad_cells $clock [expr {max(0.0, $delay - $::env(CLOCK_PAD_FIRST) / 2.0)}]]
          lappend cells [pad_driver 1] ${clock}_pad_fine
        } else {
          set cells [pad_cells $clock $delay]
        }
        if {$rounds == 1} {
          set cells [string map [list ${clock}_pad_fine ${clock}_pad_eco ${clock}_pad_bulk ${clock}_pad_eco] $cells]
        }
        incr added [llength [pad_in_front $point $cells]]
      }
    }
    puts [format "clock_balance: %s trim round %d in %.3f to %.3f ns: %d pad points, %d early, %d late, added %d cells, removed %d" \
      $clock $round $start $end [dict size $points] $early $late $added $removed]
    if {$added == 0 && $removed == 0} {
      break
    }
    if {$rounds > 1} {
      route_changes
    }
  }
}

# Clock pins below a net, through buffers, inverters and clock gates
proc clock_tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    } elseif {[$inst findITerm GCLK] ne "NULL" || ($cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]))} {
      set output [tree_output $inst]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_tree_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Aim each SRAM read clock pin at its capture registers
# After the balance and the leaf trim, each read clock pin loses every
# padding cell between it and its shared buffer, and takes one chain again:
# a driver at the pin behind fine cells for what it lacks to come a lead
# before the earliest capture register. Later rounds add or take off fine
# cells in front of the driver. The balance's own rounds, which aimed the
# pin as a group of its own, left two drivers in one chain on the first try
# (trial of run 022), and the fine cells in front of the first were out of
# reach of later rounds: a read clock pin stood 0.25 ns after its capture
# registers, and its read path missed setup by 0.034 ns on global routes.
proc aim_read_pins {clock rounds} {
  set block [ord::get_db_block]
  set lead $::env(CLOCK_READ_LEAD)
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [capture_gate $inst] ne "NULL"} {
      lappend pins [read_clock_pin $inst]
    }
  }

  # Take the padding off
  set removed 0
  foreach pin $pins {
    set net [$pin getNet]
    set driver [tree_buffer $net]
    while {$driver ne "NULL" && [string match *_pad_* [$driver getName]]
           && [llength [net_loads [tree_output $driver]]] == 1} {
      set input [[$driver findITerm A] getNet]
      $pin disconnect
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      $pin connect $input
      incr removed
      set net $input
      set driver [tree_buffer $net]
    }
  }
  puts "clock_balance: $clock read clock pins: $removed padding cells taken off [llength $pins] pins"
  route_changes

  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set added 0
    set taken 0
    foreach pin $pins {
      set gate [capture_gate [$pin getInst]]
      set aim [expr {[capture_earliest $gate] - $lead}]
      set arrival [tree_latency $pin]
      set point [chain_input [list $pin]]
      if {$arrival - $aim > $::env(CLOCK_WINDOW_TOLERANCE) && $point ne "NULL"} {
        incr taken [unpad $point [fine_count [expr {$arrival - $aim}]]]
      } elseif {$aim - $arrival >= $::env(CLOCK_FINE_STEP) / 2.0} {
        if {$point eq "NULL"} {
          set cells [pad_cells $clock [expr {max(0.0, $aim - $arrival - $::env(CLOCK_PAD_FIRST) / 2.0)}]]
          lappend cells [pad_driver 1] ${clock}_pad
          incr added [llength [pad_in_front $pin $cells]]
        } else {
          incr added [llength [pad_in_front $point [pad_cells $clock [expr {$aim - $arrival}]]]]
        }
      }
      puts [format "clock_balance: %s round %d %s at %.3f ns, aim %.3f ns" $clock $round [$pin getName] $arrival $aim]
    }
    puts "clock_balance: $clock read clock pins round $round: added $added cells, removed $taken"
    if {$added == 0 && $taken == 0} {
      break
    }
    route_changes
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
