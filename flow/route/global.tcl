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

# The estimates on the routes read the top's long buses far faster than extraction does, so the
# layers' capacitance is scaled for each corner where the settings give a factor.
if {[info exists estimate_capacitance]} {
  foreach {layer resistance capacitance} $layer_rc {
    foreach name $corners {
      set_layer_rc -layer $layer -resistance $resistance -corner $name \
        -capacitance [expr {$capacitance * [dict get $estimate_capacitance $name]}]
    }
  }
}

estimate_parasitics -global_routing
if {$level eq "vdec"} { count_ports_from_partitions }
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set hold_options [expr {[info exists hold_setup_margin] ? [list -setup_margin $hold_setup_margin] : {}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin

# Constant nets carry no slew in the timer, so repair leaves them to whatever drives them. A buf_1
# behind a tie cell was left with 0.6 mm of the hub's tied resets (1.21 ns of slew in sign-off,
# R4), so every buffer behind a tie cell is made strong enough for any such net.
if {[info exists tie_buffer_cell]} {
  set strong [[ord::get_db] findMaster $tie_buffer_cell]
  set constant {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend constant [$iterm getNet] }
      }
    }
  }
  set resized 0
  while {[llength $constant]} {
    set net [lindex $constant 0]
    set constant [lrange $constant 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      # the spare clusters' buffers are tied on purpose and stay as placed
      if {[$inst isDoNotTouch]} continue
      if {[[$inst getMaster] getName] ne $tie_buffer_cell} {
        $inst swapMaster $strong
        incr resized
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend constant $output }
    }
  }
  puts "tie buffers: $resized resized to $tie_buffer_cell"
}

# diodes and legalization take a little of the hold margin, so hold is repaired once more
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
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
