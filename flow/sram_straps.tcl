# SRAM strap trim

# Take the Metal5 straps and their vias out along each SRAM pin edge
# The strap nearest a pin edge stands 1.3 to 5 um inside it. The detailed
# router jogged across it on Metal5 to reach pins that its global routes
# brought over the macro, and left shorts there. Without it, Metal5 is free
# along the pin edge and the macro keeps the rest of its straps.
set band [floorplan_dbu $::env(SRAM_PIN_EDGE_BAND)]
set bands {}
foreach inst [concat [floorplan_macros $::floorplan(sample_master)] [floorplan_macros $::floorplan(east_master)]] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    lappend bands [list [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax]]
  } else {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band}]]
  }
}
proc strap_in_band {sbox bands} {
  foreach box $bands {
    lassign $box x_low y_low x_high y_high
    if {[$sbox yMin] >= $y_low && [$sbox yMax] <= $y_high && [$sbox xMin] < $x_high && [$sbox xMax] > $x_low} {
      return 1
    }
  }
  return 0
}
set straps 0
set vias 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set on_metal5 [expr {"Metal5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        if {$on_metal5 && [strap_in_band $sbox $bands]} {
          odb::dbSBox_destroy $sbox
          incr vias
        }
      } elseif {[[$sbox getTechLayer] getName] eq "Metal5" && [strap_in_band $sbox $bands]} {
        odb::dbSBox_destroy $sbox
        incr straps
      }
    }
  }
}
puts "sram_straps: $straps Metal5 straps and $vias vias taken out within $::env(SRAM_PIN_EDGE_BAND) um of the SRAM pin edges"
