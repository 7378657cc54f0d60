# Clock padding cells

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set folder build/padding_cells
file mkdir $folder
set report_file $folder/padding_cells.rpt
set report [open $report_file w]

set candidates {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_buf_8 sg13g2_buf_16
}
set trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set fine_cell sg13g2_buf_1
set drivers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set probes {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set load_counts {1 2 4 8}
set wire_lengths {50 150 300 star}
set ahead_cell sg13g2_dlygate4sd1_1
set pad_cell sg13g2_buf_8
set tree_cell sg13g2_buf_8
set targets {0.3 1.0}
set cases {{1 50} {8 150} {8 star}}
set flop sg13g2_sdfrbpq_1
set period 8.533
set stages 8
set measured 4
set hop_length 5
set limit_clock_slew 0.5
set limit_pin_slew 0.150

# Choose drivers for two thirds of the sign-off clock pin slew
# Real routes to a group's roots run longer than one estimated wire, and the
# roots may be clock gates or leaf buffers with more input capacitance.
set design_pin_slew 0.100

proc say {text} {
  puts "padding_cells: $text"
  puts $::report $text
}

# Read the kit
define_corners slow typ fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
say "Liberty read at slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C"

# Take the wire figures from the project's layer parasitics
# The file ends by reading the long-life constraints, which need a design,
# so only its figures are taken here and the constraints are read later.
set layer_file [open flow/layer_rc.tcl]
set layer_text [read $layer_file]
close $layer_file
foreach name {layer_rc clock_rc corner_scale} {
  if {![regexp "set $name \{(\[^\}\]*)\}" $layer_text match value]} {
    error "padding_cells: no $name in flow/layer_rc.tcl"
  }
  set $name [string trim $value]
}
set index [lsearch -exact $layer_rc Metal2]
if {$index < 0} {
  error "padding_cells: no Metal2 in flow/layer_rc.tcl"
}
lassign [lrange $layer_rc $index+1 $index+2] hop_resistance hop_capacitance
lassign $clock_rc wire_resistance wire_capacitance

# Take the reach of a group's roots from the flow settings
set config_file [open flow/config.mk]
set config_text [read $config_file]
close $config_file
if {![regexp -line {^export CLOCK_PAD_REACH = (\d+)} $config_text match reach]} {
  error "padding_cells: no CLOCK_PAD_REACH in flow/config.mk"
}
say [format "hops: %g um of Metal2, %.4g kohm/um, %.4g pF/um" $hop_length $hop_resistance $hop_capacitance]
say [format "driver wires: clock wire estimate, %.4g kohm/um, %.4g pF/um" $wire_resistance $wire_capacitance]
say "capacitance scale by corner: $corner_scale"
say "star wires: a branch of $reach um to each flop, CLOCK_PAD_REACH"

# Netlist helpers
# A stage drives the next one through a hop, and a last stage drives its
# flops through a wire or a star of branches.
proc short {cell} {
  string map {sg13g2_ "" dlygate4 dly} $cell
}

proc start_netlist {} {
  set ::lines {}
  set ::nets {}
}

proc add_chain {prefix cells} {
  set previous clk
  set previous_pin ""
  set stage 0
  foreach cell $cells {
    set name ${prefix}_$stage
    lappend ::lines "  wire ${name}_x;" "  $cell $name (.A($previous), .X(${name}_x));"
    if {$previous_pin ne ""} {
      lappend ::nets [list $previous $previous_pin [list $name:A] $::hop_length]
    }
    set previous ${name}_x
    set previous_pin $name:X
    incr stage
  }
  return [list $previous $previous_pin]
}

proc add_flops {prefix output count length} {
  lassign $output net pin
  set loads {}
  for {set index 0} {$index < $count} {incr index} {
    lappend ::lines "  $::flop ${prefix}_f$index (.CLK($net));"
    lappend loads ${prefix}_f$index:CLK
  }
  lappend ::nets [list $net $pin $loads $length]
}

# Write a SPEF for each corner
# A hop is one segment of Metal2, a wire five segments of the placement
# estimate for clock wires. A star gives each flop a branch of its own from
# the driver, as roots spread around the middle where their chain stands.
proc write_spef {file scale} {
  set spef [open $file w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"padding_cells\"\n*DATE \"\"\n*VENDOR \"\""
  puts $spef "*PROGRAM \"padding_cells.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :"
  puts $spef "*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  foreach net $::nets {
    lassign $net name driver loads length
    if {$length eq "star"} {
      set branches [lmap load $loads {list $load $::reach}]
    } else {
      set branches [list [list $loads $length]]
    }
    set caps {}
    set resistors [list [list $driver $name:0 0]]
    set total 0.0
    set index 0
    foreach branch $branches {
      lassign $branch ends length
      if {$length <= $::hop_length} {
        set segments 1
        set resistance [expr {$::hop_resistance * $length}]
        set capacitance [expr {$::hop_capacitance * $length * $scale}]
      } else {
        set segments 5
        set resistance [expr {$::wire_resistance * $length}]
        set capacitance [expr {$::wire_capacitance * $length * $scale}]
      }
      set total [expr {$total + $capacitance}]
      set piece_r [expr {$resistance / $segments}]
      set piece_c [expr {$capacitance / $segments}]
      set previous $name:0
      dict set caps $previous [expr {([dict exists $caps $previous] ? [dict get $caps $previous] : 0.0) + $piece_c / 2}]
      for {set node 1} {$node <= $segments} {incr node} {
        set current $name:[incr index]
        dict set caps $current [expr {$node == $segments ? $piece_c / 2 : $piece_c}]
        lappend resistors [list $previous $current $piece_r]
        set previous $current
      }
      foreach end $ends {
        lappend resistors [list $previous $end 0]
      }
    }
    puts $spef "*D_NET $name [format %.6g $total]\n*CONN\n*I $driver O"
    foreach load $loads {
      puts $spef "*I $load I"
    }
    puts $spef "*CAP"
    set index 0
    dict for {node cap} $caps {
      puts $spef "[incr index] $node [format %.6g $cap]"
    }
    puts $spef "*RES"
    set index 0
    foreach resistor $resistors {
      lassign $resistor from to ohms
      puts $spef "[incr index] $from $to [format %.6g $ohms]"
    }
    puts $spef "*END\n"
  }
  close $spef
}

# Link a netlist with its parasitics and constraints
# The clock marks every chain net as a clock net, two transitions a period.
proc load_netlist {top} {
  set file $::folder/$top.v
  set netlist [open $file w]
  puts $netlist "// Scratch netlist written by scripts/padding_cells.tcl\nmodule $top (clk);\n  input clk;"
  puts $netlist [join $::lines "\n"]
  puts $netlist "endmodule"
  close $netlist
  read_verilog $file
  link_design $top
  foreach corner {slow typ fast} {
    write_spef $::folder/${top}_$corner.spef [dict get $::corner_scale $corner]
    read_spef -corner $corner $::folder/${top}_$corner.spef
  }
  create_clock -name clk -period $::period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_transition 0.1 [get_ports clk]
  source constraints/long_life.tcl
  sta::worst_slack_cmd max
  say "netlist $file with [llength $::nets] nets, a SPEF for each corner, clock $::period ns,\
    derates and limits from constraints/long_life.tcl"
}

# Late arrival at a pin in one corner
proc arrival {pin corner edge} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk \[\\^v\] \\(clock prop\\)" [$path tag]]} {
      set value [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "padding_cells: no $corner $edge arrival at $pin"
  }
  return $latest
}

