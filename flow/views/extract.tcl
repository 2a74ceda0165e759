# Parasitics of a routed level at each corner, extracted from its DEF as sign-off extracts them

set level $::env(LEVEL)
set views $::env(VIEWS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/$level.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# The kit's rules hold one model, and the corners differ only in capacitance.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $views/$level.nominal.spef
write_spef $nominal

set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
  error "extract: no single *C_UNIT line of 1 PF in the SPEF of $level"
}

foreach {corner spread} $capacitance_spread {
  set spef $views/${level}_$corner.spef
  set file [open $spef.part w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [format %g $spread] PF"] $text]
  close $file
  file rename -force $spef.part $spef
  puts "extract: $spef, capacitance scaled by $spread"
}
