# Long-life grade

# Aging and on-chip variation
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Transition limits
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# Fanout limit
# The kit's cells drive at most 8 loads; stated here, the flow's repair holds
# every net to it.
set_max_fanout 8 [current_design]

# Read a layer's minimum width and spacing from the kit's technology LEF
proc long_life_layer_rule {lef layer} {
  set width ""
  set spacing ""
  set inside 0
  foreach line [split $lef "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 1] eq [list LAYER $layer]} {
      set inside 1
    } elseif {!$inside} {
      continue
    } elseif {[lindex $words 0] eq "END"} {
      break
    } elseif {[lindex $words 0] eq "WIDTH" && $width eq ""} {
      set width [lindex $words 1]
    } elseif {[lindex $words 0] eq "SPACING" && $spacing eq ""} {
      set spacing [lindex $words 1]
    } elseif {[lrange $words 0 1] eq {WIDTH 0.00} && $spacing eq ""} {
      # The first row of a spacing table holds the spacing at minimum width
      set spacing [lindex $words 2]
    }
  }
  if {$width eq "" || $spacing eq ""} {
    error "long_life: no width or spacing for $layer in the technology LEF"
  }
  return [list $width $spacing]
}

# Clock trunk rule
# The rule lives in the routing database, so it is made once, in OpenROAD only.
if {[info commands create_ndr] ne "" && [ord::get_db_block] ne "NULL"
    && [[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  set lef_file [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set lef [read $lef_file]
  close $lef_file
  set widths {}
  set spacings {}
  foreach layer {Metal4 Metal5} {
    lassign [long_life_layer_rule $lef $layer] width spacing
    lappend widths $layer [expr {2 * $width}]
    lappend spacings $layer [expr {2 * $spacing}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  puts "long_life: rule clock_trunk with widths $widths and spacings $spacings"
}
