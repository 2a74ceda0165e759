# Partition views for the top: abstract, and the timing model of the placed partition at one corner
set stage_input 4_place
source [file join [file dirname [info script]] .. common load.tcl]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/vdec_channel.lef
}
estimate_parasitics -placement
write_timing_model -library_name vdec_channel_$corner $results/vdec_channel_$corner.lib
