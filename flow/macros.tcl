# Macro placement

source [file join [file dirname [info script]] dimensions.tcl]

set core [[ord::get_db_block] getCoreArea]

# Place a macro in its slot
proc place_in_slot {inst slot} {
  lassign $slot x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %-48s %-3s at %9.3f %9.3f" [$inst getName] $orientation \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}

# Sample column in beat order from south to north
set sample_macros [floorplan_macros $::floorplan(sample_master)]
if {[llength $sample_macros] != 6} {
  error "macros: expected 6 sample macros and found [llength $sample_macros]"
}
set by_slice {}
foreach inst $sample_macros {
  set slice [floorplan_sample_slice $inst]
  if {[dict exists $by_slice $slice]} {
    error "macros: [$inst getName] and [[dict get $by_slice $slice] getName] both store slice $slice"
  }
  dict set by_slice $slice $inst
}
foreach slot [floorplan_sample_slots [$core xMin] [$core yMin]] slice {0 1 2 3 4 5} {
  place_in_slot [dict get $by_slice $slice] $slot
}

# East column by unit, counter banks against the south edge
set counters {}
set spans {}
foreach inst [floorplan_macros $::floorplan(east_master)] {
  if {[string match *u_counter_bank* [$inst getName]]} {
    lappend counters $inst
  } elseif {[string match *u_span_table* [$inst getName]]} {
    lappend spans $inst
  } else {
    error "macros: [$inst getName] belongs to neither the counter banks nor the span tables"
  }
}
if {[llength $counters] != 2 || [llength $spans] != 2} {
  error "macros: expected 2 counter and 2 span macros and found [llength $counters] and [llength $spans]"
}
foreach slot [floorplan_east_slots [$core xMin] [$core yMin] [$core xMax]] inst [concat $counters $spans] {
  place_in_slot $inst $slot
}
