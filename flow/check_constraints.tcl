# Constraint check on the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# Read the design constraints and keep their messages
# The flow's own copy of the constraints holds only what matched, so the source is read.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]

# Find names that match nothing
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]

# Find unconstrained endpoints, unclocked registers and missing port delays
utl::teeStringBegin
check_setup -verbose
set setup [string trim [utl::teeStringEnd]]

# Report
set failed 0
if {[llength $unmatched] > 0} {
  puts "check_constraints: FAIL [llength $unmatched] constraint names match nothing"
  incr failed
} else {
  puts "check_constraints: PASS every constraint name matches"
}
if {$setup ne ""} {
  puts "check_constraints: FAIL check_setup reports faults"
  incr failed
} else {
  puts "check_constraints: PASS check_setup is clean, with no unconstrained endpoint"
}
puts "check_constraints: [expr {2 - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
