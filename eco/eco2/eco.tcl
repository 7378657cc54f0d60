# ECO 2 on release 1.4's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set started [clock seconds]
foreach script {extract.tcl route_setup.tcl eco_sizing.tcl eco_hold.tcl} {
  source [file join $::env(FLOW_SCRIPTS) $script]
}
source [file join [file dirname [info script]] .. eco1 route.tcl]
source [file join [file dirname [info script]] abort.tcl]

# Note each instance's place and master, and each net's pins
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# Take the fill cells out
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco2: $fillers fill cells taken out"

# Make the edit
route_setup
global_route -start_incremental
set made [eco2_abort_repair eco2]
puts "eco2: made $made"

# Size up the new cells that drive a new net over a limit
estimate_parasitics -placement
set skipped {}
foreach name [dict keys $before_nets] {
  dict set skipped $name 1
}
lassign [eco_size_up [eco_changed_nets $before_nets] $skipped] sized steps left_changed left_other
puts "eco2: $sized new cells sized up by $steps steps; $left_changed new and $left_other start nets still over a limit"

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr added
  } elseif {[dict get $before_insts $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    error "eco2: start cell $name moved or changed its master"
  }
}
puts "eco2: $added cells added"

# Route the changed nets
eco1_route_changed $before_nets eco2
file copy -force $::env(RESULTS_DIR)/eco2_start_chains.txt $::env(RESULTS_DIR)/scan_chains.txt

# Write the database and its parasitics
write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_corners 5_2_route_eco2 $::env(RESULTS_DIR)
eco_report "after the change"
puts [format "eco2: took %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