# Late slew at a pin in one corner, the worse edge
proc slew {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 5]
    if {![string is double -strict $value]} {
      error "padding_cells: unreadable $corner slew '$value' at $pin"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Delay from one pin to another on the rising clock edge, or the falling one
proc delay {from to corner {edge rise}} {
  expr {[arrival $to $corner $edge] - [arrival $from $corner $edge]}
}

# Power of instances at typical, in uW
proc power {names} {
  set sums {0.0 0.0 0.0 0.0}
  foreach name $names {
    set values [sta::instance_power [get_cells $name] [sta::find_scene typ]]
    set sums [lmap sum $sums value [lrange $values 0 3] {expr {$sum + $value * 1e6}}]
  }
  return $sums
}

# Build the chains and driver tests
# Each candidate stands in a chain of its own copies. Each driver test has
# trim stages ahead of the driver, so that the driver's input slew and the
# load it puts on the stage ahead are those of a padding chain.
start_netlist
foreach cell $candidates {
  add_chain [short $cell] [lrepeat $stages $cell]
}
foreach driver [concat $drivers $probes] {
  foreach count $load_counts {
    foreach length $wire_lengths {
      set test [short $driver]_n${count}_w$length
      add_flops $test [add_chain $test [list $ahead_cell $ahead_cell $ahead_cell $driver]] $count $length
    }
  }
}
load_netlist padding_cells

# Measure each candidate in the middle of its chain
say ""
say "Candidate cells, stage $measured of $stages, each driving the next through $hop_length um"
say "delays late at slow with the derates, ratio fast/slow of the rising delay, slews the worse edge, power at typ"
say [format "%-22s %8s %8s %8s %6s %9s %8s %7s %7s %8s %8s %9s" cell rise_ns fall_ns fast_ns ratio \
  slew_slow slew_typ int_uW sw_uW leak_uW total_uW uW_per_ps]
set cell_figures {}
foreach cell $candidates {
  set name [short $cell]_$measured
  set next [short $cell]_[expr {$measured + 1}]
  set rise [delay $name/A $next/A slow rise]
  set fall [delay $name/A $next/A slow fall]
  set fast [delay $name/A $next/A fast rise]
  set slow_slew [slew $next/A slow]
  set typ_slew [slew $next/A typ]
  lassign [power $name] internal switching leakage total
  set per_ps [expr {$total / ($rise * 1000.0)}]
  dict set cell_figures $cell [list $rise $fast $total]
  say [format "%-22s %8.4f %8.4f %8.4f %6.3f %9.4f %8.4f %7.3f %7.3f %8.5f %8.3f %9.4f" $cell $rise $fall $fast \
    [expr {$fast / $rise}] $slow_slew $typ_slew $internal $switching $leakage $total $per_ps]
  if {$slow_slew > $limit_clock_slew} {
    say "  $cell breaks the $limit_clock_slew ns clock-path transition limit in a chain"
  }
}

# Read the loads' input capacitance
say ""
foreach cell [concat $candidates $flop] {
  set port [expr {$cell eq $flop ? "CLK" : "A"}]
  set pin [lindex [get_lib_pins -quiet */$cell/$port] 0]
  if {$pin eq ""} {
    error "padding_cells: no pin $cell/$port in the Liberty"
  }
  dict set input_caps $cell [get_property $pin capacitance]
}
say "input capacitance, pF: [join [lmap {cell cap} $input_caps {format "%s %s" [short $cell] $cap}] {, }]"

# Measure each driver on its flops
# The driver's delay runs from its input to the flops' clock pins, and the
# extra is what its input adds to the stage ahead over that stage's own step.
say ""
say "Drivers behind [short $ahead_cell], on N $flop clock pins at the far end of a wire,\
  and delay cells as drivers for comparison"
say [format "%-14s %3s %6s %8s %8s %9s %9s %9s %8s %s" driver N wire_um delay_ns extra_ns slew_slow \
  pin_slow pin_typ power_uW verdict]
set driver_figures {}
foreach count $load_counts {
  foreach length $wire_lengths {
    foreach driver [concat $drivers $probes] {
      set test [short $driver]_n${count}_w$length
      set step [delay ${test}_1/A ${test}_2/A slow]
      set extra [expr {[delay ${test}_2/A ${test}_3/A slow] - $step}]
      set cost [delay ${test}_3/A ${test}_f0/CLK slow]
      set out_slew [slew ${test}_3/X slow]
      set pin_slow 0.0
      set pin_typ 0.0
      for {set index 0} {$index < $count} {incr index} {
        set pin_slow [expr {max($pin_slow, [slew ${test}_f$index/CLK slow])}]
        set pin_typ [expr {max($pin_typ, [slew ${test}_f$index/CLK typ])}]
      }
      set total [lindex [power ${test}_3] 3]
      set holds [expr {$out_slew <= $limit_clock_slew && $pin_slow <= $limit_clock_slew && $pin_typ <= $limit_pin_slew}]
      dict set driver_figures $count $length $driver [list $cost $extra $pin_typ $total $holds]
      say [format "%-14s %3d %6s %8.4f %8.4f %9.4f %9.4f %9.4f %8.3f %s" $driver $count $length $cost $extra \
        $out_slew $pin_slow $pin_typ $total [expr {$holds ? "holds" : "breaks"}]]
    }
  }
}

# Pick the smallest driver that holds the limits
say ""
say "Smallest buffer that holds $limit_clock_slew ns at slow and $design_pin_slew ns at the clock pins at typ"
say [format "%3s %6s %-14s %8s %8s %8s %9s %8s" N wire_um driver delay_ns extra_ns first_ns pin_typ power_uW]
set chosen {}
foreach count $load_counts {
  foreach length $wire_lengths {
    dict set chosen $count $length ""
    foreach driver $drivers {
      lassign [dict get $driver_figures $count $length $driver] cost extra pin_typ total holds
      if {$holds && $pin_typ <= $design_pin_slew} {
        dict set chosen $count $length $driver
        say [format "%3d %6s %-14s %8.4f %8.4f %8.4f %9.4f %8.3f" $count $length $driver $cost $extra \
          [expr {$cost + $extra}] $pin_typ $total]
        break
      }
    }
    if {[dict get $chosen $count $length] eq ""} {
      say [format "%3d %6s %-14s" $count $length none]
    }
  }
}

# Compare trim power with buf_8 pads
# A padding of a given delay takes whole stages, so its power is the stage
# count times the stage power, the count rounded up.
say ""
say "Trim stages of one cell against buf_8 pads for a delay, stages rounded up"
say [format "%-22s %6s %6s %8s %8s %8s %8s" cell pad_ns stages slow_ns power_uW pads_8 pads_uW]
lassign [dict get $cell_figures $pad_cell] pad_step pad_fast pad_power
foreach target $targets {
  set pad_count [expr {int(ceil($target / $pad_step - 1e-9))}]
  foreach cell $candidates {
    lassign [dict get $cell_figures $cell] step fast total
    set count [expr {int(ceil($target / $step - 1e-9))}]
    say [format "%-22s %6.2f %6d %8.3f %8.2f %8d %8.2f" $cell $target $count [expr {$count * $step}] \
      [expr {$count * $total}] $pad_count [expr {$pad_count * $pad_power}]]
  }
}

# Compose trim stages for a delay
# Of the mixes that come within half a fine step of the delay, the one of
# least power wins, or else the closest mix. The coarse cell takes any
# count, the others up to three.
proc compose {delay} {
  lassign $::trim_cells coarse
  set coarse_step [lindex [dict get $::cell_figures $coarse] 0]
  set half [expr {[lindex [dict get $::cell_figures $::fine_cell] 0] / 2.0}]
  set best ""
  set mixes {{}}
  foreach cell $::trim_cells {
    set most [expr {$cell eq $coarse ? int(ceil($delay / $coarse_step)) : 3}]
    set grown {}
    foreach mix $mixes {
      for {set count 0} {$count <= $most} {incr count} {
        lappend grown [concat $mix [lrepeat $count $cell]]
      }
    }
    set mixes $grown
  }
  foreach mix $mixes {
    set sum 0.0
    set power 0.0
    foreach cell $mix {
      lassign [dict get $::cell_figures $cell] step fast total
      set sum [expr {$sum + $step}]
      set power [expr {$power + $total}]
    }
    set error [expr {abs($sum - $delay)}]
    set score [expr {$error <= $half ? $power : 1e6 + $error}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $mix]
    }
  }
  return [lindex $best 1]
}

