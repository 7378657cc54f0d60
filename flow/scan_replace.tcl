# Scan flop replacement

set block [ord::get_db_block]

# Scan twins from the kit Liberty
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the shift enable
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  error "scan_replace: the design has no scan_en port"
}
set enable_net [$enable_port getNet]

# Require a flat netlist
if { [llength [$block getModInsts]] > 0 } {
  error "scan_replace: the database holds module instances, so it needs a flat netlist"
}

# Sort the flip-flops
set plain_flops {}
set scan_flops {}
set unknown_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  if { [dict exists $scan_twins $master_name] } {
    lappend plain_flops $inst
  } elseif { [[sta::find_liberty_cell $master_name] test_cell] ne "NULL" } {
    lappend scan_flops $inst
  } else {
    lappend unknown_flops "[$inst getName] ($master_name)"
  }
}

# Stop on flops without a twin
if { [llength $unknown_flops] > 0 } {
  puts "scan_replace: [llength $unknown_flops] flip-flops have no scan twin"
  foreach flop $unknown_flops {
    puts "  $flop"
  }
  error "scan_replace: unknown flip-flop types"
}

# Swap each flop for its twin
set db [ord::get_db]
set swap_counts [dict create]
foreach inst $plain_flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set twin [$db findMaster [dict get $scan_twins $master_name]]

  # Keep the pin connections
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # Rebuild under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  dict incr swap_counts "$master_name -> [$twin getName]"
}

# Tie the enable of existing scan flops
set enable_tied 0
foreach inst $scan_flops {
  set enable_pin [$inst findITerm SCE]
  if { [$enable_pin getNet] eq "NULL" } {
    $enable_pin connect $enable_net
    incr enable_tied
  }
}

# Report the swap
puts "scan_replace: swapped [llength $plain_flops] flip-flops"
dict for {pair count} $swap_counts {
  puts [format "  %-36s %6d" $pair $count]
}
puts "scan_replace: [llength $scan_flops] flip-flops were scan flops already"
puts "scan_replace: $enable_tied of them newly tied to scan_en"
puts "scan_replace: 0 flip-flops without a scan twin"
