# Tree step hook

source [file join [file dirname [info script]] dimensions.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Name the site for the slot procedures
# The flow clears the site's name after the floorplan stage.
set ::env(PLACE_SITE) [[[lindex [$block getRows] 0] getSite] getName]

# Clear the gaps between stacked macro pairs
# The SRAMs' supply pins and obstructions leave no Metal4 over them, so a
# cell in a gap between two pairs can be reached only along the gap, whose
# ends then overflow. The gaps take no cells.
set columns [list [floorplan_sample_slots [$core xMin] [$core yMin]] $::floorplan(sample_master) \
  [floorplan_east_slots [$core xMin] [$core yMin] [$core xMax]] $::floorplan(east_master)]
set gaps 0
foreach {slots master} $columns {
  lassign [floorplan_master_size $master] width height
  foreach lower [lrange $slots 0 end-1] upper [lrange $slots 1 end] {
    set space [expr {[lindex $upper 1] - [lindex $lower 1] - $height}]
    if {$space > 0 && $space < [floorplan_dbu $::env(CLOCK_TREE_GAP)]} {
      odb::dbBlockage_create $block [lindex $lower 0] [expr {[lindex $lower 1] + $height}] \
        [expr {[lindex $lower 0] + $width}] [lindex $upper 1]
      incr gaps
    }
  }
}
puts "pre_cts: cleared $gaps gaps between macro pairs"

# Move each clock gate to its registers
# The placer leaves a gate by its enable logic, up to 447 um from the
# registers that it clocks, and the gate's single drive strength then drives
# the long wire to the tree below it. That gate's group set the balance
# target 0.9 ns after the median group in run 015. A gate further than a
# reach from the middle of its loads stands at that middle, and its enable
# net takes the distance instead.
set reach [floorplan_dbu $::env(CLOCK_GATE_REACH)]
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  if {abs($middle_x - $gate_x) + abs($middle_y - $gate_y) > $reach} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $middle_x - $gate_x}] [expr {$y + $middle_y - $gate_y}]
    incr moved
  }
}
detailed_placement
puts "pre_cts: moved $moved clock gates to the middle of their loads"

# Lay the clock trunks
source [file join [file dirname [info script]] trunk.tcl]
