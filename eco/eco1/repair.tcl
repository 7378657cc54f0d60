# ECO 1 repair on the changed layout

# The new cells are sized on their routed wires, and hold cells go where
# the margin is short. The release's repair rounds also raise capture
# registers and trim the clock, and each round raises the slowest sample
# buffer's capture gate again while its read path stays under its aim: a
# first such round on the changed database moved the latest register from
# 2.455 to 2.581 ns (skew 0.606 ns), so this session takes only their hold
# cells. It reads the database from disk with its parasitics, as each round
# does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set started [clock seconds]
set round $::env(ECO1_REPAIR_ROUND)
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
puts "eco1_repair: round $round reads the parasitics of $stem"
eco_report "repair round $round, before"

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

# Start the incremental global route, which every later edit needs
route_setup
global_route -start_incremental

# Buffer the new logic's long nets on paths short of setup
# The judgement's gates stand at the middle of their pins, between total
# flops far apart, so some of them drive long wires, and the weakest have no
# larger size (run 032: an sg13g2_a221oi_1 drove 0.05 pF with a slew of
# 0.98 ns on the worst path). A buffer at the driver's output pin takes the
# wire, and the gate drives the buffer's input alone. repair_timing does not
# buffer these nets (RSZ-0075 in run 032), so the buffers are put in here.
# The new nets have no extracted wire until they are routed again, so the
# next round reads them on their extraction.
proc eco1_buffer_long_nets {round} {
  set block [ord::get_db_block]
  set made {}
  foreach inst [$block getInsts] {
    if {![string match eco1_logic_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {$slew eq "" || $slack eq "" || $slew <= $::env(ECO1_LONG_NET_SLEW)
          || $slack >= $::env(ECO1_LONG_NET_SLACK)} {
        continue
      }
      set net [[$iterm getNet] getName]
      lassign [$iterm getAvgXY] found x y
      # insert_buffer appends a number to the names that it is given
      set name eco1_long_${round}_[llength $made]_
      insert_buffer -net $net -buffer_cell $::env(ECO1_LONG_NET_BUFFER) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}net
      set buffer ""
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          set buffer [[$load getInst] getName]
        }
      }
      puts [format "eco1_repair: round %d: %s at %s (slew %.3f ns, slack %.3f ns)" \
        $round $buffer [$iterm getName] $slew $slack]
      lappend made $buffer
    }
  }
  return $made
}
set long_buffers [eco1_buffer_long_nets $round]
puts "eco1_repair: round $round: [llength $long_buffers] buffers on long new nets"

# Size the new cells on the paths short of setup, and those over a limit
# Every start instance is held, so only the new cells change size.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match {u_registers.allow\\\[*} $name]} {
    lappend new_cells $name
  } else {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_crit_vt_swap
set skipped {}
foreach name [dict keys $before_nets] {
  dict set skipped $name 1
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $new_cells [[$driver getInst] getName]] >= 0} {
    dict unset skipped [$net getName]
  }
}
lassign [eco_size_up {} $skipped] sized steps left_changed left_other
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set resized {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[dict exists $before_insts $name]
      && [[$inst getMaster] getName] ne [lindex [dict get $before_insts $name] 1]} {
    lappend resized $name
  }
}
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
puts "eco1_repair: round $round: [llength $resized] new cells sized up: $resized"
puts "eco1_repair: round $round: [llength $buffers] buffers on new nets: $buffers"

# Put delay cells at the endpoints under the margin
set loads [eco_hold_loads $::env(ECO_ROUTED_HOLD_MARGIN)]
set made {}
if {[llength $loads] > 0} {
  set made [eco_hold_cells $loads $::env(ECO_HOLD_CELL) eco1_hold_${round}_]
}
puts "eco1_repair: round $round: [llength $made] delay cells: $made"
if {[llength $resized] == 0 && [llength $buffers] == 0 && [llength $made] == 0} {
  puts "eco1_repair: round $round changed nothing"
  set done [open $::env(RESULTS_DIR)/eco1_repair_done.txt w]
  puts $done "round $round changed nothing"
  close $done
  exit
}

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] && [lsearch -exact $resized [$inst getName]] < 0
      && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {[dict exists $before_insts $name] && [lsearch -exact $resized $name] < 0
      && [dict get $before_insts $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    error "eco1_repair: $name moved or changed its master"
  }
}

# Route the resized cells' nets again, since their pins changed shape
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set before_nets [$net getName] resized
    }
  }
}

# Route the changed nets, then write the database and its parasitics
eco1_route_changed $before_nets eco1_repair_$round
write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_corners 5_2_route_eco1_repair_$round $::env(RESULTS_DIR)
set stem_file [open $::env(RESULTS_DIR)/5_2_route_spef.txt w]
puts $stem_file 5_2_route_eco1_repair_$round
close $stem_file
eco_report "repair round $round, after"
puts [format "eco1_repair: round %d took %.1f min" $round [expr {([clock seconds] - $started) / 60.0}]]
