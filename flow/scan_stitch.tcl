# Scan chain stitching

set block [ord::get_db_block]

# Chain clocks
set chain_clocks {clk clk clk clk clk clk clk clk clk ring_clk}

# Match synchronizer flops by their instance names
# A chain must not end on the first stage of a synchronizer. The patterns take
# every flop of an mte_sync instance (named *_sync) and of the two generate
# blocks of mte_reset_sync, so that none of them ends a chain.
if { ![info exists ::scan_sync_patterns] } {
  set ::scan_sync_patterns {*sync* *.gen_sync_assert.* *.gen_async_assert.*}
}

# Name the chain list for the shift simulation
if { ![info exists ::scan_chain_file] } {
  set ::scan_chain_file $::env(RESULTS_DIR)/scan_chains.txt
}

# Trace a clock net back to its port
proc scan_clock_root { net } {
  set key [$net getId]
  if { [dict exists $::scan_clock_roots $key] } {
    return [dict get $::scan_clock_roots $key]
  }

  # Stop at an input port
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set root [list [$bterm getName] 0]
      dict set ::scan_clock_roots $key $root
      return $root
    }
  }

  # Step back through a clock gate, buffer or inverter
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    error "scan_stitch: clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set cell [sta::find_liberty_cell [$master getName]]
  set inversion 0
  if { [$master findMTerm GCLK] ne "NULL" } {
    set input [$inst findITerm CLK]
  } elseif { [$cell is_buffer] || [$cell is_inverter] } {
    set inversion [$cell is_inverter]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
  } else {
    error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ([$master getName])"
  }
  lassign [scan_clock_root [$input getNet]] port inverted
  set root [list $port [expr { $inverted ^ $inversion }]]
  dict set ::scan_clock_roots $key $root
  return $root
}

