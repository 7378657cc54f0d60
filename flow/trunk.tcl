# Clock trunks

source [file join [file dirname [info script]] dimensions.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Trunk settings
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::trunk_diode [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DIODE)]
set ::trunk_span [floorplan_dbu $::env(CLOCK_TRUNK_SPAN)]
set ::trunk_nets {}

# Place an input's antenna diode
# The diode's pin stands a gap from the buffer's input pin toward the input
# net's driver, on the trunk's way in, or else along the other axis or away
# from the driver, where that point lies inside the core; along y, its pin
# stands under the input pin, in the column of the trunk's Metal4 run.
# Beside the buffer, the router joined the diode to the buffer's input on
# Metal2 and Metal3 within their one global cell, a jog off the trunk rule at
# 6 of the 10 trunk inputs in run 010. A gap of three global cells leaves the
# diode its own via stack from the trunk's layers (see flow/trunk_guides.tcl):
# in run 012, at 15 um from the buffer's middle, two diodes that the
# legalizer left in the next global cell were joined on Metal3 again, and
# three that stood 4 um aside of the input's column were reached by 4 um of
# Metal3.
# Stand an instance on the site of a row under a point and hold it there
# The legalizer then moves the cells that it overlaps, and not the instance.
# Where no row lies under the point, the instance is left for the legalizer.
proc trunk_hold_on_row {inst x y} {
  set width [[$inst getMaster] getWidth]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set site [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
      $inst setPlacementStatus FIRM
      return 1
    }
  }
  return 0
}

proc trunk_diode_place {diode buffer input_net} {
  set core [[ord::get_db_block] getCoreArea]
  set gap [floorplan_dbu $::env(CLOCK_TRUNK_DIODE_GAP)]
  lassign [[$buffer findITerm A] getAvgXY] found x y
  $diode setLocation 0 0
  lassign [[$diode findITerm A] getAvgXY] found offset_x offset_y
  set bterms [$input_net getBTerms]
  if {[llength $bterms] > 0} {
    set box [[lindex $bterms 0] getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[$input_net getFirstOutput] getAvgXY] found from_x from_y
  }
  set dx [expr {$from_x - $x}]
  set dy [expr {$from_y - $y}]
  set sx [expr {$dx >= 0 ? 1 : -1}]
  set sy [expr {$dy >= 0 ? 1 : -1}]
  if {abs($dx) >= abs($dy)} {
    set steps [list [list $sx 0] [list 0 $sy] [list [expr {-$sx}] 0] [list 0 [expr {-$sy}]]]
  } else {
    set steps [list [list 0 $sy] [list $sx 0] [list 0 [expr {-$sy}]] [list [expr {-$sx}] 0]]
  }
  set margin [expr {2 * [$::trunk_master getHeight]}]
  foreach step $steps {
    set point_x [expr {$x + [lindex $step 0] * $gap}]
    set point_y [expr {$y + [lindex $step 1] * $gap}]
    if {$point_x > [$core xMin] + $margin && $point_x < [$core xMax] - $margin
        && $point_y > [$core yMin] + $margin && $point_y < [$core yMax] - $margin} {
      $diode setLocation [expr {$point_x - $offset_x}] [expr {$point_y - $offset_y}]
      $diode setPlacementStatus PLACED

      # Only a point with a row under it holds the diode
      # Over an SRAM the legalizer moved the spine buffer's diode to 11.87 um
      # from its input in run 023, and the router joined the two on Metal2
      # and Metal3, off the trunk rule.
      if {[trunk_hold_on_row $diode [expr {$point_x - $offset_x}] $point_y]} {
        return
      }
    }
  }
  $diode setLocation [expr {$x - $offset_x}] [expr {$y - $offset_y}]
  $diode setPlacementStatus PLACED
}

# Add a trunk buffer at a point and return the net that it drives
# A diode at each input keeps the long trunk wires within the antenna rule,
# since a diode that the router adds later reroutes the net off the trunk's
# layers. On run 010's routed layout without the trunk diodes, the input of
# clk_branch_middle, at the foot of a 777 um Metal4 run, stood at ratio
# 214.77 against 200.
proc trunk_buffer {name input_net point output_name} {
  set block [ord::get_db_block]
  lassign $point x y
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation [expr {$x - [$::trunk_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set diode [odb::dbInst_create $block $::trunk_diode diode_$name]
  trunk_diode_place $diode $buffer $input_net
  [$diode findITerm A] connect $input_net
  lappend ::trunk_nets [$input_net getName]
  set output_net [odb::dbNet_create $block $output_name]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  puts [format "trunk: %-24s at %8.2f %8.2f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  return $output_net
}

# Lay buffers along a path so that no gap exceeds the span
# The path is a list of points, and the last buffer stands on its end under the given name.
proc trunk_run {prefix input_net points last_name} {
  set lengths {}
  set total 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    incr total $length
  }
  set count [expr {max(1, int(ceil(double($total) / $::trunk_span)))}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {

    # Walk the path to this buffer's distance
    set distance [expr {$total * $step / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
      if {$distance <= $length} {
        break
      }
      set distance [expr {$distance - $length}]
    }
    set fraction [expr {$length > 0 ? double($distance) / $length : 1.0}]
    set point [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction)}] \
      [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction)}]]

    if {$step == $count} {
      set name $last_name
    } else {
      set name ${prefix}_[incr ::trunk_index($prefix)]
    }
    set net [trunk_buffer $name $net $point ${name}_net]
  }
  return $net
}

