# Functional ECO, repair on extracted wires with every cell of the layout in its place, then the
# result: database, DEF and netlist, with the figures against release 1.3's database
set stage_input 2_route
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl
source $flow_dir/fill/metal.tcl
source $flow_dir/eco1/edit.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [eco_read_snapshot $results/0_start.snapshot] start_cells start_nets

proc masters_now {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

eco_extract 3_repair
set before [masters_now]

# Hold on the new scan links: each flop whose SCD the patch joined anew
set links [eco_scan_links]
set link_pins {}
dict for {flop link} $links {
  lassign $link source net
  lassign $source kind previous
  if {![dict exists $start_cells $flop] || ($kind eq "flop" && ![dict exists $start_cells $previous])} {
    lappend link_pins "$flop/SCD"
  }
}
set added_hold 0
foreach name $link_pins {
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  puts [format "eco: scan link into %s, hold slack %.3f ns, setup %.3f ns" $name $hold [get_property $pin slack_max]]
  if {$hold >= $eco_link_hold_margin} continue
  set place [lmap value [eco_center [$block findInst [lindex [split $name /] 0]]] {expr {$value / double($dbu)}}]
  insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -location $place -buffer_name eco1_hold -net_name eco1_hold_net
  incr added_hold
}
puts "eco: $added_hold delay cells on new scan links"

# The repair makes room for larger cells by pushing their neighbours aside, so every cell of the
# layout goes back to its place. A resized one keeps its origin and takes the row fill beside it;
# where another cell stands in the way it goes back to its old size, and the names of those are
# returned.
set resized [dict create]
proc settle_layout_cells {} {
  global block start_cells resized
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] - x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    dict lappend by_row [[$inst getBBox] yMin] $inst
  }
  set blocked {}
  set gone [dict create]
  dict for {name master} [masters_now] {
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] eq $master} continue
    if {[dict exists $resized $name] && [dict get $resized $name] eq $master} continue
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set fill {}
    set room 1
    foreach other [dict get $by_row [$box yMin]] {
      if {$other eq $inst || [dict exists $gone $other]} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
      if {[eco_is_row_fill $other]} { lappend fill $other } else { set room 0 }
    }
    set old [expr {[dict exists $resized $name] ? [dict get $resized $name] : [lindex [dict get $start_cells $name] 0]}]
    if {!$room} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      lappend blocked $name
      puts "eco: $name stays $old, no room for $master"
      continue
    }
    foreach other $fill {
      dict set gone $other 1
      odb::dbInst_destroy $other
    }
    dict set resized $name $master
    puts "eco: $name $old to $master, [llength $fill] fill cells taken"
  }
  return $blocked
}

# Setup and limits by sizing and buffering, in rounds that hold the cells with no room to grow,
# and hold misses left on the new paths. No cell moves and none is taken out or rebuilt. Each
# round is placed, routed and extracted again, since new wires read slower than the repair's view
# of them.
set repair_options {-sequence size,buffer -skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set held {}
for {set round 1} {$round <= 3} {incr round} {
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$round > 1 && $limits == 0 && [sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
  set sized_before $resized
  if {$limits > 0} {
    repair_design
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {[llength $held]} { set_dont_touch $held }
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    if {[llength $held]} { unset_dont_touch $held }
    set blocked [settle_layout_cells]
    lappend held {*}$blocked
    if {![llength $blocked]} break
  }
  if {[sta::worst_slack -min] < 0.0} {
    repair_timing -hold -hold_margin 0.0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    settle_layout_cells
  }

  # new cells, and new ones resized, placed again in free row space where they stand
  set placed {}
  dict for {name master} [masters_now] {
    if {[dict exists $start_cells $name]} continue
    set inst [$block findInst $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $master && [$inst getPlacementStatus] ne "NONE"} continue
    if {[eco_is_row_fill $inst]} continue
    lappend placed [list $inst [eco_center $inst]]
    $inst setPlacementStatus NONE
  }
  set touched {}
  set grown [dict keys [dict filter $resized script {name master} {
    expr {![dict exists $sized_before $name] || [dict get $sized_before $name] ne $master}}]]
  foreach inst [concat [lmap item $placed {lindex $item 0}] [lmap name $grown {$block findInst $name}]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [[$iterm getNet] getName] }
    }
  }
  if {![llength $touched]} break
  eco_free_runs
  foreach item $placed {
    eco_place_in_runs {*}$item
  }
  set moved [eco_detailed_placement [lmap item $placed {[lindex $item 0] getName}]]
  if {[llength $moved]} { error "eco: detailed placement moved cells of the layout: [lrange $moved 0 9]" }
  filler_placement -prefix ECO1_FILL_ $fill_cells
  global_connect
  check_placement
  eco_route [lsort -unique $touched] 3_repair_$round
  puts "eco: round $round, [llength $placed] cells placed, [llength $grown] of the layout resized, [llength [lsort -unique $touched]] nets routed again"
  eco_extract 3_repair
  set before [masters_now]
}

