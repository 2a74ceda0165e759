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

# parasitics of the hand-off, from the same extraction as sign-off
set views $::env(VIEWS)
read_spef $views/vdec_channel_$corner.spef
report_clock_latency

set written {}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vdec_channel.lef.part
  lappend written $views/vdec_channel.lef
}
write_timing_model -library_name vdec_channel_$corner $views/vdec_channel_$corner.lib.part
lappend written $views/vdec_channel_$corner.lib

foreach view $written {
  file rename -force $view.part $view
  puts "views: $view"
}
