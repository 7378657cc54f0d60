# ECO 1 on release 1.4's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set started [clock seconds]
foreach script {extract.tcl route_setup.tcl eco_sizing.tcl eco_hold.tcl} {
  source [file join $::env(FLOW_SCRIPTS) $script]
}
source [file join [file dirname [info script]] route.tcl]
source [file join $::env(FLOW_SCRIPTS) clock_balance.tcl]
eco1_take_procs [file join $::env(FLOW_SCRIPTS) eco_clock.tcl] {eco_clock_spread eco_clock_report}
package require json


# Find an instance and one of its pins
proc eco1_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc eco1_pin {name pin} {
  set iterm [[eco1_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $name has no pin $pin"
  }
  return $iterm
}

# Name one bit of a register as the netlist escapes it
proc eco1_bit {pattern bit} {
  return [string map [list @ $bit] $pattern]
}

proc eco1_net {name pin} {
  set net [[eco1_pin $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $name/$pin is not connected"
  }
  return $net
}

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

# Take the fill cells out
# They come back in the flow's fill step, after routing.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco1: $fillers fill cells taken out"

# Start the incremental global route
route_setup
global_route -start_incremental

# Name the start netlist's flip-flops that the change reads or rewires
# Synthesis names each flip-flop after its register and the kind of cell it
# mapped to. Those that reset to 1 hold their value inverted.
set ::flops [dict create \
  idle {u_registers.state\[0\]$_DFF_PN1_} \
  main_reset {u_registers.main_reset$_DFFE_PN1N_} \
  req_seen {u_registers.req_sync.q$_DFF_PN1_} \
  res_pass {u_result.res_pass$_DFFE_PN0P_} \
  record_violated {u_result.record_violated$_DFFE_PN0P_}]
proc eco1_flop {key} {
  return [eco1_inst [dict get $::flops $key]]
}

# Inputs of the new logic
# Each is a pin of the start layout, where the new logic taps that pin's net.
set inputs [dict create]
dict set inputs idle_inverted [list [eco1_pin [dict get $flops idle] Q]]
dict set inputs main_reset_inverted [list [eco1_pin [dict get $flops main_reset] Q]]
dict set inputs req_seen_inverted [list [eco1_pin [dict get $flops req_seen] Q]]
dict set inputs req_command [lmap bit {0 1 2} {eco1_pin [eco1_bit {u_ring_node.req_command\[@\]$_DFFE_PP_} $bit] Q}]
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address [eco1_pin [eco1_bit {u_ring_node.frame_body\[@\]$_DFFE_PP_} [expr {64 + $bit}]] Q]
}
dict set inputs req_address $address
set wdata {}
set rdata {}
for {set bit 0} {$bit < 60} {incr bit} {
  lappend wdata [eco1_pin [eco1_bit {u_ring_node.frame_body\[@\]$_DFFE_PP_} $bit] Q]
  lappend rdata [eco1_net [eco1_bit {u_registers.ack_rdata\[@\]$_DFF_P_} $bit] D]
}
dict set inputs req_wdata $wdata
dict set inputs rdata_before $rdata
dict set inputs status_before [lmap bit {0 1} {eco1_net [eco1_bit {u_registers.ack_status\[@\]$_SDFF_PN0_} $bit] D}]
foreach name {col_valid col_rec_last col_error} {
  dict set inputs $name [list [eco1_pin "u_refetch.$name\$_DFF_PN0_" Q]]
}
foreach region {above center below} {
  dict set inputs col_$region [lmap bit [lsearch -all [lrepeat 9 x] x] \
    {eco1_pin [eco1_bit "u_refetch.col_${region}\\\[@\\\]\$_DFF_PN0_" $bit] Q}]
  dict set inputs total_$region [lmap bit [lsearch -all [lrepeat 20 x] x] \
    {eco1_pin [eco1_bit "u_result.total_${region}\\\[@\\\]\$_DFFE_PN0P_" $bit] Q}]
}
dict set inputs pass [list [eco1_pin [dict get $flops res_pass] Q]]

# Make the ALLOW flip-flops
# They take the master of the scan flip-flop that they replace in its chain,
# and the names that synthesis of the patched RTL gives them.
set replaced [eco1_flop record_violated]
set flop_master [$replaced getMaster]
lassign [$replaced getLocation] replaced_x replaced_y
set allow_flops {}
set allow_nets {}
for {set bit 0} {$bit < 60} {incr bit} {
  set flop [odb::dbInst_create $block $flop_master [eco1_bit {u_registers.allow\[@\]$_DFFE_PN0P_} $bit]]
  set net [odb::dbNet_create $block [eco1_bit {u_registers.allow\[@\]} $bit]]
  [$flop findITerm Q] connect $net
  lappend allow_flops $flop
  lappend allow_nets $net
}
dict set inputs allow $allow_nets

# Outputs of the new logic and the pins that they drive
set outputs [dict create]
dict set outputs allow_next [lmap flop $allow_flops {$flop findITerm D}]
set rdata_pins {}
for {set bit 0} {$bit < 60} {incr bit} {
  lappend rdata_pins [eco1_pin [eco1_bit {u_registers.ack_rdata\[@\]$_DFF_P_} $bit] D]
}
dict set outputs rdata_after $rdata_pins
dict set outputs status_after [lmap bit {0 1} {eco1_pin [eco1_bit {u_registers.ack_status\[@\]$_SDFF_PN0_} $bit] D}]
dict set outputs pass_next [list [[eco1_flop res_pass] findITerm D]]

# Note the nets that lose a load, for the sweep of dead gates
set losing {}
foreach pins [dict values $outputs] {
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      lappend losing [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Input pins on a net
proc eco1_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Tap a start net at one of its pins
# A buffer beside the pin drives the new logic, so that the start net's
# driver sees one short load more, however far the new logic lies.
set ::tap_master [[ord::get_db] findMaster $::env(ECO1_TAP_BUFFER)]
set ::tap_cells {}
proc eco1_tap {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco1: [$iterm getName] is not connected"
  }
  # Take the signal behind a buffer where the net already drives eight pins,
  # or else let the tap drive the net's scan input too, in shift alone
  set moved ""
  while {[llength [eco1_loads $net]] >= 8} {
    set behind ""
    foreach load [eco1_loads $net] {
      set cell [sta::find_liberty_cell [[[$load getInst] getMaster] getName]]
      if {$cell ne "NULL" && [$cell is_buffer]} {
        set output [[$load getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [eco1_loads [$output getNet]]] < 8} {
          set behind [$output getNet]
          set iterm $output
          break
        }
      }
    }
    if {$behind eq ""} {
      foreach load [eco1_loads $net] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          set moved $load
        }
      }
      if {$moved eq ""} {
        error "eco1: [$net getName] drives eight pins, and has no buffer with room behind it and no scan input"
      }
      $moved disconnect
      puts "eco1: [$net getName] drives eight pins, so the tap drives [$moved getName] too"
      break
    }
    set net $behind
  }
  set name eco1_tap_[llength $::tap_cells]
  lassign [$iterm getAvgXY] found x y
  set inst [odb::dbInst_create $block $::tap_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$moved ne ""} {
    $moved connect $output
  }
  lappend ::tap_cells $name
  return $output
}