# Move each sink onto the nearest tap
# Taps are given as net and point, and distance is measured along x and y.
proc trunk_sinks {sinks taps} {
  set counts {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set best ""
    foreach {tap_net point} $taps {
      set distance [expr {abs($sink_x - [lindex $point 0]) + abs($sink_y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tap_net
        set best_distance $distance
      }
    }
    $sink disconnect
    $sink connect $best
    dict incr counts [$best getName]
  }
  dict for {name count} $counts {
    puts "trunk: $name takes $count clock pins"
  }
}

# Estimate clock wires on Metal4
# Clock nets are routed on Metal4 and Metal5, whose resistance is about a
# fifth of the flow's estimate for clock wires, which counts lower-layer vias.
set_wire_rc -clock -layer Metal4

# Floorplan points
lassign [floorplan_master_size $::floorplan(sample_master)] sample_width sample_height
lassign [floorplan_master_size $::floorplan(east_master)] east_width east_height
set sample_slots [floorplan_sample_slots [$core xMin] [$core yMin]]
set east_slots [floorplan_east_slots [$core xMin] [$core yMin] [$core xMax]]
set halo [floorplan_dbu $::floorplan(halo)]
set inset [floorplan_dbu $::env(CLOCK_TRUNK_INSET)]
set middle_west [expr {[lindex $sample_slots 0 0] + $sample_width + $halo}]
set middle_east [expr {[lindex $east_slots 0 0] - $halo}]
set trunk_y [expr {[$core yMax] - $inset}]

# Branch points
# The west branch stands in the mouth of the middle sample channel, between
# the column's east face and the edge of its keep-out, where cells may go.
set channel_bottom [expr {[lindex $sample_slots 2 1] + $sample_height}]
set channel_top [lindex $sample_slots 3 1]
set west_point [list [expr {$middle_west - $halo / 2}] [expr {($channel_bottom + $channel_top) / 2}]]
set middle_point [list [expr {($middle_west + $middle_east) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set east_top [expr {[lindex $east_slots end 1] + $east_height}]
set east_point [list [expr {[lindex $east_slots 0 0] + $east_width / 2}] [expr {$east_top + $halo + $inset}]]

# Turns of the clk trunk along the north of the middle region
set clock_pin [[$block findBTerm clk] getBBox]
set root_point [list [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] $trunk_y]
set east_turn [list [lindex $east_point 0] $trunk_y]
set middle_turn [list [lindex $middle_point 0] $trunk_y]
set west_turn [list [expr {$middle_west + $inset}] $trunk_y]

# Lay the clk trunk from the pin to the three branch buffers
set clock_net [[$block findBTerm clk] getNet]
set clock_sinks [$clock_net getITerms]
set root_net [trunk_buffer clk_trunk_0 $clock_net $root_point clk_trunk_0_net]
set east_net [trunk_run clk_trunk $root_net [list $root_point $east_turn] clk_trunk_turn_east]
set middle_net [trunk_run clk_trunk $east_net [list $east_turn $middle_turn] clk_trunk_turn_middle]
set west_net [trunk_run clk_trunk $middle_net [list $middle_turn $west_turn] clk_trunk_turn_west]
set east_tap [trunk_run clk_trunk_east $east_net [list $east_turn $east_point] clk_branch_east]
set middle_tap [trunk_run clk_trunk_middle $middle_net [list $middle_turn $middle_point] clk_branch_middle]
set west_tap [trunk_run clk_trunk_west $west_net [list $west_turn [list [lindex $west_turn 0] [lindex $west_point 1]] \
  $west_point] clk_branch_west]

# Lay a run to the middle of the west strip, and a spine along it
# The strip's input registers lie a column's width west of the west branch,
# and their leaves arrived last when the west branch drove them. With one
# branch buffer at the strip's middle, the tree builder stood the strip's
# upper levels at the middle of all its sinks, east of the sample column at
# (361, 748) in run 021, and its leaf buffers in the strip then hung on
# wires of up to 700 um: the nine latest registers of that run. The run ends
# at a spine buffer, whose trunk net feeds a branch buffer in the strip at
# the height of each sample channel. The strip's registers go to the nearest
# of these, so that each tree stays within a third of the strip, and every
# other sink to the nearest branch buffer of all. A channel's west half then
# hangs on the strip branch at its own mouth: with only the middle one
# open to them, the write data registers of the lowest pair hung on a leaf
# 500 um from its driver and were the latest sinks (2.795 ns on global
# routes, where the strip's own registers came early enough to take four
# tap pads).
set strip_x [expr {([$core xMin] + [lindex $sample_slots 0 0]) / 2}]

# The spine buffer stands at the strip's north end, two diode gaps below the
# trunk, so that the run from the west turn and the spine share no Metal4
# column: with the spine buffer by the middle branch in run 023, the two runs
# lay side by side down the 40 um strip for 466 um, one of them off the
# branch pins' column, and the router reached three pins by Metal3 jogs of
# up to 1.9 um, off the trunk rule.
set spine_point [list $strip_x [expr {$trunk_y - 2 * [floorplan_dbu $::env(CLOCK_TRUNK_DIODE_GAP)]}]]
set spine_net [trunk_run clk_trunk_strip $west_net [list $west_turn [list $strip_x [lindex $west_turn 1]] \
  $spine_point] clk_trunk_strip_spine]
set strip_taps {}
for {set pair 0} {$pair < 3} {incr pair} {
  set point [list $strip_x [expr {([lindex $sample_slots [expr {2 * $pair}] 1] + $sample_height
    + [lindex $sample_slots [expr {2 * $pair + 1}] 1]) / 2}]]
  set name clk_branch_strip_[expr {$pair + 1}]
  lappend strip_taps [trunk_buffer $name $spine_net $point ${name}_net] $point
}
set column_west [lindex $sample_slots 0 0]
set strip_sinks {}
set other_sinks {}
foreach sink $clock_sinks {
  lassign [$sink getAvgXY] found x y
  if {$x < $column_west} {
    lappend strip_sinks $sink
  } else {
    lappend other_sinks $sink
  }
}
trunk_sinks $strip_sinks $strip_taps
trunk_sinks $other_sinks [list $west_tap $west_point $middle_tap $middle_point $east_tap $east_point \
  {*}$strip_taps]

# Lay the ring_clk trunk from its pin to the middle of its sinks
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_pin [[$block findBTerm ring_clk] getBBox]
set ring_sinks [$ring_net getITerms]
set sum_x 0
set sum_y 0
set count 0
foreach sink $ring_sinks {
  lassign [$sink getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set ring_point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set ring_root [list [expr {[$core xMax] - $inset}] [expr {([$ring_pin yMin] + [$ring_pin yMax]) / 2}]]
set ring_root_net [trunk_buffer ring_clk_trunk_0 $ring_net $ring_root ring_clk_trunk_0_net]
set ring_tap [trunk_run ring_clk_trunk $ring_root_net [list $ring_root $ring_point] ring_clk_branch_node]
trunk_sinks $ring_sinks [list $ring_tap $ring_point]

# Route the trunks at double width and spacing
set ::trunk_nets [lsort -unique $::trunk_nets]
foreach name $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "trunk: [llength $::trunk_nets] trunk nets on the rule clock_trunk"

# Legalize the trunk buffers and hold them
# The tree builder moves the driver of each net that it builds to the middle
# of the sinks unless the driver is fixed.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(ring_)?clk_(trunk|branch)_|^diode_(ring_)?clk_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Place each diode again from its buffer's legal place
# A diode is placed from its buffer's first place, and the legalizer can
# then move the buffer: in the trial of the strip spine's fix, the spine
# buffer moved and its diode stood 3.49 um aside of the input's column,
# where the router joined the two by a 2.4 um Metal3 jog, off the rule.
foreach inst [$block getInsts] {
  if {[regexp {^diode_((ring_)?clk_.*)$} [$inst getName] found buffer_name]} {
    set buffer [$block findInst $buffer_name]
    lassign [[$inst findITerm A] getAvgXY] found diode_x diode_y
    lassign [[$buffer findITerm A] getAvgXY] found x y
    if {abs($diode_x - $x) > [floorplan_dbu 1.0] && abs($diode_y - $y) > [floorplan_dbu 1.0]} {
      $inst setPlacementStatus PLACED
      trunk_diode_place $inst $buffer [[$buffer findITerm A] getNet]
    }
  }
}
detailed_placement

# Report where each diode's pin stands from its buffer's input pin
foreach inst [$block getInsts] {
  if {[regexp {^diode_((ring_)?clk_.*)$} [$inst getName] found buffer_name]} {
    lassign [[[$block findInst $buffer_name] findITerm A] getAvgXY] found x y
    lassign [[$inst findITerm A] getAvgXY] found diode_x diode_y
    puts [format "trunk: %-30s pin %7.2f %7.2f um from its buffer's input" [$inst getName] \
      [ord::dbu_to_microns [expr {$diode_x - $x}]] [ord::dbu_to_microns [expr {$diode_y - $y}]]]
  }
}
global_connect

# Build the trees below the taps and behind the clock gates
# The tree builder rebuffers any clock net that it is given, so only the
# taps and the gated clocks are listed, and the trunks are left as laid.
set tree_nets [list [$west_tap getName] [$middle_tap getName] [$east_tap getName] \
  {*}[lmap {net point} $strip_taps {$net getName}] [$ring_tap getName]]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -clk_nets [join $tree_nets]]
puts "trunk: trees on [llength $tree_nets] nets"
