# Extraction of routed wires

# Extract once at nominal and read a SPEF for each corner
# The kit's rules are nominal only, so each corner's SPEF scales their
# capacitance. The cuts take their own resistance for the extraction only, and
# get back what the database held, so that no database written later keeps it.
proc extract_corners {stem folder} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {layer ohms} $::env(EXTRACTION_CUT_RESISTANCES) {
    dict set kept $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }

  set nominal $folder/${stem}.spef
  write_spef $nominal
  set input [open $nominal]
  set spef [read $input]
  close $input
  foreach corner $::env(CORNERS) {
    set scale $::env(EXTRACTION_[string toupper $corner]_CAP_SCALE)
    set scaled $spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
      error "extract: no capacitance unit line in $nominal"
    }
    set output [open $folder/${stem}_$corner.spef w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $corner $folder/${stem}_$corner.spef
  }
}