# Add the new logic from its netlist
# Each bit of the netlist is a net: an input port's bit is the start
# layout's net, an output port's bit a new net that drives the pins above,
# and every other bit a new net of its own.
set input_file [open $::env(ECO1_LOGIC)]
set netlist [json::json2dict [read $input_file]]
close $input_file
set module [dict get $netlist modules mte_eco1_logic]
set bit_nets [dict create]
dict for {port entry} [dict get $module ports] {
  set bits [dict get $entry bits]
  if {[dict get $entry direction] eq "input"} {
    set nets [dict get $inputs $port]
    if {[llength $nets] != [llength $bits]} {
      error "eco1: input $port has [llength $bits] bits and [llength $nets] nets"
    }
    foreach bit $bits source $nets {
      if {[string match *dbITerm $source]} {
        set source [eco1_tap $source]
      }
      dict set bit_nets $bit $source
    }
  }
}
dict for {port entry} [dict get $module ports] {
  set bits [dict get $entry bits]
  if {[dict get $entry direction] eq "output"} {
    set pins [dict get $outputs $port]
    if {[llength $pins] != [llength $bits]} {
      error "eco1: output $port has [llength $bits] bits and [llength $pins] pins"
    }
    foreach bit $bits iterm $pins index [lsearch -all [lrepeat [llength $bits] x] x] {
      if {$bit in {0 1 x z}} {
        error "eco1: output $port\[$index\] is a constant"
      }
      if {![dict exists $bit_nets $bit]} {
        dict set bit_nets $bit [odb::dbNet_create $block "eco1_${port}_$index"]
      }
      $iterm connect [dict get $bit_nets $bit]
    }
  }
}
set logic_cells {}
dict for {name cell} [dict get $module cells] {
  set master [[ord::get_db] findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "eco1: no master [dict get $cell type] for $name"
  }
  regsub -all {[^A-Za-z0-9_]} $name _ short
  set inst [odb::dbInst_create $block $master "eco1_logic_[string trimleft $short _]"]
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "eco1: $name/$pin is tied to a constant"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block "eco1_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
  lappend logic_cells $inst
}
puts "eco1: [llength $logic_cells] logic cells and [llength $tap_cells] tap buffers added"

