# Placement hook ahead of pin placement

# Stitch the scan chains by location
# The pins are placed with the floorplan, so the flow skips this step's global
# placement. The chains need cell locations, so a quick placement comes first.
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
  source $scan_stitch
}

# Share tie cells among nearby loads
source [file join [file dirname [info script]] tie_share.tcl]
