# Trunk guides on Metal4 and Metal5

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Add one guide box over a range of global cells
proc trunk_guide {net layer via_layer column_low row_low column_high row_high} {
  set cell $::guide_cell
  set box [odb::new_Rect [expr {min($column_low, $column_high) * $cell}] [expr {min($row_low, $row_high) * $cell}] \
    [expr {(max($column_low, $column_high) + 1) * $cell}] [expr {(max($row_low, $row_high) + 1) * $cell}]]
  return [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via_layer] $box 0]
}

# Add the guides of a via stack from a pin's layer up to Metal5
proc trunk_stack {net layer column row} {
  set names {Metal1 Metal2 Metal3 Metal4 Metal5}
  for {set index [lsearch $names $layer]} {$index < 4} {incr index} {
    set guide [trunk_guide $net [lindex $names $index] [lindex $names $index+1] $column $row $column $row]
    if {[lindex $names $index] eq $layer} {
      $guide setIsConnectedToTerm 1
    }
  }
}

# Global cell and pin layer of a pin
proc trunk_pin {pin} {
  set box [$pin getBBox]
  set layer Metal1
  if {[$pin getObjectType] eq "dbBTerm"} {
    set layer [[[lindex [[lindex [$pin getBPins] 0] getBoxes] 0] getTechLayer] getName]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::guide_cell}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $::guide_cell}] $layer]
}

# Count the macros that a run of global cells crosses
proc trunk_crossings {column_low row_low column_high row_high} {
  set cell $::guide_cell
  set count 0
  foreach macro $::guide_macros {
    if {min($column_low, $column_high) * $cell < [$macro xMax] && (max($column_low, $column_high) + 1) * $cell > [$macro xMin]
        && min($row_low, $row_high) * $cell < [$macro yMax] && (max($row_low, $row_high) + 1) * $cell > [$macro yMin]} {
      incr count
    }
  }
  return $count
}

# Guide the trunks on Metal4 and Metal5 only
# The global router takes one layer range for all clock nets, and the trees
# need the lower layers to reach the SRAMs' clock pins beside their Metal4
# supply pins. Each trunk net therefore gets its own guides: a via stack at
# each pin and, to each load, a run on Metal5 across and Metal4 up or down,
# in the order that crosses no SRAM.
set ::tech $tech
set ::guide_cell [tcl::mathfunc::min {*}[lmap guide [[[$block findBTerm clk] getNet] getGuides] {
  [$guide getBox] dx}]]
set ::guide_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::guide_macros [$inst getBBox]
  }
}
set trunk_nets {}
foreach port {clk ring_clk} {
  lappend trunk_nets [[$block findBTerm $port] getNet]
  foreach inst [$block getInsts] {
    if {[string match ${port}_trunk_* [$inst getName]]} {
      lappend trunk_nets [[$inst findITerm X] getNet]
    }
  }
}
set crossing 0
foreach net $trunk_nets {
  $net clearGuides
  set driver [expr {[llength [$net getBTerms]] > 0 ? [lindex [$net getBTerms] 0] : [$net getFirstOutput]}]
  lassign [trunk_pin $driver] driver_column driver_row driver_layer
  trunk_stack $net $driver_layer $driver_column $driver_row
  # Reach each antenna diode from the buffer beside it
  # A run of its own from the driver doubled the trunk's wire in the
  # estimates, which then read the trunks late.
  set buffers {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend buffers $load
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [trunk_pin $load] column row layer
    trunk_stack $net $layer $column $row
    if {$load ni $buffers && [llength $buffers] > 0} {
      set nearest ""
      foreach buffer $buffers {
        lassign [trunk_pin $buffer] buffer_column buffer_row
        set distance [expr {abs($buffer_column - $column) + abs($buffer_row - $row)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set from [list $buffer_column $buffer_row]
        }
      }
      trunk_guide $net Metal5 Metal5 [lindex $from 0] [lindex $from 1] $column [lindex $from 1]
      trunk_guide $net Metal4 Metal4 $column [lindex $from 1] $column $row
      continue
    }

    # Choose the order of the two runs
    set across_first [expr {[trunk_crossings $driver_column $driver_row $column $driver_row]
      + [trunk_crossings $column $driver_row $column $row]}]
    set up_first [expr {[trunk_crossings $driver_column $driver_row $driver_column $row]
      + [trunk_crossings $driver_column $row $column $row]}]
    if {$up_first < $across_first} {
      set turn_column $driver_column
      set turn_row $row
    } else {
      set turn_column $column
      set turn_row $driver_row
    }
    incr crossing [expr {min($across_first, $up_first)}]

    # Add the runs and the via at the turn
    trunk_guide $net Metal5 Metal5 $driver_column $turn_row $column $turn_row
    trunk_guide $net Metal4 Metal4 $turn_column $driver_row $turn_column $row
    if {"$turn_column $turn_row" ni [list "$driver_column $driver_row" "$column $row"]} {
      trunk_guide $net Metal4 Metal5 $turn_column $turn_row $turn_column $turn_row
    }
  }
}
puts "trunk_guides: [llength $trunk_nets] trunk nets guided on Metal4 and Metal5, $crossing runs over an SRAM"

