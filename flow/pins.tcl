# Pin placement

source [file join [file dirname [info script]] dimensions.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Pin layers
# Pins on the west and east edges run on Metal3, those on the north and south
# edges on Metal4, which keeps them off the crowded Metal2.
set ::pin_layers {west Metal3 east Metal3 south Metal4 north Metal4}

# The clock pins take the trunk rule's layers, since their trunks start at the
# pin: clk on the north edge is on Metal4 anyway, and ring_clk on the east
# edge goes on Metal5.
set ::pin_layer_override {ring_clk Metal5}

# Place pins evenly between two points along one die edge
proc place_pins_along {names edge from to} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {($from + ($index + 0.5) * $step) / $microns}]
    switch $edge {
      west {set location [list [expr {[$die xMin] / double($microns)}] $along]}
      east {set location [list [expr {[$die xMax] / double($microns)}] $along]}
      south {set location [list $along [expr {[$die yMin] / double($microns)}]]}
      north {set location [list $along [expr {[$die yMax] / double($microns)}]]}
    }
    set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 1.0}}]
    set layer [dict get $::pin_layers $edge]
    if {[dict exists $::pin_layer_override $name]} {
      set layer [dict get $::pin_layer_override $name]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Bus bits from low to high
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Column geometry
lassign [floorplan_master_size $::floorplan(sample_master)] sample_width sample_height
set sample_slots [floorplan_sample_slots [$core xMin] [$core yMin]]
lassign [floorplan_master_size $::floorplan(east_master)] east_width east_height
set east_slots [floorplan_east_slots [$core xMin] [$core yMin] [$core xMax]]
set halo [floorplan_dbu $::floorplan(halo)]
set middle_west [expr {[lindex $sample_slots 0 0] + $sample_width + $halo}]
set middle_east [expr {[lindex $east_slots 0 0] - $halo}]

# Samples beside the macro that stores them
# Slot k of the column holds beat bits 32k to 32k+31, so bit order runs south to north.
foreach slot $sample_slots first {0 32 64 96 128 160} {
  set bottom [lindex $slot 1]
  set names [lrange [bus_bits in_data 192] $first [expr {$first + 31}]]
  place_pins_along $names west $bottom [expr {$bottom + $sample_height}]
}

# Sample control at the mouth of the middle channel
set channel_bottom [expr {[lindex $sample_slots 2 1] + $sample_height}]
set channel_top [lindex $sample_slots 3 1]
place_pins_along {in_valid in_col_last in_rec_last in_ready} west $channel_bottom $channel_top

# Results along the north edge of the middle region
set results [concat res_valid res_pass res_error [bus_bits res_above 20] [bus_bits res_center 20] \
  [bus_bits res_below 20]]
place_pins_along $results north $middle_west $middle_east

# Clock and reset at the north-east corner
set corner [expr {[$core xMax] - [floorplan_dbu 60.0]}]
place_pins_along {rst_n clk} north $corner [$core xMax]

# Ring above the east column
set east_top [expr {[lindex $east_slots end 1] + $east_height + $halo}]
set ring [concat [bus_bits ring_node_id 4] ring_rst_n ring_clk ring_in_valid ring_in_sof \
  [bus_bits ring_in_data 8] ring_out_valid ring_out_sof [bus_bits ring_out_data 8]]
place_pins_along $ring east $east_top [expr {[$core yMax] - $halo}]

# Test ports along the south edge of the middle region
set test [concat test_mode scan_en [bus_bits scan_in 10] [bus_bits scan_out 10]]
place_pins_along $test south $middle_west $middle_east

# Check that every signal pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
