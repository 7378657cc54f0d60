# SRAM supply check

source [file join [file dirname [info script]] dimensions.tcl]
source [file join [file dirname [info script]] sram_straps.tcl]

set block [ord::get_db_block]

# Collect the grid's vias onto Metal4 and up from Metal5
set pin_vias {}
set feed_vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set entry [list $net [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      switch [[$via getBottomLayer] getName] {
        Metal4 {lappend pin_vias $entry}
        Metal5 {lappend feed_vias $entry}
      }
    }
  }
}

# Keep the vias that overlap a box
proc vias_in {vias x1 y1 x2 y2} {
  set found {}
  foreach via $vias {
    lassign $via net via_x1 via_y1 via_x2 via_y2
    if {$via_x1 < $x2 && $via_x2 > $x1 && $via_y1 < $y2 && $via_y2 > $y1} {
      lappend found $via
    }
  }
  return $found
}

set shapes 0
set faults {}
foreach inst [concat [floorplan_macros $::floorplan(sample_master)] [floorplan_macros $::floorplan(east_master)]] {
  set box [$inst getBBox]
  set local_vias [vias_in $pin_vias [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # Check that TopMetal1 feeds the straps over the macro on both nets
  set feeds [vias_in $feed_vias [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach net_name {VDD VSS} {
    if {[lsearch -exact [lmap feed $feeds {[lindex $feed 0] getName}] $net_name] < 0} {
      lappend faults "no via from the $net_name straps over [$inst getName] up to TopMetal1"
    }
  }

  # Check that a via of the right net lands on each supply pin shape
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      incr shapes
      set joined 0
      foreach via [vias_in $local_vias [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        if {[lindex $via 0] eq $net} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend faults [format "no via on %s at %.2f %.2f" [$iterm getName] [ord::dbu_to_microns [$rect xMin]] \
          [ord::dbu_to_microns [$rect yMin]]]
      }
    }
  }
}

# Report and stop on a loose pin
puts "supply_check: $shapes SRAM supply pin shapes, [llength $pin_vias] vias on Metal4,\
  [llength $feed_vias] up to TopMetal1, [llength $faults] faults"
foreach fault $faults {
  puts "supply_check: $fault"
}
if {[llength $faults] > 0} {
  error "supply_check: [llength $faults] SRAM supply connections are missing"
}
