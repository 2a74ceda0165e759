# Detailed route stage, with decaps in the free rows first
set stage_input 6_global
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl

# decaps ahead of the router (design plan, section Metal fill)
filler_placement -prefix ROWFILL_ $row_fill_cells
global_connect
check_placement

detailed_route -output_drc $results/7_route.drc.rpt -verbose 1

save_stage 7_route
