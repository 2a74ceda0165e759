# Place stage: global placement, spare cells, scan stitching, timing-driven placement and legalization
set stage_input 3_power
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl

# Rows in front of the FIFO SRAMs' pins stay empty until the clock-tree stage, where the delay
# cells for the pins' hold take them.
set block [ord::get_db_block]
if {[info exists macro_hold_strip]} {
  source $flow_dir/common/keep_clear.tcl
  foreach box [keep_clear_boxes $macro_hold_strip] {
    odb::dbBlockage_create $block {*}$box
  }
}

global_placement -density $place_density
source $flow_dir/place/read_registers.tcl
source $flow_dir/place/port_buffers.tcl

# Spare clusters take free sites once the read registers and port buffers hold theirs, and stay
# FIRM from here on, so the grid measured now is the grid that is routed. Legalization places the
# other cells round them, and the stitch takes their flops into the chains.
source $flow_dir/spares/spares.tcl
source $flow_dir/scan/stitch.tcl
# the input buffers that the stitch gave the level's own chains
source $flow_dir/place/port_buffers.tcl

global_placement -incremental -timing_driven -density $place_density
foreach inst [concat $read_registers $port_buffers] {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# spare flops by the register port's registers, now on their sites, onto its clock
source $flow_dir/spares/clocks.tcl

# Nets between the bank channels run round the stack, so legalization can stretch them: a second
# round mends what it broke.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# grid with the cells in place: every cell and strip reached, and the static drop
global_connect
foreach supply {VDD VSS} {
  check_power_grid -net $supply
  analyze_power_grid -net $supply -error_file $results/4_place.ir_$supply.rpt
}

save_stage 4_place 1

# read-out
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $results/4_place.timing.rpt
report_checks -path_delay max -group_path_count 1
global_route -allow_congestion -congestion_report_file $results/4_place.congestion.rpt -verbose