# Build whole paddings for the same delays
# Today's padding is a chain of buf_8 pads whose last pad drives the roots.
# The new one is trim stages composed for the delay, less its driver's first
# cost, ending in the chosen driver. Both stand behind a tree buffer, so that
# their first stage sees a tree net's slew. A last stage's cost depends on
# the stage ahead of it, so a second round aims each padding again by how far
# the first round's measure lay from the sum of its figures.
set aims {}
foreach target $targets {
  foreach case $cases {
    foreach kind {pads trims} {
      dict set aims $target $case $kind $target
    }
  }
}
proc step_sum {cells} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [lindex [dict get $::cell_figures $cell] 0]}]
  }
  return $sum
}
foreach round {1 2} {
  start_netlist
  set paddings {}
  foreach target $targets {
    foreach case $cases {
      lassign $case count length
      set driver [dict get $chosen $count $length]
      lassign [dict get $driver_figures $count $length $pad_cell] pad_cost pad_extra
      set aim [dict get $aims $target $case pads]
      set pad_count [expr {max(1, int(round(($aim - $pad_cost - $pad_extra) / $pad_step)) + 1)}]
      set pad_sum [expr {($pad_count - 1) * $pad_step + $pad_cost + $pad_extra}]
      lassign [dict get $driver_figures $count $length $driver] cost extra
      set trims [compose [expr {[dict get $aims $target $case trims] - $cost - $extra}]]
      set trim_sum [expr {[step_sum $trims] + $cost + $extra}]
      foreach {kind cells sum} [list pads [lrepeat $pad_count $pad_cell] $pad_sum \
          trims [concat $trims $driver] $trim_sum] {
        set prefix ${kind}_[string map {. p} $target]_n${count}_w$length
        add_flops $prefix [add_chain $prefix [concat $tree_cell $cells]] $count $length
        lappend paddings [list $target $case $kind $prefix $cells $sum]
      }
    }
  }
  say ""
  load_netlist padding_chains_$round
  if {$round == 2} {
    break
  }
  foreach padding $paddings {
    lassign $padding target case kind prefix cells sum
    set measure [delay ${prefix}_1/A ${prefix}_f0/CLK slow]
    dict set aims $target $case $kind [expr {$target + $sum - $measure}]
    say [format "round 1: %s at %.4f ns against %.4f ns from its figures, for %.2f ns" $prefix $measure $sum $target]
  }
}

