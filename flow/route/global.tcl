# Global route stage: routing guides, timing repair on the routes, antenna repair
set stage_input 5_cts
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl

# The tree's upper nets keep to the layers whose values its estimate took.
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$level eq "vdec"} {
  source $flow_dir/route/block_antennas.tcl
}

global_route -congestion_report_file $results/6_global.congestion.rpt

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin

# diodes and legalization take a little of the hold margin, so hold is repaired once more
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_antennas -report_file $results/6_global.antenna.rpt
check_placement

save_stage 6_global

# read-out
estimate_parasitics -global_routing
report_design_area
foreach name $corners {
  puts "corner $name"
  report_clock_latency -corner $name
  report_checks -path_delay max -scenes $name -format slack_only
  report_checks -path_delay min -scenes $name -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/6_global.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/6_global.timing.rpt
