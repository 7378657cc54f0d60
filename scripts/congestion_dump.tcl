# Global-route guides for the congestion picture
# Writes the die, the macros, each routing layer's track pitch and direction,
# and every global-route guide of every signal and clock net, for
# scripts/congestion_picture.py. Guides are the global router's tiles, so
# their count in a tile against its tracks is the router's usage there.

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out [open $::env(CONGESTION_TSV) w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set tech_layer [$tech findLayer $layer]
  puts $out "layer\t$layer\t[$tech_layer getPitch]\t[$tech_layer getDirection]"
}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      continue
    }
    puts $out "guide\t$layer\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    incr guides
  }
}
close $out
if {$guides == 0} {
  error "congestion_dump: the database has no global-route guides"
}
puts "congestion_dump: wrote $guides guides to $::env(CONGESTION_TSV)"
