# Partition views for the top: abstract, and the timing model of the routed partition at one corner

# The driving cell on the inputs would be counted into every arc of the model, so the views are
# timed from a copy of the constraints without it.
set constraints [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell\s}]
close $constraints
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set ::env(SDC) $::env(RESULTS)/views_$corner_name.sdc
set constraints [open $::env(SDC) w]
puts $constraints [join $lines \n]
close $constraints

set stage_input 8_finish
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/vdec_channel.lef
}

extract_parasitics -ext_model_file $extraction_rules
set spef $results/views_$corner.spef
write_spef $spef
set file [open $spef]
set text [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $corner] PF"] [read $file]]
close $file
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef

report_clock_latency
write_timing_model -library_name vdec_channel_$corner $results/vdec_channel_$corner.lib
