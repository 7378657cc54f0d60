# Outline from the synthesis report

source [file join [file dirname [info script]] dimensions.tcl]

# Load the synthesized design when run on its own
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 1_synth.odb 1_synth.sdc
}

# Read the cell counts
set report_file [open $::env(REPORTS_DIR)/synth_stat.txt]
set report [read $report_file]
close $report_file

# Sum the standard cells
# The floorplan step removes the buffers that ABC inserted, so they do not count.
set cell_count 0
set cell_area 0.0
set buffer_count 0
set buffer_area 0.0
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\d+)\s+\S+\s+(sg13g2_\w+)\s*$} $line -> count name]} {
    continue
  }
  set area [expr {$count * [get_property [lindex [get_lib_cells $name] 0] area]}]
  if {[string match sg13g2_buf_* $name]} {
    incr buffer_count $count
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    incr cell_count $count
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_count == 0} {
  error "outline: no standard cells in $::env(REPORTS_DIR)/synth_stat.txt"
}

# Sum the macros
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set macro_count 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  }
}

# Size the core
# The outline is fixed at the frozen RTL's: its synthesis at the starting
# utilization and aspect ratio gave this core, which holds on whatever this
# synthesis gives. The size that this synthesis would give is reported beside it.
lassign [floorplan_grid] site_width row_height
set core_area [expr {($cell_area + $macro_area) / $::floorplan(utilization)}]
set derived_height [expr {sqrt($core_area / $::floorplan(aspect)) * $microns}]
set derived_height [expr {int(ceil($derived_height / $row_height)) * $row_height}]
set derived_width [expr {$derived_height * $::floorplan(aspect)}]
set derived_width [expr {int(ceil($derived_width / $site_width)) * $site_width}]
set core_width [floorplan_dbu $::floorplan(core_width)]
set core_height [floorplan_dbu $::floorplan(core_height)]
if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
  error "outline: the fixed core is not a whole number of sites and rows"
}
if {$derived_width != $core_width || $derived_height != $core_height} {
  puts [format "outline: WARNING this synthesis would give a core of %.3f x %.3f um, and the fixed core stands" \
    [expr {double($derived_width) / $microns}] [expr {double($derived_height) / $microns}]]
}

# Place the core on the site grid
# The floorplan snaps the core corner to whole sites and rows from the die corner.
set margin [floorplan_dbu $::floorplan(margin)]
set margin_x [expr {int(ceil(double($margin) / $site_width)) * $site_width}]
set margin_y [expr {int(ceil(double($margin) / $row_height)) * $row_height}]
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]

# Check the sample column against the core height
lassign [floorplan_master_size $::floorplan(sample_master)] sample_width sample_height
set sample_slots [floorplan_sample_slots $margin_x $margin_y]
set column_top [expr {[lindex $sample_slots end 1] + $sample_height}]
if {$column_top > $core_top} {
  error [format "outline: the sample column needs %.2f um of core height and the core has %.2f um" \
    [expr {double($column_top - $margin_y) / $microns}] [expr {double($core_height) / $microns}]]
}

# Check the east column against the core and the sample column
lassign [floorplan_master_size $::floorplan(east_master)] east_width east_height
set east_slots [floorplan_east_slots $margin_x $margin_y $core_right]
set east_top [expr {[lindex $east_slots end 1] + $east_height}]
set halo [floorplan_dbu $::floorplan(halo)]
set middle [expr {[lindex $east_slots 0 0] - $halo - ([lindex $sample_slots 0 0] + $sample_width + $halo)}]
if {$east_top > $core_top || $middle <= 0} {
  error "outline: the east column does not fit beside the sample column in the core"
}

# Set the outline for the floorplan step
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {double($die_width) / $microns}] \
  [expr {double($die_height) / $microns}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {double($margin_x) / $microns}] \
  [expr {double($margin_y) / $microns}] [expr {double($core_right) / $microns}] [expr {double($core_top) / $microns}]]

# Report the outline
set utilization [expr {($cell_area + $macro_area) * $microns * $microns / (double($core_width) * $core_height)}]
set summary [list \
  [format "standard cells   %8d  %12.1f um2 (without %d ABC buffers of %.1f um2)" \
    $cell_count $cell_area $buffer_count $buffer_area] \
  [format "macros           %8d  %12.1f um2" $macro_count $macro_area] \
  [format "core             %.3f x %.3f um (fixed), utilization %.4f" [expr {double($core_width) / $microns}] \
    [expr {double($core_height) / $microns}] $utilization] \
  [format "derived core     %.3f x %.3f um from this synthesis" [expr {double($derived_width) / $microns}] \
    [expr {double($derived_height) / $microns}]] \
  [format "core area        %s" $::env(CORE_AREA)] \
  [format "die area         %s" $::env(DIE_AREA)] \
  [format "sample column    %.2f um of %.2f um core height" [expr {double($column_top - $margin_y) / $microns}] \
    [expr {double($core_height) / $microns}]] \
  [format "east column      %.2f um tall, middle region %.2f um wide at the south edge" \
    [expr {double($east_top - $margin_y) / $microns}] [expr {double($middle) / $microns}]]]
set outline_file [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $summary {
  puts "outline: $line"
  puts $outline_file $line
}
close $outline_file
