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
detailed_placement
puts "pre_cts: cleared $gaps gaps between macro pairs"

# Lay the clock trunks
source [file join [file dirname [info script]] trunk.tcl]
