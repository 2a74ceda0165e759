# ECO stage on the routed and filled database: hold cells off failing setup paths, slew repair, and
# the touched nets routed again through fill taken out around them and laid again after
set stage_input 7_fill
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl
source $flow_dir/fill/metal.tcl

set block [ord::get_db_block]

# extracted wires, fill included, as the finish stage reads them
proc eco_extract {tag} {
  global extraction_rules results corners capacitance_spread
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/7_eco_$tag.spef
  set spef [read [set file [open $results/7_eco_$tag.spef]]]
  close $file
  foreach name $corners {
    set scaled $results/7_eco_${tag}_$name.spef
    set file [open $scaled w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $name] PF"] $spef]
    close $file
    read_spef -corner $name $scaled
  }
  global level
  if {$level eq "vdec"} { count_ports_from_partitions }
  report_worst_slack -max
  report_worst_slack -min
}

# what every instance is and where it stands, to find the nets that the edits touch
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}
# Places and routes what a round changed, in two steps: row fill gives way to new and resized cells, every net of
# a new, resized, moved or rewired instance is routed again, and the fill taken out round the
# touched nets is laid again after. Fill goes on the routing layers and Metal1, where cells moved,
# and comes back on the routing layers; Metal1 stays open for the fill cells.
proc eco_place {before} {
  global eco_row_fill_clearance eco_new_cell_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    # a new cell stands at its load pin, which may lie at a macro's edge beyond the halo's rows
    set clearance [expr {[dict exists $before $name] ? $eco_row_fill_clearance : $eco_new_cell_clearance}]
    lappend changed [list [$inst getBBox] [expr {round($clearance * $dbu)}]]
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {![string match ROWFILL_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach entry $changed {
      lassign $entry other grow
      if {[$box xMax] > [$other xMin] - $grow && [$box xMin] < [$other xMax] + $grow &&
          [$box yMax] > [$other yMin] - $grow && [$box yMin] < [$other yMax] + $grow} {
        odb::dbInst_destroy $inst
        incr freed
        break
      }
    }
  }
  puts "eco: $freed row fill cells taken out beside [llength $changed] new or resized cells"

  detailed_placement
  check_placement
}

proc eco_route {tag before touched_nets} {
  global eco_fill_clearance results fill_layers
  set block [ord::get_db_block]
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
  puts "eco $tag: [llength $touched_nets] nets routed again"
  # each touched net's reach: its pins and its old wire
  set reach {}
  foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    if {$wire ne "NULL"} {
      lappend boxes [$wire getBBox]
      odb::dbWire_destroy $wire
    }
    if {$boxes ne {}} {
      set xs [concat {*}[lmap box $boxes {list [$box xMin] [$box xMax]}]]
      set ys [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]
      lappend reach [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  set routing_layers [lrange [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}] 0 4]
  set cleared [fill_clear $reach $eco_fill_clearance $routing_layers]
  global_route -end_incremental
  detailed_route -output_drc $results/7_eco_$tag.drc.rpt -verbose 1
  if {$cleared ne {}} {
    set kept $fill_layers
    set fill_layers [lrange $routing_layers 1 end]
    fill_metal $results/eco_fill_$tag $cleared
    set fill_layers $kept
  }
}

# Slew and load limits broken on the extracted wires: each net's driver one size up, up to three
# times. The slew repair also buffered reset nets against crosstalk wherever it ran, and those
# buffers cost the top's reset recovery up to 1.35 ns, so it is not used here. A driver with no
# larger size, such as a delay cell that repair left on a long net (1.08 ns at a hub gate), gets a
# buffer beside it for the whole net instead.
proc eco_size_drivers {} {
  global eco_slew_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 3} {incr round} {
    set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $broken slew and capacitance violations"
    if {$broken == 0} return
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    set drivers {}
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach driver $pin { lappend drivers [get_full_name [get_cells -of_objects $driver]] }
    }
    set sized 0
    foreach name [lsort -unique $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_)(\d+)$} $master -> base drive]} continue
      set larger {}
      foreach candidate [get_lib_cells -quiet */${base}*] {
        set other [get_property $candidate name]
        if {[regexp "^${base}(\\d+)\$" $other -> size] && $size > $drive && ($larger eq {} || $size < [lindex $larger 0])} {
          set larger [list $size $other]
        }
      }
      if {$larger eq {}} {
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} continue
        set box [[$block findInst $name] getBBox]
        set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets -of_objects $output] \
          -location $location -buffer_name eco_slew -net_name eco_slew_net]
        puts "eco: [get_full_name $buffer] after $name ($master)"
        incr sized
        continue
      }
      replace_cell $name [lindex $larger 1]
      puts "eco: $name $master to [lindex $larger 1]"
      incr sized
    }
    if {$sized == 0} {
      puts "eco: no driver left to size up"
      return
    }
  }
  puts "eco: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance violations left"
}

