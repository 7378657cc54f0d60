# Timing model at one corner

set corner $::env(VIEWS_CORNER)
set folder $::env(VIEWS_DIR)
set tables $::env(VIEWS_TABLES)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]

# Read the long-life derates
# write_timing_model leaves set_timing_derate out of its tables, and one Liberty
# table serves both early and late analysis. The model therefore takes its
# output delays from nominal views, which the top derates, and its setup and
# hold tables from derated views: cell delays derated in the Liberty tables,
# net delays in the wire resistance, each a late copy for max and an early one
# for min.
set derate_file [open constraints/long_life.tcl]
set derate_text [read $derate_file]
close $derate_file
foreach side {late early} {
  foreach kind {cell net} {
    if {![regexp -line "^set_timing_derate -$side -${kind}_delay (\\S+)$" $derate_text -> value]} {
      error "views_liberty: no $side $kind derate in constraints/long_life.tcl"
    }
    set derate($side,$kind) [expr {$tables eq "checks" ? $value : 1.0}]
  }
}
puts "views_liberty: $tables tables, derates [array get derate]"

# Read this corner's views only
# With several corners loaded, the fast model takes the slow corner's clock to
# output, so every session holds exactly one.
set derated $folder/${tables}_$corner
file mkdir $derated
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach {side limit} {late max early min} {
  foreach library $libraries {
    set copy $derated/[file rootname [file tail $library]]_$side.lib
    puts [exec python3 scripts/views_derate.py $library $copy --factor $derate($side,cell) --suffix $side]
    read_liberty -$limit $copy
  }
}
read_db $::env(VIEWS_DB)
puts "views_liberty: $corner, reading $::env(VIEWS_DB)"

# Read the constraints as sign-off's functional mode does
# The test inputs are then held at 0, the state in which the top uses the model.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(VIEWS_SDC)
puts "views_liberty: read $::env(VIEWS_SDC)"

# Take the derates out of the timer, since the views now carry them
foreach side {late early} {
  foreach kind {cell net} {
    set_timing_derate -$side -${kind}_delay 1.0
  }
}

# Annotate this corner's parasitics, derated
set spef_file [open $folder/mte_$corner.spef]
set spef [read $spef_file]
close $spef_file
foreach {side limit} {late max early min} {
  if {[regsub -line {^\*R_UNIT 1 OHM$} $spef "*R_UNIT $derate($side,net) OHM" scaled] != 1} {
    error "views_liberty: no line '*R_UNIT 1 OHM' in $folder/mte_$corner.spef"
  }
  set copy $derated/mte_${corner}_$side.spef
  set copy_file [open $copy w]
  puts -nonewline $copy_file $scaled
  close $copy_file
  read_spef -$limit $copy
  file delete $copy
  puts "views_liberty: read $copy, resistance times $derate($side,net)"
}
unset spef scaled
report_parasitic_annotation

# Replace each input's driver by its slew, clocks included
# write_timing_model counts an input's driving cell into its arcs, and the top
# times its own driver into the pin's capacitance again. The tables hold one
# figure for any slew, so each input keeps its driver's slew. A clock pin keeps
# it too, because the latencies and clock arcs change with the clock's slew at
# the pin. OpenSTA has no command to remove a driving cell and ignores a
# transition set under one, hence the null cell.
set inputs [all_inputs]

# Read all slews before the first change, which would retime the design
foreach port $inputs {
  set slews($port) {}
  foreach edge {rise fall} {
    foreach limit {min max} {
      lappend slews($port) $edge $limit [get_property $port slew_${limit}_$edge]
    }
  }
}

# Clear the drivers
foreach port $inputs {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] \
    [sta::parse_min_max_all_flags {}]
  foreach {edge limit slew} $slews($port) {
    set_input_transition -$edge -$limit $slew $port
  }
}
puts "views_liberty: [llength $inputs] inputs, clocks included, at their driver's slew without its delay"

# Write the delay tables
if {$tables eq "delays"} {
  set liberty $derated/mte_$corner.lib
  write_timing_model -library_name mte_$corner -cell_name mte $liberty
  puts "views_liberty: wrote $liberty"
  exit
}

# Record the latency at each clock's reference register
# The top's constraints count the port budgets from this pin's arrival, as
# the block's own constraints do.
sta::worst_slack_cmd max
array unset ::clock_arrival::chosen
set latency_file [open $folder/mte_$corner.latency w]
foreach clock {clk ring_clk} {
  at_mean_arrival $clock
  set reference [lsearch -inline -glob [array names ::clock_arrival::chosen] $clock,*]
  set pin $::clock_arrival::chosen($reference)
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    set key [lsearch -inline -index 0 [dict keys $found] $clock]
    lappend times [format %.4f [sta::time_sta_ui [dict get $found $key]]]
  }
  puts $latency_file "$clock\t[join $times \t]\t[sta::get_full_name $pin]"
  puts "views_liberty: $clock at [sta::get_full_name $pin], early [lindex $times 0] ns, late [lindex $times 1] ns"
}
close $latency_file

# Write the setup and hold tables
set liberty $derated/mte_$corner.lib
write_timing_model -library_name mte_$corner -cell_name mte $liberty
puts "views_liberty: wrote $liberty"
