# Wires of the nets that the repair after routing makes or changes
#
# The repair after routing times the routed nets on their extraction. A net
# that it makes or whose pins it changes has no extracted wire, and the timing
# engine counts such a net without any wire (EST-0027), so a buffer that the
# repair adds seems to drive any length: runs 005 and 006 left sg13g2_buf_1
# repeaters 360 to 400 um from SRAM input pins, over the pins' slew limits once
# routed. These procedures estimate each new or changed net from its placement
# and size up the buffers and inverters that drive a net over a slew or
# capacitance limit on that estimate. The repair commands themselves are not
# run again, since with estimates in force they replace every net's extracted
# wire with an estimate.

# The next larger drive of a master in the same family, or "" at the largest
# Latches, clock gates and the cells that the flow may not use keep their
# size. Flip-flops may grow, since every net is routed again after the repair.
proc eco_next_size {master} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family drive]
      || [regexp {^sg13g2_(dl|sl|lgcp|slgcp|sighold|antenna|fill|decap|tie)} $family]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    set name ${family}_$larger
    if {$larger > $drive && [[ord::get_db] findMaster $name] ne "NULL"
        && [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0} {
      return $name
    }
  }
  return ""
}

# Names of the signal nets that are new or whose pins changed since a record
# of each net's pins
proc eco_changed_nets {before_nets} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

# Estimate the given nets from their placement
# The extracted wires of every other net stay as they were read.
proc eco_estimate_nets {names} {
  est::set_parasitics_src placement
  set count 0
  foreach name $names {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
      incr count
    }
  }
  return $count
}

# Pins over a slew or capacitance limit at any corner
proc eco_limit_violations {{kind both}} {
  set checks [dict get {both {-max_slew -max_capacitance} slew -max_slew capacitance -max_capacitance} $kind]
  set found {}
  foreach corner $::env(CORNERS) {
    # The report runs at the top level, so the command is built here whole
    set command [list report_check_types {*}$checks -violators -max_count 100000 -scenes $corner]
    set failed [sta::with_output_to_variable text $command]
    if {$failed ne ""} {
      error "eco_sizing: $command: $failed"
    }
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        dict set found $pin 1
      }
    }
  }
  return [dict keys $found]
}

# The driving instance of the net at a pin and the net, by their database
# names, or "" for a port or an unknown pin
proc eco_net_driver {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set iterator [$net pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      # The database's names, which escape the brackets that the timer's don't
      set iterm [sta::sta_to_db_pin $other]
      if {[string match *_p_odb__dbITerm $iterm] && [$iterm getNet] ne "NULL"} {
        set driver [list [[$iterm getInst] getName] [[$iterm getNet] getName]]
      }
      break
    }
  }
  $iterator finish
  return $driver
}

# Buffer the macro outputs that drive more than a load at one corner
# A macro output can't be sized, so a buffer at the pin takes the net's load;
# the pin then drives the buffer's input alone. Returns the names of the nets
# buffered.
proc eco_buffer_macro_outputs {buffer load corner} {
  set scene [sta::find_scene $corner]
  set made {}
  set index 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory==1"] -filter "direction==output"] {
    set net [$pin net]
    if {$net eq "NULL" || $net eq "" || [sta::Net_capacitance $net $scene max] <= $load * 1e-12} {
      continue
    }
    set driver [eco_net_driver [get_full_name $pin]]
    if {$driver eq ""} {
      continue
    }
    set net [lindex $driver 1]
    if {[lsearch -exact $made $net] >= 0} {
      continue
    }
    insert_buffer -net $net -buffer_cell $buffer -buffer_name eco_macro_buf_$index -net_name eco_macro_net_$index
    incr index
    lappend made $net
  }
  return $made
}

# Size up the drivers of nets that break a limit
# Each round sizes every such driver one step up, on any net but the clock
# networks'; a driver that needed a step takes one more at the end, as a
# margin for what routing adds to the estimate. Returns the number of drivers
# sized, the size steps, and the violations left on changed nets and on
# others.
proc eco_size_up {names skipped {rounds 6}} {
  set changed {}
  foreach name $names {
    dict set changed $name 1
  }
  set steps 0
  set sized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set stepped 0
    set stepped_now {}
    foreach pin [eco_limit_violations] {
      set driver [eco_net_driver $pin]
      if {$driver eq ""} {
        continue
      }
      lassign $driver instance net
      if {[dict exists $skipped $net] || [dict exists $stepped_now $instance]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $instance]
      if {$inst eq "NULL"} {
        error "eco_sizing: no instance $instance in the database"
      }
      set next [eco_next_size [[$inst getMaster] getName]]
      if {$next eq ""} {
        continue
      }
      replace_cell $instance $next
      dict set sized $instance 1
      dict set stepped_now $instance 1
      incr steps
      incr stepped
    }
    if {$stepped == 0} {
      break
    }
  }
  foreach instance [dict keys $sized] {
    set inst [[ord::get_db_block] findInst $instance]
    set next [eco_next_size [[$inst getMaster] getName]]
    if {$next ne ""} {
      replace_cell $instance $next
      incr steps
    }
  }
  set left_changed 0
  set left_other 0
  foreach pin [eco_limit_violations] {
    set driver [eco_net_driver $pin]
    if {$driver ne "" && [dict exists $changed [lindex $driver 1]]} {
      incr left_changed
    } else {
      incr left_other
    }
  }
  return [list [dict size $sized] $steps $left_changed $left_other]
}

