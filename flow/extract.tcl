# Extraction of routed wires

# Extract once at nominal and read a SPEF for each corner
# The kit's rules are nominal only, so each corner's SPEF scales their
# capacitance. The cuts take their own resistance for the extraction only, and
# get back what the database held, so that no database written later keeps it.
proc extract_corners {stem folder} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {layer ohms} $::env(EXTRACTION_CUT_RESISTANCES) {
    dict set kept $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }

  set nominal $folder/${stem}.spef
  write_spef $nominal
  set input [open $nominal]
  set spef [read $input]
  close $input
  foreach corner $::env(CORNERS) {
    set scale $::env(EXTRACTION_[string toupper $corner]_CAP_SCALE)
    set scaled $spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
      error "extract: no capacitance unit line in $nominal"
    }
    set output [open $folder/${stem}_$corner.spef w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $corner $folder/${stem}_$corner.spef
  }
}

# Report the slack at the slow and fast corners and the limit violations at each
proc eco_report {when} {
  set figures {}
  foreach {scene side} {slow max fast min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  }
  puts [format "eco: %s: slow setup WNS %.3f ns, TNS %.3f ns; fast hold WNS %.3f ns, TNS %.3f ns" $when {*}$figures]
  foreach corner $::env(CORNERS) {
    set report $::env(REPORTS_DIR)/eco_limits_$corner.rpt
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 -scenes $corner > $report
    set counts {slew 0 capacitance 0}
    set kind ""
    set input [open $report]
    foreach line [split [read $input] \n] {
      if {[regexp {^max (slew|capacitance)} $line -> section]} {
        set kind $section
      } elseif {$kind ne "" && [string match *VIOLATED* $line]} {
        dict incr counts $kind
      }
    }
    close $input
    puts [format "eco: %s: %s corner, %d slew and %d capacitance violations" $when $corner \
      [dict get $counts slew] [dict get $counts capacitance]]
  }
}

# Describe each wire by its shapes, length and path data
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 0 {}}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes 0
  set length 0
  set previous {}
  set data {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set previous {}
        lappend data P [[$decoder getLayer] getName]
      } $odb::dbWireDecoder_JUNCTION {
        set previous [lrange [$decoder getPoint] 0 1]
        lappend data J [[$decoder getLayer] getName] {*}$previous
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2 && $point ne $previous} {
          incr shapes
          incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
        lappend data {*}$point
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        incr shapes
        lappend data V [[$decoder getLayer] getName]
      } $odb::dbWireDecoder_RECT {
        incr shapes
        lappend data R
      }
  }
  return [list $shapes [ord::dbu_to_microns $length] $data]
}
