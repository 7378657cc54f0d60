# Rows, keep-outs and the input register

source [file join [file dirname [info script]] dimensions.tcl]

set block [ord::get_db_block]
set halo [floorplan_dbu $::floorplan(halo)]

# Remove the rows under the macros and a row keep-out around them
# The halos are one-sided, so they are placement blockages rather than cut rows.
cut_rows -halo_width_x $::floorplan(row_keepout) -halo_width_y $::floorplan(row_keepout)

# Keep cells off the sample column's east face
foreach inst [floorplan_macros $::floorplan(sample_master)] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
}

# Keep cells off the east column's west face and its north end
set top_box ""
foreach inst [floorplan_macros $::floorplan(east_master)] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
  if {$top_box eq "" || [$box yMax] > [$top_box yMax]} {
    set top_box $box
  }
}
odb::dbBlockage_create $block [expr {[$top_box xMin] - $halo}] [$top_box yMax] [$top_box xMax] \
  [expr {[$top_box yMax] + $halo}]

# Input register bank in the west strip
# The placer keeps no cells in a region unless it fences all others out, which
# would push the port buffers away, so these flip-flops are placed and fixed here.
set core [$block getCoreArea]
set strip_right [lindex [floorplan_sample_slots [$core xMin] [$core yMin]] 0 0]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin]} {
    lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] $row]
  }
}

# Take the flip-flops in the order of their pins and give each the nearest row with room
# Two free sites after each one leave room for the resizer's stronger twin.
lassign [floorplan_grid] site_width row_height
set wanted {}
dict for {flop heights} [floorplan_input_flops] {
  lappend wanted [list [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}] $flop]
}
foreach item [lsort -integer -index 0 $wanted] {
  lassign $item height flop
  set width [expr {[[$flop getMaster] getWidth] + 2 * $site_width}]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] middle used
    set distance [expr {abs($middle - $height)}]
    set row_right [expr {min($strip_right, [[[lindex $rows $index 2] getBBox] xMax])}]
    if {$used + $width <= $row_right && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "rows: the west strip has no room left for [$flop getName]"
  }
  lassign [lindex $rows $best] middle used row
  $flop setOrient [$row getOrient]
  $flop setLocation $used [[$row getBBox] yMin]
  $flop setPlacementStatus FIRM
  lset rows $best 1 [expr {$used + $width}]
}
puts "rows: fixed [llength $wanted] input flip-flops in the west strip"
