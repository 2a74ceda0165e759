# Fill stage on the routed database: metal fill in the free space of every fill layer, before the
# ECO, so that the ECO repairs on an extraction that holds it
set stage_input 7_route
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl
source $flow_dir/fill/metal.tcl

fill_metal $results/fill
save_stage 7_fill
