# Instance boxes for the layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TSV) w]

# Write die and core
set die [$block getDieArea]
puts $out "die\t-\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
set core [$block getCoreArea]
puts $out "core\t-\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"

# Write each placed instance with its unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  puts $out "$kind\t$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
puts "layout_dump: wrote $::env(PICTURE_TSV)"
