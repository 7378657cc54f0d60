# Floorplan hook

# Swap flip-flops for scan flip-flops
# This must run before the power grid is built, since the swap fails after it.
set scan_replace [file join [file dirname [info script]] scan_replace.tcl]
if {[file exists $scan_replace]} {
  source $scan_replace
}
