# Global routing results

route_restore
source [file join [file dirname [info script]] trunk_guides.tcl]

# Report
estimate_parasitics -global_routing
set timing_stage global_route
source [file join [file dirname [info script]] stage_timing.tcl]
