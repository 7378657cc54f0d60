# Global routing setup

# Set the layers and their capacity, and swap the SRAMs' abstracts
# The global router blocks Metal5 wherever a macro obstructs Metal4, and the
# SRAMs obstruct Metal4 in strips across their whole width. While it routes,
# each SRAM takes a run-time copy of its abstract without those strips, and
# the share of Metal4 that the strips and the supply pins take, with a
# margin, is taken out of the capacity instead.
proc route_setup {} {
  set block [ord::get_db_block]

  # Keep Metal2 and Metal3 light, which shortens detailed routing
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  set ::route_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $::route_masters $name]} {
      set source [lsearch -inline $::env(ADDITIONAL_LEFS) */$name.lef]
      set lef_file [open $source]
      set lef [read $lef_file]
      close $lef_file

      # Drop the Metal4 part of the obstructions
      regexp -indices {\n  OBS\n.*?\n  END\n} $lef span
      regsub -all {\n    LAYER Metal4[^\n]*(\n      [^\n]*)*} [string range $lef {*}$span] "" trimmed
      set copy [file join $::env(OBJECTS_DIR) route_$name.lef]
      set copy_file [open $copy w]
      puts -nonewline $copy_file [string replace $lef {*}$span $trimmed]
      close $copy_file
      read_lef -library $copy
      dict set ::route_masters $name [list $master [[[ord::get_db] findLib route_$name] findMaster $name]]

      # Measure the share of the macro that its strips and supply pins take on Metal4
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      set strips 0.0
      foreach box $boxes {
        if {[[$box getTechLayer] getName] eq "Metal4"} {
          set strips [expr {$strips + double([$box getDX]) * [$box getDY]}]
        }
      }
      dict set shares $name [expr {min(1.0, $strips / ([$master getWidth] * double([$master getHeight])) \
        + $::env(ROUTING_MACRO_MARGIN))}]
      puts [format "route_setup: %s keeps %.0f%% of Metal4 for routing" $name \
        [expr {100 * (1 - [dict get $shares $name])}]]
    }
    $inst swapMaster [lindex [dict get $::route_masters $name] 1]

    # Take Metal4 out beyond the top and bottom edges too
    # The supply pins reach the edges, where the detailed router met them in
    # global cells that lie partly over the macro.
    set box [$inst getBBox]
    set edge $::env(ROUTING_MACRO_EDGE)
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $edge}] [ord::dbu_to_microns [$box xMax]] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $edge}]] -layer Metal4 -adjustment [dict get $shares $name]
  }
  puts "route_setup: [dict size $::route_masters] macro abstracts without Metal4 obstructions for routing"
}

# Give the SRAMs their own abstracts back
proc route_restore {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::route_masters $name]} {
      $inst swapMaster [lindex [dict get $::route_masters $name] 0]
    }
  }
  foreach name [dict keys $::route_masters] {
    odb::dbLib_destroy [[ord::get_db] findLib route_$name]
  }
  set ::route_masters {}
  puts "route_setup: SRAMs back on their own abstracts"
}
