# Parasitics at each corner

set database $::env(VIEWS_DB)
set folder $::env(VIEWS_DIR)
read_db $database
puts "views_spef: reading $database"

# Set each cut's resistance from the kit's technology LEF
# The flow's database holds the platform's cut resistances, a tenth of the
# kit's, so each cut takes the kit's value again, as sign-off's extraction does.
set lef_file [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $lef_file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer [lindex $words 1]
  } elseif {[lindex $words 0] eq "RESISTANCE" && $layer ne ""} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance [lindex $words 1]
      puts "views_spef: $layer [lindex $words 1] ohm a cut"
    }
  }
}
close $lef_file

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $folder/mte_nominal.spef
write_spef $nominal
puts "views_spef: wrote $nominal"

# Scale the capacitance unit for each corner
# The rules are nominal only, so the slow corner takes 1.12 times their
# capacitance and the fast corner 0.88 times, as the repair after routing does.
set source_file [open $nominal]
set text [read $source_file]
close $source_file
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "views_spef: no line '*C_UNIT 1 PF' in $nominal"
  }
  set spef $folder/mte_$corner.spef
  set spef_file [open $spef w]
  puts -nonewline $spef_file $scaled
  close $spef_file
  puts "views_spef: wrote $spef with capacitance times $scale"
}
file delete $nominal
