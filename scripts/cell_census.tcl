# Placed cells by origin

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
puts "cell_census: reading $::env(CENSUS_DB)"

# Classify each instance by its master and the name that its step gave it
proc census_class {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  switch -glob -- $master {
    sg13g2_fill_* - sg13g2_decap_* { return fill }
    sg13g2_tiehi - sg13g2_tielo { return tie }
    sg13g2_antennanp { return diode }
  }
  switch -regexp -- $name {
    {^(ring_)?clk_pad_} { return padding }
    {^(ring_)?clk_(trunk|branch)_} { return trunk }
    {^(clkbuf|clkload|split|cts)} { return tree }
    {^hold|^eco_hold_} { return hold }
    {^(rebuffer|fanout|place|wire|max_cap|max_length|input|output|split|gate_clone|load_slew)} { return repair }
  }
  return logic
}

set counts {}
foreach inst [$block getInsts] {
  dict incr counts [census_class $inst]
}
set placed 0
foreach class {logic tie tree trunk padding hold repair diode} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  incr placed $count
  puts [format "cell_census: %-8s %7d" $class $count]
}
foreach class {macro fill} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  puts [format "cell_census: %-8s %7d (not counted)" $class $count]
}
puts [format "cell_census: placed   %7d" $placed]
