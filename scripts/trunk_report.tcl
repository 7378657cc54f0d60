# Clock trunk wiring report

read_db $::env(TRUNK_REPORT_DB)
puts "trunk_report: reading $::env(TRUNK_REPORT_DB)"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunk_layers {Metal4 Metal5}
set escape [ord::microns_to_dbu $::env(TRUNK_REPORT_ESCAPE)]

# Format database units as microns
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Find the trunk nets of each clock
# A trunk runs from the clock pin through the buffers named after it up to
# the inputs of the branch buffers.
set trunks {}
set faults {}
foreach port {clk ring_clk} {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend faults "the design has no port $port"
    continue
  }
  dict set trunks [[$block findBTerm $port] getNet] $port
  foreach inst [$block getInsts] {
    if {[string match ${port}_trunk_* [$inst getName]]} {
      dict set trunks [[$inst findITerm X] getNet] $port
    }
  }
}

# Check where each clock's trunk ends
foreach port {clk ring_clk} {
  set branches 0
  foreach inst [$block getInsts] {
    if {[string match ${port}_branch_* [$inst getName]]} {
      incr branches
      if {![dict exists $trunks [[$inst findITerm A] getNet]]} {
        lappend faults "[$inst getName] is not fed by the $port trunk"
      }
    }
  }
  if {$branches == 0} {
    lappend faults "the $port trunk reaches no branch buffer"
  }
  puts "trunk_report: $port trunk has [llength [lsearch -all [dict values $trunks] $port]] nets and $branches branch buffers"
}

# Judge one wire shape against the rule
proc judge {net layer width spacing box} {
  global trunk_layers escape
  if {$layer ni $trunk_layers} {

    # Allow the via stack over a cell's pin to land on the lower layers
    foreach pin [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
      if {[$box xMin] >= [$pin xMin] - $escape && [$box xMax] <= [$pin xMax] + $escape
          && [$box yMin] >= [$pin yMin] - $escape && [$box yMax] <= [$pin yMax] + $escape} {
        return "pin escape"
      }
    }
    return "OFF RULE layer"
  }
  set minimum [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  set rule_spacing [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
  if {$width < 2 * $minimum} {
    return "OFF RULE width"
  }
  if {$spacing < 2 * $rule_spacing} {
    return "OFF RULE spacing"
  }
  return ok
}

# List every segment of every trunk net
set report $::env(TRUNK_REPORT_FILE)
set report_file [open $report w]
puts $report_file [format "%-28s %-7s %10s %10s %10s %10s %8s %7s %7s  %s" net layer x1 y1 x2 y2 length width spacing verdict]
set counts {}
dict for {net port} $trunks {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "[$net getName] has no wiring"
    continue
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        dict incr counts vias
        continue
      }
      set layer [$shape getTechLayer]
      set width [expr {min([$shape getDX], [$shape getDY])}]

      # Take the spacing of the rule that the segment was routed with
      set spacing [$layer getSpacing]
      set path_rule [$path cget -rule]
      if {$path_rule ne "NULL" && [$path_rule getLayerRule $layer] ne "NULL"} {
        set spacing [[$path_rule getLayerRule $layer] getSpacing]
      }

      set verdict [judge $net [$layer getName] $width $spacing $shape]
      dict incr counts $verdict
      if {[string match "OFF RULE*" $verdict]} {
        lappend faults "[$net getName] has a segment on [$layer getName] at [um [$shape xMin]] [um [$shape yMin]]\
          [string tolower [string range $verdict 9 end]] off the rule"
      }
      puts $report_file [format "%-28s %-7s %10s %10s %10s %10s %8s %7s %7s  %s" [$net getName] [$layer getName] \
        [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] \
        [um [expr {max([$shape getDX], [$shape getDY]) - $width}]] [um $width] [um $spacing] $verdict]
    }
  }
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    lappend faults "[$net getName] does not carry the rule clock_trunk"
  }
}

# Report
dict for {kind count} $counts {
  puts "trunk_report: $count [expr {$kind eq "vias" ? "vias" : "segments $kind"}]"
}
foreach fault $faults {
  puts "trunk_report: FAIL $fault"
  puts $report_file "FAIL $fault"
}
if {[llength $faults] == 0} {
  puts "trunk_report: PASS every trunk segment is on Metal4 or Metal5 at twice the width and spacing"
  puts $report_file "PASS every trunk segment is on Metal4 or Metal5 at twice the width and spacing"
}
close $report_file
puts "trunk_report: wrote $report"
if {[llength $faults] > 0} {
  exit 1
}