# Measure each padding from its input to its flops
# The own power leaves out the switching of the roots' wire and pins, which
# the tree pays without padding too.
say ""
say "Whole paddings from the chain's input to N flops' clock pins, late at slow, ratio fast/slow, power at typ"
say [format "%6s %3s %6s %-6s %8s %8s %6s %9s %9s %8s %8s  %s" pad_ns N wire_um kind slow_ns fast_ns ratio \
  worst_slew pin_typ power_uW own_uW cells]
set broken 0
foreach padding $paddings {
  lassign $padding target case kind prefix cells sum
  lassign $case count length
  set last [llength $cells]
  set slow [delay ${prefix}_1/A ${prefix}_f0/CLK slow]
  set fast [delay ${prefix}_1/A ${prefix}_f0/CLK fast]
  set worst 0.0
  for {set stage 2} {$stage <= $last} {incr stage} {
    set worst [expr {max($worst, [slew ${prefix}_$stage/A slow])}]
  }
  set pin_typ 0.0
  for {set index 0} {$index < $count} {incr index} {
    set worst [expr {max($worst, [slew ${prefix}_f$index/CLK slow])}]
    set pin_typ [expr {max($pin_typ, [slew ${prefix}_f$index/CLK typ])}]
  }
  set names {}
  for {set stage 1} {$stage <= $last} {incr stage} {
    lappend names ${prefix}_$stage
  }
  set total [lindex [power $names] 3]
  set own [expr {$total - [lindex [power ${prefix}_$last] 1]}]
  set counts {}
  foreach cell $cells {
    dict incr counts [short $cell]
  }
  say [format "%6.2f %3d %6s %-6s %8.4f %8.4f %6.3f %9.4f %9.4f %8.2f %8.2f  %s" $target $count $length $kind \
    $slow $fast [expr {$fast / $slow}] $worst $pin_typ $total $own [join [lmap {cell number} $counts {
      expr {"$number $cell"}}] ", "]]
  if {$worst > $limit_clock_slew || $pin_typ > $limit_pin_slew} {
    say "  $prefix breaks a slew limit"
    if {$kind eq "trims"} {
      incr broken
    }
  }
}
close $report
puts "padding_cells: report $report_file"
if {$broken > 0} {
  error "padding_cells: $broken composed paddings break a slew limit"
}
