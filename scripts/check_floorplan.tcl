# Floorplan check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow dimensions.tcl]
read_db $::env(CHECK_DB)
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
puts "check_floorplan: checking $::env(CHECK_DB)"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [floorplan_grid] site_width row_height
set halo [floorplan_dbu $::floorplan(halo)]

# Record one result
set passed 0
set failed 0
proc check {ok message} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: PASS $message"
  } else {
    incr failed
    puts "check_floorplan: FAIL $message"
  }
}

# Format database units as microns
proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Utilization at the floorplan
# The outline counts the synthesized cells without ABC's buffers, as the flow sizes it.
set report_file [open $::env(REPORTS_DIR)/synth_stat.txt]
set cell_area 0.0
foreach line [split [read $report_file] "\n"] {
  if {[regexp {^\s*(\d+)\s+\S+\s+(sg13g2_\w+)\s*$} $line -> count name] && ![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + $count * [get_property [lindex [get_lib_cells $name] 0] area]}]
  }
}
close $report_file
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
  set placed_area [expr {$placed_area + $area}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check [expr {abs($utilization - $::floorplan(utilization)) <= 0.005}] \
  [format "utilization %.4f at the floorplan, target %.2f" $utilization $::floorplan(utilization)]
puts [format "check_floorplan: note utilization %.4f with the cells now placed" [expr {$placed_area / $core_area}]]

# Outline shape
set aspect [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($aspect - $::floorplan(aspect)) <= 0.01}] \
  [format "core %s x %s um, aspect %.3f, target %.1f" [um [$core dx]] [um [$core dy]] $aspect $::floorplan(aspect)]

# Macro legality
set grid [$tech getManufacturingGrid]
set macros [concat [floorplan_macros $::floorplan(sample_master)] [floorplan_macros $::floorplan(east_master)]]
set block_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
check [expr {[llength $macros] == 10 && $block_count == 10}] \
  "[llength $macros] planned macros of $block_count in the design, 6 sample and 4 east"
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  check [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient] is R0 or MX"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed ([$inst getPlacementStatus])"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
    && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  check [expr {$x % $grid == 0 && $y % $grid == 0 && ($x - [$core xMin]) % $site_width == 0
    && ($y - [$core yMin]) % $row_height == 0}] "$name at [um $x] [um $y] is on the manufacturing and placement grids"
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      check 0 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sample column against the plan
# Slot k holds beat slice k, lower macro of each pair mirrored.
set sample_slots [floorplan_sample_slots [$core xMin] [$core yMin]]
foreach inst [floorplan_macros $::floorplan(sample_master)] {
  set slot [lindex $sample_slots [floorplan_sample_slice $inst]]
  set actual [list {*}[$inst getLocation] [$inst getOrient]]
  check [expr {$actual eq $slot}] "[$inst getName] at [um [lindex $actual 0]] [um [lindex $actual 1]]\
    [lindex $actual 2], plan [um [lindex $slot 0]] [um [lindex $slot 1]] [lindex $slot 2]"
}

# East column against the plan
# The counter banks take the two southern slots, the span tables the two above.
set east_slots [floorplan_east_slots [$core xMin] [$core yMin] [$core xMax]]
foreach inst [floorplan_macros $::floorplan(east_master)] {
  set actual [list {*}[$inst getLocation] [$inst getOrient]]
  set index [lsearch -exact $east_slots $actual]
  set unit [expr {[string match *u_counter_bank* [$inst getName]] ? {0 1} : {2 3}}]
  check [expr {$index in $unit}] "[$inst getName] at [um [lindex $actual 0]] [um [lindex $actual 1]]\
    [lindex $actual 2] in east slot $index of $unit"
}

# Keep-outs toward the middle region
set halos {}
foreach inst [floorplan_macros $::floorplan(sample_master)] {
  set box [$inst getBBox]
  lappend halos [list "east of [$inst getName]" [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
}
set top_box ""
foreach inst [floorplan_macros $::floorplan(east_master)] {
  set box [$inst getBBox]
  lappend halos [list "west of [$inst getName]" [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
  if {$top_box eq "" || [$box yMax] > [$top_box yMax]} {
    set top_box $box
  }
}
lappend halos [list "north of the east column" [expr {[$top_box xMin] - $halo}] [$top_box yMax] [$top_box xMax] \
  [expr {[$top_box yMax] + $halo}]]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach item $halos {
  lassign $item where x1 y1 x2 y2
  check [expr {[list $x1 $y1 $x2 $y2] in $blockages}] "keep-out of [um $halo] um $where"
}
check [expr {[llength $blockages] == [llength $halos]}] "[llength $blockages] placement blockages, all of them halos"

# Cells clear of macros and keep-outs, once the placement is legal
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach item [concat $halos $boxes] {
    lassign $item where x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      lappend intruders "[$inst getName] in $where"
      break
    }
  }
}
if {![catch {check_placement}]} {
  check [expr {[llength $intruders] == 0}] "no cell in a macro or keep-out ([llength $intruders] found)"
  foreach intruder [lrange $intruders 0 9] {
    puts "check_floorplan:   $intruder"
  }
} else {
  puts "check_floorplan: note the placement is not legal yet, so the [llength $intruders] cell centres\
    in macros or keep-outs are not judged"
}

# West strip rows
# The column has no keep-out on its west face beyond the row keep-out, so rows
# run from the core edge up to the row keep-out in front of it.
set strip_right [lindex $sample_slots 0 0]
set row_keepout [floorplan_dbu $::floorplan(row_keepout)]
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] <= $strip_right - $row_keepout
      && [$box xMax] > $strip_right - $row_keepout - $site_width} {
    incr strip_rows
  }
}
set expected_rows [expr {6 * ([lindex [floorplan_master_size $::floorplan(sample_master)] 1] / $row_height)}]
check [expr {$strip_rows >= $expected_rows}] "$strip_rows rows in the west strip of [um [expr {$strip_right - [$core xMin]}]] um\
  beside the column, at least $expected_rows"

