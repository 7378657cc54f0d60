# Tie cell sharing

# Let one tie cell drive up to a fanout limit of loads within a bin
# The flow gives every tied pin a tie cell of its own, which is most of the
# placed cells where every flip-flop has a reset pin. Loads in one square bin
# share a tie, so no tie net runs further than the bin's diagonal.
proc tie_share {cell port bin fanout} {
  set block [ord::get_db_block]
  set bin [floorplan_dbu $bin]
  set ties {}
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $load $x $y]
    }
  }

  # Hang each bin's loads on the first tie of each group
  set kept {}
  dict for {key loads} $bins {
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set keeper_net [[lindex $group 0 0] getNet]
      set keeper [[$keeper_net getFirstOutput] getInst]
      foreach load $group {
        set load [lindex $load 0]
        if {[$load getNet] ne $keeper_net} {
          $load disconnect
          $load connect $keeper_net
        }
      }
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      $keeper setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      dict set kept [$keeper getName] 1
    }
  }

  # Remove the ties left without loads
  set removed 0
  foreach inst $ties {
    if {[dict exists $kept [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts [format "tie_share: %s: %d ties, %d loads, %d ties removed, %d kept" $cell [llength $ties] \
    [tcl::mathop::+ 0 {*}[lmap {key loads} $bins {llength $loads}]] $removed [dict size $kept]]
}

source [file join [file dirname [info script]] dimensions.tcl]
foreach {cell port} $::env(TIE_SHARE_CELLS) {
  tie_share $cell $port $::env(TIE_SHARE_BIN) $::env(TIE_SHARE_FANOUT)
}
