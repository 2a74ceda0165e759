# Clock tree stage: tree, port budgets on the built tree, setup and hold repair
set stage_input 4_place
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl

# At the top the trunk is laid by hand. The tree builder then grows the top region's tree from the
# trunk's tap, with vclk defined there for the moment, so that it balances the gated branches
# against the rest as it does from a port. The constraints read after the tree put vclk back on its
# pin, ahead of the trunk.
if {$level eq "vdec"} {
  source $flow_dir/cts/trunk.tcl
  create_clock -name vclk -period [get_property [get_clocks vclk] period] [get_pins $tap_pin]
}

estimate_parasitics -placement
set cts_options {}
if {[info exists cts_load_ratio]} { lappend cts_options -load_ratio $cts_load_ratio }
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew -buf_list $cts_cells {*}$cts_options

if {[info exists late_clock_pins]} {
  set k 0
  foreach pin [get_pins $late_clock_pins] {
    insert_buffer -buffer_cell $late_clock_cell -load_pins $pin -buffer_name late_clock_$k -net_name late_clock_net_$k
    incr k
  }
}

# The port budgets count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)

estimate_parasitics -placement
if {$level eq "vdec"} { count_ports_from_partitions }
repair_design
repair_timing -setup
if {[info exists macro_hold_master]} {
  source $flow_dir/cts/macro_hold.tcl
}
set hold_options [expr {[info exists hold_setup_margin] ? [list -setup_margin $hold_setup_margin] : {}}]
if {![info exists hold_after_routes] || !$hold_after_routes} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
}
detailed_placement
check_placement

save_stage 5_cts

# read-out
estimate_parasitics -placement
report_clock_skew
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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/5_cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/5_cts.timing.rpt