# Round 1, hold cells: off paths that miss setup, and onto hold misses
eco_extract before
set before [placement_snapshot]
set touched_nets {}
set eco_hold_loads [dict create]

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
    # A hold cell that drives a long wire also buffers it: without it the joined net broke the slew
    # limit, and the slew repair's buffers cost more than the cell.
    set driven [[$block findNet [get_full_name [get_nets -of_objects $output]]] getWire]
    set length [expr {$driven eq "NULL" ? 0.0 : [$driven getLength] / double([$block getDbUnitsPerMicron])}]
    if {$length > $eco_hold_max_wire} {
      puts [format "eco: kept %s, drives %.0f um of wire" $name $length]
      continue
    }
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
# The demonstration of the refusal below can ask for cells at ends that meet hold by less than a set
# slack.
set eco_hold_below [expr {[info exists ::env(ECO_HOLD_BELOW)] ? $::env(ECO_HOLD_BELOW) : 0.0}]
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_below -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] getName] eq [expr {[info exists partition_cell] ? $partition_cell : ""}]} continue
  set setup [get_property $pin slack_max]
  if {$setup < $eco_hold_setup_room} {
    puts [format "eco: hold %.3f ns at %s left, setup slack %.3f" [get_property $path slack] [get_full_name $pin] $setup]
    continue
  }
  set box [[$block findITerm [get_full_name $pin]] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  set cell [insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -location $location \
    -buffer_name eco_hold -net_name eco_hold_net]
  lappend touched_nets [[[$block findInst [get_full_name $cell]] findITerm A] getNet] getName]
  dict set eco_hold_loads [get_full_name $cell] [get_full_name $pin]
  incr added
  puts [format "eco: %s before %s, hold %.3f ns, setup slack %.3f" [get_full_name $cell] [get_full_name $pin] \
    [get_property $path slack] $setup]
}
puts "eco: $added hold cells added"
eco_place $before

# A delay cell legalized far from its load drives the rest of the way itself, and its slew at the
# pin can break the limit (1.64 ns at a FIFO SRAM's BIST address). Such a cell is refused and
# taken out again, which leaves its hold miss to be seen.
# The demonstration sets a shorter distance.
if {[info exists ::env(ECO_HOLD_MAX_DISTANCE)]} { set eco_hold_max_distance $::env(ECO_HOLD_MAX_DISTANCE) }
set refused 0
dict for {name load} $eco_hold_loads {
  set inst [$block findInst $name]
  set cell [$inst getBBox]
  set box [[$block findITerm $load] getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax] - [$cell xMin] - [$cell xMax]) / 2.0) +
    abs(([$box yMin] + [$box yMax] - [$cell yMin] - [$cell yMax]) / 2.0)) / [$block getDbUnitsPerMicron]}]
  if {$distance <= $eco_hold_max_distance} {
    puts [format "eco: %s legalized %.1f um from %s" $name $distance $load]
    continue
  }
  puts [format "eco: refused %s, legalized %.1f um from its load %s, more than %.1f um" $name $distance $load $eco_hold_max_distance]
  remove_buffers [list $name]
  lappend touched_nets [[[$block findITerm $load] getNet] getName]
  incr refused
}
puts "eco: $refused hold cells refused"
if {$refused} { detailed_placement }

eco_route hold $before $touched_nets

# Round 2, on the wires of round 1 extracted again: setup, then slew and load, by sizing alone,
# where the joined nets and the fill left them short
eco_extract hold
set before [placement_snapshot]
global_route -start_incremental
# Slew and load repair only where a limit is broken: on nets that break none it buffered reset nets
# against crosstalk, and those buffers cost the top's reset recovery 1.35 ns.
repair_timing -setup -setup_margin $eco_setup_target -sequence size
eco_size_drivers
eco_place $before
eco_route repair $before {}

save_stage 7_eco