# Input register bank in the west strip
set input_flops 0
set outside {}
dict for {flop heights} [floorplan_input_flops] {
  incr input_flops
  set box [$flop getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > $strip_right} {
    lappend outside [$flop getName]
  }
}
check [expr {$input_flops > 0 && [llength $outside] == 0}] \
  "$input_flops input flip-flops in the west strip ([llength $outside] outside)"
foreach name [lrange $outside 0 9] {
  puts "check_floorplan:   $name"
}

# Pin sides
# Each rule gives a name pattern and the die edge of its pins.
set sides {
  in_* west
  res_* north
  clk north
  rst_n north
  ring_* east
  test_mode south
  scan_* south
}
set wrong {}
set pin_count 0
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge ""
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  incr pin_count
  if {$edge ne $expected} {
    lappend wrong "$name on the '$edge' edge, expected $expected"
  }
  dict set positions $name [list [$box xMin] [$box yMin]]
}
check [expr {[llength $wrong] == 0}] "$pin_count signal pins on their planned edges"
foreach item [lrange $wrong 0 9] {
  puts "check_floorplan:   $item"
}

# Sample pins in bit order
set ordered 1
for {set bit 1} {$bit < 192} {incr bit} {
  if {[lindex [dict get $positions "in_data\[$bit\]"] 1] <= [lindex [dict get $positions "in_data\[[expr {$bit - 1}]\]"] 1]} {
    set ordered 0
  }
}
check $ordered "in_data pins run from bit 0 to bit 191 south to north"

# Clock entry at the north-east corner
set corner_reach [floorplan_dbu 100.0]
foreach name {clk rst_n} {
  check [expr {[$die xMax] - [lindex [dict get $positions $name] 0] <= $corner_reach}] \
    "$name within [um $corner_reach] um of the north-east corner"
}

# Ring pins above the east column
set east_top [expr {[lindex $east_slots end 1] + [lindex [floorplan_master_size $::floorplan(east_master)] 1]}]
set low_ring {}
dict for {name position} $positions {
  if {[string match ring_* $name] && [lindex $position 1] < $east_top} {
    lappend low_ring $name
  }
}
check [expr {[llength $low_ring] == 0}] "ring pins above the east column ([llength $low_ring] below it)"

# Routing layers
# Signals stay on Metal1 to Metal5, the block's supply pins are on TopMetal1, and
# TopMetal2 is left to the chip.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check [expr {$::env(MIN_ROUTING_LAYER) in $signal_layers && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal routing from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set bad_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND} ? $layer ne "TopMetal1" : $layer ni $signal_layers} {
        lappend bad_pins "[$bterm getName] on $layer"
      }
    }
  }
}
check [expr {[llength $bad_pins] == 0}] "pins on their layers ([llength $bad_pins] elsewhere)"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
check [expr {$top_shapes == 0}] "nothing on TopMetal2 ($top_shapes shapes)"

# Follow a chain net through buffers to the next scan input or to the chain's end
proc chain_step {net out_net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq $out_net} {
      return end
    }
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Scan chains, once stitched
# Chains 0 to 8 shift on clk and chain 9 on ring_clk.
set domains {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domains [sta::sta_to_db_inst $cell] $clock
  }
}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL"} {
    incr scan_flops
    if {[$scan_data getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts "check_floorplan: note $scan_flops scan flip-flops, none stitched yet, so the chains are not checked"
} else {
  set chained 0
  for {set chain 0} {$chain < 10} {incr chain} {
    set expected [expr {$chain == 9 ? "ring_clk" : "clk"}]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set step [chain_step [[$block findBTerm "scan_in\[$chain\]"] getNet] $out_net]
    set length 0
    set strays 0
    while {$step ni {end ""} && $length <= $scan_flops} {
      incr length
      if {![dict exists $domains $step] || [dict get $domains $step] ne $expected} {
        incr strays
      }
      set step [chain_step [[$step findITerm Q] getNet] $out_net]
    }
    check [expr {$step eq "end" && $length > 0 && $strays == 0}] \
      "chain $chain of $length flip-flops on $expected from scan_in to scan_out ($strays on another clock)"
    incr chained $length
  }
  check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flip-flops on the ten chains"
}

# Result
puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