# figures against release 1.3
set counts [dict create added {} removed {} resized {} moved {} replaced {}]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set now $name $state
  if {![dict exists $start_cells $name]} {
    dict lappend counts added [lindex $state 0]
    continue
  }
  set start [dict get $start_cells $name]
  if {[lindex $start 0] ne [lindex $state 0]} { dict lappend counts resized $name }
  if {[lrange $start 1 end] ne [lrange $state 1 end]} { dict lappend counts moved $name }
}
dict for {name start} $start_cells {
  if {[dict exists $now $name]} continue
  if {[eco_is_row_fill_name $name]} {
    dict lappend counts replaced $name
  } else {
    dict lappend counts removed "$name [lindex $start 0]"
  }
}
set masters [dict create]
foreach master [dict get $counts added] { dict incr masters $master }
set logic [dict filter $masters script {master count} {expr {![string match sg13g2_fill_* $master]}}]
puts "eco result: [llength [dict get $counts added]] cells added, by master: $masters"
puts "eco result: [tcl::mathop::+ 0 {*}[dict values $logic]] of them logic and flops, the rest fill cells in the gaps"
puts "eco result: [llength [dict get $counts removed]] cells removed: [dict get $counts removed]"
puts "eco result: [llength [dict get $counts replaced]] decaps and fillers replaced (ROWFILL_*)"
puts "eco result: [llength [dict get $counts resized]] cells resized: [dict get $counts resized]"
puts "eco result: [llength [dict get $counts moved]] cells moved: [dict get $counts moved]"
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    incr new_nets
  } elseif {[dict get $start_nets $name] ne [eco_wire_key $net]} {
    incr rerouted
  }
}
puts "eco result: $rerouted nets of the layout routed again, $new_nets new nets"
puts "eco result: scan chains, flops by scan input: [eco_chain_lengths [eco_scan_links]]"

# router rules and timing on the extracted wires
drt::check_drc -output_file $results/3_repair.drc.rpt
set file [open $results/3_repair.drc.rpt]
set report [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations == 0 && [string trim $report] ne ""} { error "eco: unparsed router rule report $results/3_repair.drc.rpt" }
puts "eco result: $violations router rule violations"

report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach name $corners {
  puts "corner $name"
  report_checks -path_delay max -scenes $name -format slack_only
  report_checks -path_delay min -scenes $name -format slack_only
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/3_repair.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/3_repair.timing.rpt
report_worst_slack -max
report_worst_slack -min

set failures {}
if {[llength [dict get $counts moved]]} { lappend failures "cells of the layout moved" }
if {$violations} { lappend failures "router rule violations" }
if {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0} { lappend failures "negative slack" }
if {[llength $failures]} { error "eco: [join $failures {, }]" }

save_stage 3_repair

# result
set final $::env(FINAL)
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells $fill_cells $final/final.v
write_sdc $final/final.sdc

