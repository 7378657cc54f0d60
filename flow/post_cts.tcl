# Clock tree balance and timing repair

source [file join [file dirname [info script]] route_setup.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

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
# or one macro clock pin. Padding goes in front of a group's roots.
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
    if {[$inst findITerm GCLK] ne "NULL"} {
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
      dict lappend groups $owner sinks $iterm
    }
  }
}

# Late clock arrival at a pin at the slow corner
proc tree_latency {iterm} {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set latest ""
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

# Mean late arrival over a list of pins
proc mean_latency {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [tree_latency $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Put a chain of buffers in front of a set of pins on one net and return the new nets
proc pad_pins {roots count master prefix} {
  set block [ord::get_db_block]
  set net [[lindex $roots 0] getNet]
  lassign [[lindex $roots 0] getAvgXY] found x y
  foreach root $roots {
    $root disconnect
  }
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[incr ::pad_index($prefix)]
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

# Measure the mean arrival of every group below the taps of one clock
proc group_means {branches} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set means {}
  foreach branch $branches {
    set groups {}
    tree_groups [tree_output [$block findInst $branch]] groups
    dict for {name group} $groups {
      if {[dict exists $group sinks]} {
        set roots [expr {[dict exists $group roots] ? [dict get $group roots] : {}}]
        dict set means $branch $name [list [mean_latency [dict get $group sinks]] [dict exists $group macro] $roots]
      }
    }
  }
  return $means
}

# Balance the taps of one clock and the groups below them
# The latest group at the start sets the target. The first round pads each tap
# by the least lag of its groups, the second pads every lagging group by one
# buffer to measure that buffer's delay there, and later rounds pad each group
# by what remains. Macros are held ahead of the registers by a lead.
proc balance_clock {clock branches} {
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
  set target ""
  set steps {}
  set before {}
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set means [group_means $branches]
    set count_total 0
    global_route -start_incremental

    # Set the target from the latest group at the start
    if {$target eq ""} {
      dict for {branch groups} $means {
        dict for {name entry} $groups {
          lassign $entry mean macro
          if {!$macro && ($target eq "" || $mean > $target)} {
            set target $mean
          }
        }
      }
    }

    dict for {branch groups} $means {

      # Find each group's lag
      set least ""
      set most ""
      dict for {name entry} $groups {
        lassign $entry mean macro roots
        set lag [expr {$target - $mean - ($macro ? $::env(CLOCK_MACRO_LEAD) : 0.0)}]
        if {[dict exists $before $branch $name]} {
          lassign [dict get $before $branch $name] old_mean count
          dict set steps $branch $name [expr {($mean - $old_mean) / $count}]
        }
        dict set groups $name [list $lag $roots $mean]
        set most [expr {$most eq "" ? $lag : max($most, $lag)}]
        if {!$macro} {
          set least [expr {$least eq "" ? $lag : min($least, $lag)}]
        }
      }
      puts [format "post_cts: %s round %d %-18s groups lag by %.3f to %.3f ns" $clock $round $branch $least $most]

      # Pad the tap in the first round
      if {$round == 0} {
        set count [expr {int(floor($least / $::env(CLOCK_TRUNK_STEP)))}]
        if {$count > 0} {
          foreach net [pad_pins [list [[$block findInst $branch] findITerm A]] $count $trunk_master \
            [string map {_branch_ _trunk_pad_} $branch]] {
            assign_ndr -ndr clock_trunk -net [$net getName]
          }
          incr count_total $count
        }
        continue
      }

      # Pad each group by one buffer, then by its measured buffer delay
      dict for {name entry} $groups {
        lassign $entry lag roots mean
        if {[llength $roots] == 0} {
          continue
        }
        if {[dict exists $steps $branch $name]} {

          # Bound the measured delay, since padding one group also loads its neighbours
          set nominal $::env(CLOCK_PAD_STEP)
          set step [expr {min(max([dict get $steps $branch $name], $nominal / 2), 3 * $nominal)}]
          set count [expr {int(floor($lag / $step + 0.5))}]
        } else {
          set count [expr {$lag > $::env(CLOCK_PAD_STEP) / 2 ? 1 : 0}]
        }
        if {$count > 0} {
          pad_pins $roots $count $pad_master ${clock}_pad
          dict set before $branch $name [list $mean $count]
          incr count_total $count
        } elseif {[dict exists $before $branch $name]} {
          dict unset before $branch $name
        }
      }
    }
    puts [format "post_cts: %s round %d target %.3f ns, %d padding buffers" $clock $round $target $count_total]
    route_changes
    if {$round > 0 && $count_total == 0} {
      break
    }
  }
}

# Legalize new cells and route the nets that changed since the incremental start
proc route_changes {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# Route the design for the balance
# Clock wires detour around the SRAMs, which only routes show, so the groups
# are measured on global routes.
route_setup
global_route -congestion_iterations $::env(CLOCK_BALANCE_ROUTE_ITERATIONS) -allow_congestion
estimate_parasitics -global_routing

# Balance both clocks
balance_clock clk {clk_branch_west clk_branch_middle clk_branch_east}
balance_clock ring_clk {ring_clk_branch_node}

# Read the constraints again with the built tree
# Port budgets count from the mean clock arrival, which the constraints
# measure only once the tree is built.
route_restore
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

# Repair setup and hold at both corners
# Repair runs on placement estimates, since it fails on these global routes,
# and the global routing step repairs again on its own routes.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set timing_stage cts
source [file join [file dirname [info script]] stage_timing.tcl]
