# ECO 1 hold cells on the changed layout

# The release's repair rounds also raise capture registers and trim the
# clock, and each round raises the slowest sample buffer's capture gate
# again while its read path stays under its aim: a first such round on the
# changed database moved the latest register from 2.455 to 2.581 ns (skew
# 0.606 ns), so this session takes only their hold cells. It reads the
# database from disk with its parasitics, as each round does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set started [clock seconds]
set round $::env(ECO1_HOLD_ROUND)
foreach script {extract.tcl route_setup.tcl eco_sizing.tcl eco_hold.tcl} {
  source [file join $::env(FLOW_SCRIPTS) $script]
}
source [file join [file dirname [info script]] route.tcl]

# Read the parasitics of the last extraction
set stem_file [open $::env(RESULTS_DIR)/5_2_route_spef.txt]
set stem [string trim [read $stem_file]]
close $stem_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}
puts "eco1_hold: round $round reads the parasitics of $stem"
eco_report "hold round $round, before"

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

# Put delay cells at the endpoints under the margin
set loads [eco_hold_loads $::env(ECO_ROUTED_HOLD_MARGIN)]
if {[llength $loads] == 0} {
  puts "eco1_hold: round $round: no endpoint under the margin"
  set done [open $::env(RESULTS_DIR)/eco1_hold_done.txt w]
  puts $done "round $round changed nothing"
  close $done
  exit
}
route_setup
global_route -start_incremental
set made [eco_hold_cells $loads $::env(ECO_HOLD_CELL) eco1_hold_${round}_]
puts "eco1_hold: round $round: [llength $made] delay cells: $made"

# Legalize them with every other cell locked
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    error "eco1_hold: $name moved or changed its master"
  }
}

# Route the changed nets, then write the database and its parasitics
eco1_route_changed $before_nets eco1_hold_$round
write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_corners 5_2_route_eco1_hold_$round $::env(RESULTS_DIR)
set stem_file [open $::env(RESULTS_DIR)/5_2_route_spef.txt w]
puts $stem_file 5_2_route_eco1_hold_$round
close $stem_file
eco_report "hold round $round, after"
puts [format "eco1_hold: round %d took %.1f min" $round [expr {([clock seconds] - $started) / 60.0}]]
