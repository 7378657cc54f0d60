# Tie cells of macro pins

# Give the tied macro pins tie cells of their own, shared within a bin
# The tie sharing at placement bins a load by its instance's origin, which
# puts every tied pin of an SRAM into one bin, so a tie net ran up to 720 um
# along the pin edge and crowded the pin band's Metal5. Each tied macro pin
# here joins a tie cell placed beside its own bin of the pin edge.
proc eco_retie_macro_pins {cells bin fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bin [expr {round($bin * [$block getDbUnitsPerMicron])}]
  set made 0
  set removed 0
  foreach {cell port} $cells {
    set master [$db findMaster $cell]
    set height [$master getHeight]
    set width [$master getWidth]
    set ties {}
    set bins {}

    # Take the macro pins off their tie nets
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set macro [$load getInst]
        if {![[$macro getMaster] isBlock]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        dict lappend bins [list [$macro getName] [expr {$x / $bin}] [expr {$y / $bin}]] [list $load $x $y]
        $load disconnect
        dict set ties [$inst getName] 1
      }
    }

    # Tie each group of a bin from a cell beside the pin edge
    dict for {key loads} $bins {
      set box [[$block findInst [lindex $key 0]] getBBox]
      set loads [lsort -integer -index 1 $loads]
      for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        set x [expr {$sum_x / [llength $group] - $width / 2}]
        set y [expr {$sum_y / [llength $group]}]
        if {[$box yMax] - $y < $y - [$box yMin]} {
          set y [expr {[$box yMax] + $height}]
        } else {
          set y [expr {[$box yMin] - 2 * $height}]
        }
        set tie [odb::dbInst_create $block $master eco_tie_$made]
        set net [odb::dbNet_create $block eco_tie_net_$made]
        [$tie findITerm $port] connect $net
        foreach load $group {
          [lindex $load 0] connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr made
      }
    }

    # Remove the ties left without loads
    foreach name [dict keys $ties] {
      set inst [$block findInst $name]
      set net [[$inst findITerm $port] getNet]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return [list $made $removed]
}