# Put the new flops in the chain of the flop that they replace
# The chain runs from the replaced flop's scan input through the 60 new
# flops, in bit order, to the pin that the replaced flop's output fed.
set chain_in [[$replaced findITerm SCD] getNet]
set scan_enable [[$replaced findITerm SCE] getNet]
set reset [[$replaced findITerm RESET_B] getNet]
set clock [[$replaced findITerm CLK] getNet]
set chain_next {}
foreach iterm [[[$replaced findITerm Q] getNet] getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "eco1: [$replaced getName] feeds [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
$chain_next disconnect
set previous $chain_in
foreach flop $allow_flops net $allow_nets {
  [$flop findITerm SCD] connect $previous
  set previous $net
}
$chain_next connect $previous

# Take the replaced flop out, then every gate that only it or a rewired pin fed
foreach iterm [$replaced getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
    lappend losing $net
  }
}
set removed [list [$replaced getName]]
odb::dbInst_destroy $replaced
while {[llength $losing] > 0} {
  set net [lindex $losing 0]
  set losing [lrange $losing 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
    continue
  }
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs_used
    }
  }
  if {$outputs_used > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
      lappend losing $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco1: [llength $removed] cells removed: $removed"
set removed_file [open $::env(RESULTS_DIR)/eco1_removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file

# Place a new cell at the middle of its pins' nets
proc eco1_place_near {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# Place the gates that drive a start flop beside its input pin
set anchored {}
foreach port {rdata_after status_after pass_next} {
  foreach iterm [dict get $outputs $port] {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set anchored [$inst getName] 1
  }
}

# Place the flops, then the rest of the logic, from the pins already placed
foreach flop $allow_flops {
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm RESET_B] connect $reset
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [concat $allow_flops $logic_cells] {
    if {![dict exists $anchored [$inst getName]]} {
      eco1_place_near $inst
    }
  }
}

# Clock the new flops from new leaf buffers
# The new root buffer hangs on the tree net ECO1_CLOCK_LEVELS_UP buffers
# above the replaced flop, and drives leaf buffers of at most eight flops
# each, grouped by place, so the new flops sit as deep in the tree as the
# replaced one did for two levels up. Every driver on the way to the clock
# port must be a buffer or an inverter, since a clock gate's enable would
# stop the register's writes while the gate is shut.
proc eco1_driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
    error "eco1: clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}
set parent $clock
for {set level 0} {$level < $::env(ECO1_CLOCK_LEVELS_UP)} {incr level} {
  set parent [eco1_driver_input $parent]
}
for {set net $parent} {[llength [$net getBTerms]] == 0} {set net [eco1_driver_input $net]} {}
set parent_loads [llength [eco1_loads $parent]]
if {$parent_loads >= 8} {
  error "eco1: clock net [$parent getName] already drives $parent_loads pins"
}
set buffer_master [[ord::get_db] findMaster $::env(ECO1_CLOCK_BUFFER)]
set clock_cells {}
proc eco1_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}
set sorted [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $allow_flops]
set groups {}
for {set index 0} {$index < [llength $sorted]} {incr index 8} {
  lappend groups [lrange $sorted $index [expr {$index + 7}]]
}
set middle_x 0
set middle_y 0
foreach flop $allow_flops {
  lassign [$flop getLocation] x y
  incr middle_x $x
  incr middle_y $y
}
set middle_x [expr {$middle_x / [llength $allow_flops]}]
set middle_y [expr {$middle_y / [llength $allow_flops]}]
set trunk [eco1_buffer $buffer_master eco1_clock_root $parent $middle_x $middle_y]
lappend clock_cells eco1_clock_root
foreach group $groups index [lsearch -all $groups *] {
  set x 0
  set y 0
  foreach flop $group {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set leaf [eco1_buffer $buffer_master eco1_clock_leaf_$index $trunk \
    [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  lappend clock_cells eco1_clock_leaf_$index
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf
  }
}
puts "eco1: [llength $clock_cells] clock buffers from [$parent getName] for [llength $groups] groups"

# Split a new net's loads into groups of at most eight by place
# Each group takes a buffer at its middle, and the net drives the buffers,
# split again while it drives more than eight.
proc eco1_split_net {net master prefix} {
  set block [ord::get_db_block]
  set loads [eco1_loads $net]
  if {[llength $loads] <= 8} {
    return {}
  }
  set loads [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $loads]
  set made {}
  for {set index 0} {$index < [llength $loads]} {incr index 8} {
    set group [lrange $loads $index [expr {$index + 7}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name ${prefix}_[llength $made]
    set output [eco1_buffer $master $name $net [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    $output setSigType [$net getSigType]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    lappend made $name
  }
  return [concat $made [eco1_split_net $net $master ${prefix}_up]]
}

# Buffer the reset and scan enable of the new flops
# Each hangs on one new buffer on the replaced flop's net, in its free pin.
set tree_master [[ord::get_db] findMaster $::env(ECO1_TREE_BUFFER)]
set tree_cells {}
foreach {pin source} [list RESET_B $reset SCE $scan_enable] {
  set root_name eco1_[string tolower $pin]
  set root [eco1_buffer $tree_master $root_name $source $middle_x $middle_y]
  $root setSigType SIGNAL
  lappend tree_cells $root_name
  foreach flop $allow_flops {
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect $root
  }
  lappend tree_cells {*}[eco1_split_net $root $tree_master $root_name]
}

# Split the new logic's nets that drive more than eight pins
# A buffer at the middle of the loads drives the groups' buffers, so that
# the small gate that drives the net sees one load.
foreach net [$block getNets] {
  if {[dict exists $before_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [eco1_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set name eco1_fanout_[$net getId]
  set output [eco1_buffer $tree_master $name $net [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  $output setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend tree_cells $name {*}[eco1_split_net $output $tree_master $name]
}
puts "eco1: [llength $tree_cells] buffers for reset, scan enable and fanout"

# Make ECO 2's edit too
source [file join [file dirname [info script]] .. eco2 abort.tcl]
puts "eco1: ECO 2 made [eco2_abort_repair eco2]"

# Size up the new cells that drive a new net over a limit
# Every start net is skipped, so only the new cells change.
estimate_parasitics -placement
set skipped {}
foreach name [dict keys $before_nets] {
  dict set skipped $name 1
}
lassign [eco_size_up [eco_changed_nets $before_nets] $skipped] sized steps left_changed left_other
puts "eco1: $sized new cells sized up by $steps steps; $left_changed new and $left_other start nets still over a limit"

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr added
  } elseif {[dict get $before_insts $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    error "eco1: start cell $name moved or changed its master"
  }
}
puts "eco1: $added cells added, [llength $removed] removed"

# Hold cells at the new endpoints under the margin
estimate_parasitics -placement
set loads [eco_hold_loads $::env(ECO_ROUTED_HOLD_MARGIN)]
set hold_cells {}
foreach iterm $loads {
  if {![dict exists $before_insts [[$iterm getInst] getName]] || [[$iterm getNet] getName] ni [dict keys $before_nets]} {
    lappend hold_cells $iterm
  }
}
if {[llength $hold_cells] > 0} {
  set made [eco_hold_cells $hold_cells $::env(ECO_HOLD_CELL) eco1_hold_]
  puts "eco1: [llength $made] delay cells at new hold endpoints: $made"
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match eco1_hold_* [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route the changed nets
eco1_route_changed $before_nets eco1

# Write the chains with the new flops in place of the replaced one
# Each line gives the chain, the order, the clock, the edge and the flop.
set input [open $::env(RESULTS_DIR)/eco1_start_chains.txt]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $::env(RESULTS_DIR)/scan_chains.txt w]
set replaced_chain ""
foreach line $lines {
  set fields [split $line " "]
  lassign $fields chain order chain_clock edge name
  if {[string match #* $line]} {
    puts $output $line
  } elseif {$name eq [lindex $removed 0]} {
    set replaced_chain $chain
    foreach flop $allow_flops index [lsearch -all $allow_flops *] {
      puts $output [join [list $chain [expr {$order + $index}] $chain_clock $edge [$flop getName]] " "]
    }
  } elseif {$chain eq $replaced_chain} {
    puts $output [join [list $chain [expr {$order + [llength $allow_flops] - 1}] $chain_clock $edge $name] " "]
  } else {
    puts $output $line
  }
}
close $output
if {$replaced_chain eq ""} {
  error "eco1: [lindex $removed 0] is in no chain"
}
puts "eco1: chain $replaced_chain takes [llength $allow_flops] flops in place of [lindex $removed 0]"

# Write the database and its parasitics for the repair rounds
write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_corners 5_2_route_eco1 $::env(RESULTS_DIR)
set stem_file [open $::env(RESULTS_DIR)/5_2_route_spef.txt w]
puts $stem_file 5_2_route_eco1
close $stem_file
eco_report "after the change"
eco_clock_report "after the change"
puts [format "eco1: took %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
