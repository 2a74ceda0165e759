# Finish stage: fill cells, supplies, final database, and timing on extracted wires
set stage_input 7_eco
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl

# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement
source $flow_dir/place/pin_distance.tcl
report_read_registers finish

save_stage 8_finish 1
set final $::env(FINAL)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_sdc $final/final.sdc

# read-out on extracted wires, with the capacitance spread of the slow and fast corners
report_design_area
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/8_finish.spef
set spef [read [set file [open $results/8_finish.spef]]]
close $file
foreach name $corners {
  set scaled $results/8_finish_$name.spef
  set file [open $scaled w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $name] PF"] $spef]
  close $file
  read_spef -corner $name $scaled
}
if {$level eq "vdec"} { count_ports_from_partitions }
foreach name $corners {
  puts "corner $name"
  report_clock_latency -corner $name
  report_checks -path_delay max -scenes $name -format slack_only
  report_checks -path_delay min -scenes $name -format slack_only
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/8_finish.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/8_finish.timing.rpt
