# ECO stage on the routed database: hold cells off failing setup paths, slew repair, and the
# touched nets routed again
set stage_input 7_route
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl

set block [ord::get_db_block]

# extracted wires, as the finish stage reads them
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/7_eco_before.spef
set spef [read [set file [open $results/7_eco_before.spef]]]
close $file
foreach name $corners {
  set scaled $results/7_eco_before_$name.spef
  set file [open $scaled w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $name] PF"] $spef]
  close $file
  read_spef -corner $name $scaled
}
report_worst_slack -max
report_worst_slack -min

# what every instance is and where it stands, to find the nets that the edits touch
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}
set before [placement_snapshot]
set touched_nets {}

# Hold repair on the global routes read the clock tree of the top region up to 0.4 ns later than
# extraction does, and some of its cells landed on paths that now miss setup or come close. A hold
# cell on such a path goes when the hold slack through it, less its own delay, stays above the margin.
# The choice is made on the extracted timing before any cell goes, because a net joined by a
# removal has no extracted wire until it is routed again. Along each path under the setup target, hold
# cells go in path order until the path is 0.05 ns past the target, while the hold slack through each,
# less all the delay taken off that path so far, stays above the margin.
set chosen [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_target -group_path_count 5000 -endpoint_path_count 1] {
  set needed [expr {$eco_setup_target + 0.05 - [get_property $path slack]}]
  set taken 0.0
  foreach point [get_property $path points] {
    if {$taken >= $needed} break
    set output [get_property $point pin]
    set name [get_full_name [get_cells -of_objects $output]]
    if {![string match hold* $name] || [get_property $output direction] ne "output"} continue
    set input [get_pins $name/A]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set hold [get_property $output slack_min]
    if {$hold - $taken - $delay < $eco_hold_margin} {
      puts [format "eco: kept %s, %.3f ns, hold slack %.3f less %.3f taken" $name $delay $hold $taken]
      continue
    }
    set taken [expr {$taken + $delay}]
    dict set chosen $name [format "%.3f ns, hold slack %.3f, path setup slack %.3f" $delay $hold [get_property $path slack]]
  }
}

global_route -start_incremental
set removed 0
foreach name [dict keys $chosen] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lappend touched_nets [[[$inst findITerm A] getNet] getName]
  remove_buffers [list $name]
  incr removed
  puts "eco: removed $name, [dict get $chosen $name]"
}
puts "eco: $removed hold cells removed"

# Hold misses on the extracted wires at the level's own registers and SRAM pins, which the repair
# on the global routes left short (u_fifo0's BIST address into its SRAM by 0.05 ns, R6), each get one
# delay cell in front of the pin where setup has room for it. Partition pins are held to their
# budget views and left alone here.
set added 0
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] getName] eq [expr {[info exists partition_cell] ? $partition_cell : ""}]} continue
  set setup [get_property $pin slack_max]
  if {$setup < $eco_hold_setup_room} {
    puts [format "eco: hold %.3f ns at %s left, setup slack %.3f" [get_property $path slack] [get_full_name $pin] $setup]
    continue
  }
  set cell [insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net]
  lappend touched_nets [[[$block findInst [get_full_name $cell]] findITerm A] getNet] getName]
  incr added
  puts [format "eco: %s before %s, hold %.3f ns, setup slack %.3f" [get_full_name $cell] [get_full_name $pin] \
    [get_property $path slack] $setup]
}
puts "eco: $added hold cells added"

# slew and capacitance on the extracted wires
repair_design -slew_margin 0

detailed_placement
check_placement

# every net of a new, resized, moved or rewired instance loses its wires and is routed again
set after [placement_snapshot]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets [$net getName] }
  }
}
set touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $touched_nets] nets routed again"
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $results/7_eco.drc.rpt -verbose 1

save_stage 7_eco