# Tell synchronizer flops apart
proc scan_is_sync { inst } {
  foreach pattern $::scan_sync_patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Order flops along rows of alternating direction
proc scan_serpentine { flops } {
  if { [llength $flops] < 2 } {
    return $flops
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr { [tcl::mathfunc::max {*}$xs] - $left + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - $bottom + 1 }]

  # Size rows for a short path through evenly spread points
  set row_height [expr { sqrt(3.0 * $width * $height / [llength $flops]) }]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set row [expr { int(($y - $bottom) / $row_height) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order flops up the west half and back down the east half
proc scan_loop { flops } {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set west {}
  set east {}
  set half [expr { [llength $flops] / 2 }]
  foreach item [lsort -integer -index 0 $by_x] {
    if { [llength $west] < $half } {
      lappend west [lindex $item 1]
    } else {
      lappend east [lindex $item 1]
    }
  }
  return [concat [scan_serpentine $west] [lreverse [scan_serpentine $east]]]
}

# Collect scan flops by clock port and edge
set ::scan_clock_roots [dict create]
set domain_flops [dict create]
set falling_flops [dict create]
set locations [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set scan_data [$inst findITerm SCD]
  if { $scan_data eq "NULL" } {
    error "scan_stitch: [$inst getName] is not a scan flop"
  }
  if { [$scan_data getNet] ne "NULL" } {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  lassign [scan_clock_root [[$inst findITerm CLK] getNet]] port falling
  if { [lsearch -exact $chain_clocks $port] < 0 } {
    error "scan_stitch: [$inst getName] is clocked from $port, which no chain serves"
  }
  dict lappend domain_flops $port $inst
  if { $falling } {
    dict set falling_flops $inst 1
  }
  dict set locations [$inst getLocation] 1
}

# Refuse an unplaced design
if { [dict size $locations] < 2 } {
  error "scan_stitch: the flops are not placed, so chains cannot follow their locations"
}
puts "scan_stitch: [dict size $falling_flops] falling-edge flops, shifted first in their chains"

# Split each domain into slices from west to east
set chains [dict create]
dict for {port flops} $domain_flops {
  set chain_indices [lsearch -all -exact $chain_clocks $port]
  set slice_count [llength $chain_indices]
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set slice 0
  foreach chain $chain_indices {
    set first [expr { $slice * $total / $slice_count }]
    set last [expr { ($slice + 1) * $total / $slice_count - 1 }]
    set falling {}
    set rising {}
    foreach item [lrange $by_x $first $last] {
      set flop [lindex $item 1]
      if { [dict exists $falling_flops $flop] } {
        lappend falling $flop
      } else {
        lappend rising $flop
      }
    }

    # Shift falling-edge flops first
    # The step from a falling-edge flop to a rising-edge one is a half-cycle
    # path, so the chain needs no lockup latch. The rising-edge flops loop back
    # south, so that both chain ends lie near the test pins on the south edge.
    set order [concat [scan_serpentine $falling] [scan_loop $rising]]
    if { [llength $order] == 0 } {
      error "scan_stitch: chain $chain on $port has no flops"
    }

    # Move a synchronizer flop away from the chain end
    if { [scan_is_sync [lindex $order end]] } {
      set index [llength $order]
      while { [incr index -1] >= 0 } {
        if { ![scan_is_sync [lindex $order $index]] } {
          break
        }
      }
      if { $index < 0 } {
        error "scan_stitch: chain $chain holds synchronizer flops only"
      }
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }
    dict set chains $chain $order
    incr slice
  }
}

# Check that every chain has flops
for { set chain 0 } { $chain < [llength $chain_clocks] } { incr chain } {
  if { ![dict exists $chains $chain] } {
    error "scan_stitch: no flops are clocked from [lindex $chain_clocks $chain] for chain $chain"
  }
}

# Find the output buffer
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set microns [$block getDbUnitsPerMicron]

# Stitch each chain
set chain_file [open $::scan_chain_file w]
puts $chain_file "# chain order clock edge instance"
puts "scan_stitch: chain clock    length falling  stitch_um  last flop"
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set clock [lindex $chain_clocks $chain]

  # Link scan_in through every flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "scan_stitch: the design has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set previous_net [$scan_in getNet]
  set previous_location {}
  set stitch_length 0
  set falling_count 0
  set position 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous_net
    set output [$flop findITerm Q]
    set previous_net [$output getNet]
    if { $previous_net eq "NULL" } {
      set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
      $output connect $previous_net
    }
    lassign [$flop getLocation] x y
    if { $previous_location ne {} } {
      lassign $previous_location previous_x previous_y
      set stitch_length [expr { $stitch_length + abs($x - $previous_x) + abs($y - $previous_y) }]
    }
    set previous_location [list $x $y]
    set edge rise
    if { [dict exists $falling_flops $flop] } {
      set edge fall
      incr falling_count
    }
    puts $chain_file "$chain $position $clock $edge [$flop getName]"
    incr position
  }

  # Remove the tie on scan_out and the buffers behind it
  set out_net [$scan_out getNet]
  if { [llength [$out_net getBTerms]] > 1 } {
    error "scan_stitch: scan_out\[$chain\] shares its net with other ports"
  }
  set driver [$out_net getFirstOutput]
  set empty_nets {}
  while { $driver ne "NULL" } {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    set input_net NULL
    if { [[sta::find_liberty_cell $master_name] is_buffer] } {
      set input_net [[lindex $inputs 0] getNet]
    } elseif { [llength $inputs] > 0 } {
      error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName], not by a tie"
    }
    odb::dbInst_destroy $inst
    set driver NULL
    if { $input_net eq "NULL" } {
      continue
    }
    if { [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0 } {
      set driver [$input_net getFirstOutput]
      lappend empty_nets $input_net
    }
  }
  foreach net $empty_nets {
    odb::dbNet_destroy $net
  }

  # Drive scan_out from the last flop, through a buffer where Q has functional loads
  set last [lindex $order end]
  set output [$last findITerm Q]
  if { [llength [$previous_net getITerms]] > 1 || [llength [$previous_net getBTerms]] > 0 } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    $output disconnect
    odb::dbNet_destroy $previous_net
    $output connect $out_net
  }

  puts [format "scan_stitch: %5d %-8s %6d %7d %10.0f  %s" $chain $clock [llength $order] \
    $falling_count [expr { $stitch_length / double($microns) }] [$last getName]]
}
close $chain_file
puts "scan_stitch: wrote $::scan_chain_file"
