# Timing after detailed routing

# Read the extracted parasitics at both corners
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# Report
set timing_stage route
source [file join [file dirname [info script]] stage_timing.tcl]
