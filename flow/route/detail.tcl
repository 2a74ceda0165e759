# Detailed route stage
set stage_input 6_global
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl

detailed_route -output_drc $results/7_route.drc.rpt -verbose 1

save_stage 7_route
