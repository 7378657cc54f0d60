# Netlists and abstract of the final layout

set folder $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
puts "views_layout: reading $::env(VIEWS_DB)"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]

# Write the netlists without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/mte.v
puts "views_layout: wrote $folder/mte.v"
write_verilog -include_pwr_gnd -remove_cells $physical $folder/mte_pg.v
puts "views_layout: wrote $folder/mte_pg.v"

# Read antenna areas of every cell pin from the LEFs
# The database keeps them in a form that Tcl can't read, so they are taken from
# the kit's LEFs, keyed by cell and pin.
set antenna_lefs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend antenna_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
set gate_area [dict create]
set diff_area [dict create]
foreach lef $antenna_lefs {
  set lef_file [open $lef]
  set master ""
  set pin ""
  foreach line [split [read $lef_file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set master [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      ANTENNAGATEAREA {
        dict set gate_area $master/$pin [expr {max([lindex $words 1],
          [expr {[dict exists $gate_area $master/$pin] ? [dict get $gate_area $master/$pin] : 0}])}]
      }
      ANTENNADIFFAREA {
        dict set diff_area $master/$pin [expr {max([lindex $words 1],
          [expr {[dict exists $diff_area $master/$pin] ? [dict get $diff_area $master/$pin] : 0}])}]
      }
    }
  }
  close $lef_file
}
puts "views_layout: antenna areas of [dict size $gate_area] gate and [dict size $diff_area] diffusion pins"

# Sum the gate and diffusion areas on a port's net
proc port_antenna {bterm} {
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $::gate_area $key]} {
        set gate [expr {$gate + [dict get $::gate_area $key]}]
      }
      if {[dict exists $::diff_area $key]} {
        set diff [expr {$diff + [dict get $::diff_area $key]}]
      }
    }
  }
  return [list $gate $diff]
}

# Cut rectangles out of the outline, as strips across x merged where alike
proc outline_without {width height holes} {
  set edges [list 0 $width]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set open [dict create]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left} {
        lappend covered [list $y0 $y1]
      }
    }
    set free {}
    set bottom 0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend free [list $bottom $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < $height} {
      lappend free [list $bottom $height]
    }
    dict for {span start} $open {
      if {$span ni $free} {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
        dict unset open $span
      }
    }
    foreach span $free {
      if {![dict exists $open $span]} {
        dict set open $span $left
      }
    }
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $width [lindex $span 1]]
  }
  return $rects
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::microns}]]
}

# Write the abstract
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "views_layout: the die does not start at the origin"
}
set lef $folder/mte.lef
set lef_file [open $lef w]
puts $lef_file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef_file "UNITS\n  DATABASE MICRONS $microns ;\nEND UNITS\n"
puts $lef_file "MACRO mte\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mte 0 0 ;"
puts $lef_file "  SIZE [um $width] BY [um $height] ;\n  SYMMETRY X Y ;"

set holes [dict create]
set bare {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND ANALOG ANALOG} $kind]
  set net [$bterm getNet]
  if {$use eq "SIGNAL" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set use CLOCK
  }
  puts $lef_file "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"

  # Give the top's router the pin's antenna areas
  if {$kind ni {POWER GROUND}} {
    lassign [port_antenna $bterm] gate diff
    if {$gate > 0} {
      puts $lef_file "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA [format %.4f $gate] ;"
    }
    if {$diff > 0} {
      puts $lef_file "    ANTENNADIFFAREA [format %.4f $diff] ;"
    }
    if {$gate == 0 && $diff == 0} {
      lappend bare $name
    }
  }

  # Keep each pin shape and its spacing free of the obstruction
  foreach bpin [$bterm getBPins] {
    puts $lef_file "    PORT"
    set current ""
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne $current} {
        set current [$layer getName]
        puts $lef_file "      LAYER $current ;"
      }
      puts $lef_file "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
      set space [$layer getSpacing]
      dict lappend holes $current [list [expr {max(0, [$box xMin] - $space)}] [expr {max(0, [$box yMin] - $space)}] \
        [expr {min($width, [$box xMax] + $space)}] [expr {min($height, [$box yMax] + $space)}]]
    }
    puts $lef_file "    END"
  }
  puts $lef_file "  END $name"
}
if {[llength $bare]} {
  puts "views_layout: [llength $bare] signal pins have no antenna area, for example [lindex $bare 0]"
}

# Obstruct every metal up to TopMetal1
# TopMetal2 is left free for the top's grid and routes.
puts $lef_file "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
  set rects [outline_without $width $height $layer_holes]
  puts $lef_file "    LAYER $layer ;"
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    puts $lef_file "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
  puts "views_layout: $layer obstruction in [llength $rects] rectangles around [llength $layer_holes] pin shapes"
}
puts $lef_file "  END\nEND mte\n\nEND LIBRARY"
close $lef_file
puts "views_layout: wrote $lef"
