# Functional ECO, routing: the gaps beside the new cells filled, and every touched net routed again
# through fill taken out round it and laid again after
set stage_input 1_patch
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl
source $flow_dir/fill/metal.tcl
source $flow_dir/eco1/edit.tcl

set file [open $results/1_patch.nets]
set touched [split [string trim [read $file]] "\n"]
close $file

# Plain fill only in the gaps: decaps placed behind the router break rule M1.b.
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement

eco_route $touched 2_route
puts "eco: [llength $touched] nets routed again"

save_stage 2_route
