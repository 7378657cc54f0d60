# Clock tree balance and timing repair

source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Split tree nets over the fanout limit
# The tree builder leaves the roots of some small trees with 16 loads, over
# the kit's limit of 8. The loads of such a net are split by position into
# runs of at most 8, each behind a new buffer of the driver's kind.
proc split_tree_fanout {} {
  set block [ord::get_db_block]
  set limit $::env(CTS_CLUSTER_SIZE)
  set count 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set runs [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $runs))}]
    set loads [lsort -integer -index 0 $loads]
    for {set run 0} {$run < $runs} {incr run} {
      set members [lrange $loads [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set name clkbuf_split_[incr ::split_index]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $output
        }
      }
      incr count
    }
  }
  detailed_placement
  puts "post_cts: $count buffers split tree nets over $limit loads"
}

# Hang each SRAM read clock pin on its capture gate's branch
lassign [local_read_branches $::env(CLOCK_LOCAL_BUFFER)] made removed
puts "post_cts: $made SRAM read clock pins share a buffer with their capture gates; $removed tree buffers left without loads removed"
split_tree_fanout

# Route the design for the balance
# Clock wires detour around the SRAMs, which only routes show, so the groups
# are measured on global routes.
route_setup
global_route -congestion_iterations $::env(CLOCK_BALANCE_ROUTE_ITERATIONS) -allow_congestion
estimate_parasitics -global_routing

# Balance both clocks
balance_clock clk {clk_branch_west clk_branch_middle clk_branch_east clk_branch_strip_1 clk_branch_strip_2
  clk_branch_strip_3}
balance_clock ring_clk {ring_clk_branch_node}
trim_clock clk $::env(CLOCK_TRIM_ROUNDS)
aim_read_pins clk $::env(CLOCK_TRIM_ROUNDS)
trim_clock ring_clk $::env(CLOCK_TRIM_ROUNDS)

# Read the constraints again with the built tree
# Port budgets count from the mean clock arrival, which the constraints
# measure only once the tree is built.
route_restore
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

# Repair setup and hold at both corners
# The timing repair stops on global routes once the constraints have been
# read again, so it runs on placement estimates here, and the global routing
# step repairs again on its own routes.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set timing_stage cts
source [file join [file dirname [info script]] stage_timing.tcl]
