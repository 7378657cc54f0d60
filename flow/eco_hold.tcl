# Hold cells after the new routes

# Find the load pins that take a delay cell
# An endpoint under the margin takes the cell at its own pin. An endpoint on
# a macro pin takes it at the input of the buffer that drives the pin, so
# that the macro pin's net keeps its wires: the router stops on the
# off-track stubs at SRAM pins when it reads them back (DRT-1010).
proc eco_hold_loads {margin} {
  set loads {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [$path_end pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[$pin is_top_level_port]} {
      puts [format "eco: hold %.3f ns at port %s, no delay cell" $slack [get_full_name $pin]]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
      if {[llength $inputs] == 1 && $cell ne "NULL" && [$cell is_buffer]} {
        set iterm [lindex $inputs 0]
      }
    }
    puts [format "eco: hold %.3f ns at %s, delay cell at %s" $slack [get_full_name $pin] [$iterm getName]]
    dict set loads [$iterm getName] $iterm
  }
  return [dict values $loads]
}

# Put a delay cell in front of each load pin, beside it
proc eco_hold_cells {loads cell {prefix eco_hold_}} {
  set made {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set name $prefix[llength $made]
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [$iterm getName]]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    lappend made [[[[$iterm getNet] getFirstOutput] getInst] getName]
  }
  return $made
}
