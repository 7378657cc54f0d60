# Clock power on global routes

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_DB)
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Report power at the typical corner
# The clock toggles every cycle, and the data take the tool's default
# activity, so only the clock group's figure compares between layouts.
report_power -corner typ

# Count the padding cells by kind and master
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ring_)?clk_pad_(tap|fine|bulk|eco)?} [$inst getName] match ring kind]} {
    dict incr counts "[expr {$kind eq "" ? "driver" : $kind}] [[$inst getMaster] getName]"
  }
}
dict for {key count} $counts {
  puts "clock_power_estimate: padding $key $count"
}
