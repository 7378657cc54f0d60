# ECO 2 edit: in_ready falls with RUN

# Follow a net back through buffers and inverters
# Returns the first other driver pin and the number of inversions on the way.
proc eco2_source {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      return [list $driver $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Logic cone of a flop's D pin, down to flops, macros and ports
proc eco2_cone {flop depth} {
  set cone [dict create]
  set nets [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $cone
}

# Check that a cone cell reaches nothing but the cone and the flop's D pin
proc eco2_exclusive {inst cone flop} {
  set target [$flop findITerm D]
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {$load eq $output} {
          continue
        }
        if {[$load getInst] eq $flop} {
          if {$load ne $target} {
            return 0
          }
        } elseif {[dict exists $cone [[$load getInst] getName]]} {
          lappend todo [$load getInst]
        } else {
          return 0
        }
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

# Feed in_ready's cone with RUN as it stands after the edge
# RUN after the edge is the D input of its flop, so RUN and that D input,
# both high, tell that RUN stays set. Each pin of the cone that reads RUN,
# straight or through buffers, takes the AND of the two, and each that reads
# it through an odd number of inverters takes the NAND. Every cell from such
# a pin to in_ready must serve in_ready alone, else the edit stops.
proc eco2_abort_repair {prefix} {
  set block [ord::get_db_block]
  set run [$block findInst {u_registers.run$_DFFE_PN0P_}]
  set ready [$block findInst {u_input.in_ready$_DFF_PN0_}]
  if {$run eq "NULL" || $ready eq "NULL"} {
    error "eco2: the RUN or the in_ready flop is missing"
  }
  set run_q [$run findITerm Q]
  set run_d [[$run findITerm D] getNet]
  set cone [eco2_cone $ready 12]

  # Find the cone's pins that read RUN
  set pins {}
  foreach name [lsort [dict keys $cone]] {
    set inst [dict get $cone $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [eco2_source [$iterm getNet]] driver inversions
      if {$driver ne $run_q} {
        continue
      }
      set chain_cell [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
      if {![eco2_exclusive $inst $cone $ready]} {
        if {$chain_cell} {
          continue
        }
        error "eco2: [$iterm getName] reads RUN, but [$inst getName] also serves logic other than in_ready"
      }

      # Rewire a buffer or inverter that serves in_ready alone at its input
      set feeder [[$iterm getNet] getFirstOutput]
      if {$feeder ne "NULL" && [dict exists $cone [[$feeder getInst] getName]]
          && [regexp {^sg13g2_(buf|inv)_\d+$} [[[$feeder getInst] getMaster] getName]]
          && [eco2_exclusive [$feeder getInst] $cone $ready]} {
        continue
      }
      lappend pins [list $iterm [expr {$inversions % 2}]]
    }
  }
  if {[llength $pins] == 0} {
    error "eco2: no pin of in_ready's cone reads RUN"
  }

  # Make the gates beside the RUN flop
  # Both inputs then have short wires, and the new outputs, which the sizing
  # reaches, drive the way to in_ready's logic.
  lassign [$run getLocation] run_x run_y
  set made {}
  foreach polarity {0 1} master_name {sg13g2_and2_1 sg13g2_nand2_1} output_pin {X Y} name {run_kept run_stopped} {
    set group [lsearch -all -inline -index 1 $pins $polarity]
    if {[llength $group] == 0} {
      continue
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$name]
    set output [odb::dbNet_create $block ${prefix}_${name}_net]
    $gate setLocation $run_x $run_y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [$run_q getNet]
    [$gate findITerm B] connect $run_d
    [$gate findITerm $output_pin] connect $output
    foreach pin $group {
      set iterm [lindex $pin 0]
      puts "eco2: [$iterm getName] reads [[$iterm getNet] getName], now $name"
      $iterm disconnect
      $iterm connect $output
    }
    lappend made [$gate getName]
  }
  global_connect
  return $made
}
