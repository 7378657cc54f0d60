# Floorplan dimensions and macro slots

# Outline
# The core is fixed from the frozen RTL's synthesis: 473,692.7 um2 of
# standard cells and 1,504,310.4 um2 of macros at 53% utilization and 1.5:1
# give 2,370.24 x 1,580.04 um, whole sites and rows.
set ::floorplan(utilization) 0.53
set ::floorplan(aspect) 1.5
set ::floorplan(margin) 10.0
set ::floorplan(core_width) 2370.24
set ::floorplan(core_height) 1580.04

# Sample column
set ::floorplan(sample_master) RM_IHPSG13_2P_512x32_c2_bm_bist
set ::floorplan(west_strip) 40.0
set ::floorplan(sample_channel) 65.0
set ::floorplan(sample_gap) 10.0

# East column
set ::floorplan(east_master) RM_IHPSG13_1P_512x64_c2_bm_bist
set ::floorplan(counter_channel) 120.0
set ::floorplan(span_channel) 65.0
set ::floorplan(east_gap) 10.0

# Keep-outs
set ::floorplan(halo) 40.0

# Row keep-out
# Rows stop this far from every macro on every side, so that the cells' wells,
# implants and row rails keep the kit's spacing to the macros' own (the widest
# rule met there, NW.b1, asks for 1.8 um).
set ::floorplan(row_keepout) 2.0

# Convert microns to database units
proc floorplan_dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Site width and row height in database units
proc floorplan_grid {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return [list [$site getWidth] [$site getHeight]]
    }
  }
  error "floorplan: site $::env(PLACE_SITE) not found"
}

# Master width and height in database units
proc floorplan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: macro $name not found"
  }
  return [list [$master getWidth] [$master getHeight]]
}

# Instances of one master in name order
proc floorplan_macros {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Beat slice of a sample macro
# The first write data bit leads back through the write registers to in_data,
# whose bit number gives the 32-bit slice that the macro stores. The walk skips
# the scan inputs, which lead along the chains instead.
proc floorplan_sample_slice {inst} {
  set nets [list [[$inst findITerm {A_DIN[0]}] getNet]]
  set seen {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^in_data\[(\d+)\]$} [$bterm getName] -> bit]} {
          return [expr {$bit / 32}]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  error "floorplan: no path from in_data to [$inst getName]"
}

# Flip-flops that a net reaches through at most two gates
# Buffers do not count as gates, so placement's buffers leave the result alone.
proc floorplan_flops_behind {net} {
  set flops {}
  set nets [list $net]
  foreach level {0 1 2} {
    set next {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
          dict set flops $inst 1
          continue
        }
        set buffer [[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            if {$buffer} {
              lappend nets [$output getNet]
            } else {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $flops]
}

# Flip-flops that capture the sample port, with the heights of the pins that feed them
# A sample bit's flip-flop keeps the height of its data pin alone, though the
# valid and framing pins reach it too.
proc floorplan_input_flops {} {
  set data {}
  set control {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    set height [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match in_data* [$bterm getName]]} {
      foreach flop [floorplan_flops_behind [$bterm getNet]] {
        dict lappend data $flop $height
      }
    } elseif {[string match in_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      foreach flop [floorplan_flops_behind [$bterm getNet]] {
        dict lappend control $flop $height
      }
    }
  }
  return [dict merge $control $data]
}

# Round a distance to the nearest multiple of a pitch
proc floorplan_snap {distance pitch} {
  return [expr {round(double($distance) / $pitch) * $pitch}]
}

# Sample column slots from south to north as x, y and orientation
# Each pair faces its pins into its channel, lower macro mirrored.
proc floorplan_sample_slots {core_lx core_ly} {
  lassign [floorplan_grid] site_width row_height
  lassign [floorplan_master_size $::floorplan(sample_master)] width height
  set x [expr {$core_lx + [floorplan_snap [floorplan_dbu $::floorplan(west_strip)] $site_width]}]
  set channel [floorplan_dbu $::floorplan(sample_channel)]
  set gap [floorplan_dbu $::floorplan(sample_gap)]
  set bottom 0
  set slots {}
  foreach pair {0 1 2} {
    lappend slots [list $x [expr {$core_ly + [floorplan_snap $bottom $row_height]}] MX]
    set bottom [expr {$bottom + $height + $channel}]
    lappend slots [list $x [expr {$core_ly + [floorplan_snap $bottom $row_height]}] R0]
    set bottom [expr {$bottom + $height + $gap}]
  }
  return $slots
}

# East column slots from south to north, counter pair then span pair
proc floorplan_east_slots {core_lx core_ly core_ux} {
  lassign [floorplan_grid] site_width row_height
  lassign [floorplan_master_size $::floorplan(east_master)] width height
  set x [expr {$core_lx + ($core_ux - $width - $core_lx) / $site_width * $site_width}]
  set bottom 0
  set slots {}
  foreach channel [list $::floorplan(counter_channel) $::floorplan(span_channel)] {
    lappend slots [list $x [expr {$core_ly + [floorplan_snap $bottom $row_height]}] MX]
    set bottom [expr {$bottom + $height + [floorplan_dbu $channel]}]
    lappend slots [list $x [expr {$core_ly + [floorplan_snap $bottom $row_height]}] R0]
    set bottom [expr {$bottom + $height + [floorplan_dbu $::floorplan(east_gap)]}]
  }
  return $slots
}