# Clock pins over a slew target at one corner
# Macro clock pins keep the macro's own limit. Returns pairs of pin and slew.
proc eco_clock_slew_pins {corner target {tree_target ""}} {
  set scene [sta::find_scene $corner]
  set found {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [$vertex slew_scenes_string rise [list $scene] max 0 4]
    if {$slew > $target} {
      lappend found [list $iterm $slew]
    }
  }

  # Add the tree buffers' inputs at the end of long wires
  # A tree net that runs 700 um to its leaf buffers left their inputs at
  # 1.05 ns at the typical corner in run 019 (the west strip's leaves).
  if {$tree_target ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {$cell eq "NULL" || ![$cell is_buffer]} {
        continue
      }
      set pin [sta::find_pin [$input getName]]
      set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [list $scene] max 0 4]
      if {$slew > $tree_target} {
        lappend found [list $input $slew]
      }
    }
  }
  return $found
}

# Give the far sinks of a clock leaf a buffer of their own
# A leaf net of several hundred microns slows the edge at its far sinks past
# the clock pin limit, however strong its driver. The sinks over the target
# are grouped by distance, and each group gets a buffer halfway between the
# net's driver and the group's centre, which splits the long wire in two.
# Returns the number of buffers.
proc eco_split_clock_leaves {corner target buffer reach {tree_target ""}} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set by_net {}
  foreach pair [eco_clock_slew_pins $corner $target $tree_target] {
    lassign $pair iterm slew
    dict lappend by_net [[$iterm getNet] getName] $iterm
    puts [format "eco: clock pin %s at %.3f ns on %s" [$iterm getName] $slew [[$iterm getNet] getName]]
  }
  set index 0
  dict for {net iterms} $by_net {
    set groups {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set placed 0
      for {set group 0} {$group < [llength $groups]} {incr group} {
        lassign [lindex $groups $group 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach * $microns} {
          lset groups $group end+1 [list $x $y $iterm]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y $iterm]]
      }
    }
    set driver_x ""
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok driver_x driver_y
      }
    }
    if {$driver_x eq ""} {
      error "eco_sizing: clock net $net has no driving cell"
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $group {
        lassign $member x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [sta::find_pin [$iterm getName]]
      }
      set count [llength $group]
      set location [list [expr {($driver_x + $sum_x / $count) / 2.0 / $microns}] \
        [expr {($driver_y + $sum_y / $count) / 2.0 / $microns}]]
      insert_buffer -load_pins $pins -buffer_cell $buffer -location $location \
        -buffer_name eco_clock_buf_$index -net_name eco_clock_net_$index
      puts [format "eco: eco_clock_buf_%d drives %d sinks of %s at %.1f %.1f um" $index $count $net {*}$location]
      incr index
    }
  }
  return $index
}

# Nets named in the router's markers
proc eco_marker_nets {report {reach 0}} {
  set block [ord::get_db_block]
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set input [open $report]
  set boxes {}
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $names $name] < 0} {
            lappend names $name
          }
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend boxes [list [ord::microns_to_dbu [expr {$x0 - $reach}]] [ord::microns_to_dbu [expr {$y0 - $reach}]] \
        [ord::microns_to_dbu [expr {$x1 + $reach}]] [ord::microns_to_dbu [expr {$y1 + $reach}]] $layer]
    }
  }
  close $input

  # Add the nets whose global routes pass the markers on their layer
  # Nets that short each other again on every new route of their own wires
  # find other tracks once their neighbours are routed again with them.
  if {$reach > 0} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $names [$net getName]] >= 0} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set near 0
        foreach marker $boxes {
          lassign $marker x0 y0 x1 y1 marker_layer
          if {$layer eq $marker_layer && [$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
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
  }
  return $names
}

# Size up the gates that break an antenna rule
# A diode that the router joins only above the violating layer leaves the gate
# unprotected, so the gate gets a larger input area instead. Returns the
# names of the instances resized.
proc eco_size_antenna_gates {report steps} {
  set input [open $report]
  set text [read $input]
  close $input
  set resized {}
  foreach block [lrange [split [string map [list "\nNet: " "\x01"] "\n$text"] "\x01"] 1 end] {
    foreach pin_block [lrange [split [string map [list "\n  Pin: " "\x02"] $block] "\x02"] 1 end] {
      if {![string match *VIOLATED* $pin_block] || ![regexp {^\s*(\S+)/\S+\s} $pin_block -> instance]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $instance]
      if {$inst eq "NULL" || [lsearch -exact $resized $instance] >= 0} {
        continue
      }
      set master [[$inst getMaster] getName]
      for {set step 0} {$step < $steps} {incr step} {
        set next [eco_next_size $master]
        if {$next eq ""} {
          break
        }
        set master $next
      }
      if {$master ne [[$inst getMaster] getName]} {
        replace_cell $instance $master
        lappend resized $instance
      }
    }
  }
  return $resized
}
