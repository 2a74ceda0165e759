# Hold at the FIFO SRAMs' input pins, repaired on the built tree ahead of the level's own repair
#
# The SRAM's slow model asks up to 0.85 ns of hold on its BIST address, so these pins need delay
# cells wherever their registers stand. The rows in front of the pins were held empty since
# placement, so the cells legalize next to the pins. The target keeps in hand what routing and
# extraction took from these pins.

set macro_hold_insts [get_cells -quiet -filter "ref_name == $macro_hold_master"]
if {[llength $macro_hold_insts] != $macro_hold_count} {
  error "macro hold: [llength $macro_hold_insts] instances of $macro_hold_master, $macro_hold_count expected"
}
set macro_hold_pins [get_pins -of_objects $macro_hold_insts -filter "direction == input"]
set macro_hold_names [lmap pin $macro_hold_pins {get_full_name $pin}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the rows held empty in front of the pins since placement
source $flow_dir/common/keep_clear.tcl
set strips [keep_clear_boxes $macro_hold_strip]
set freed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $strips} {
    odb::dbBlockage_destroy $blockage
    incr freed
  }
}
if {$freed != [llength $strips]} { error "macro hold: $freed of [llength $strips] strips found in front of the pins" }

# The repair takes every other end under the target off the hold paths for this one call, so that
# it works on the SRAM pins alone, and puts them back after.
estimate_parasitics -placement
set others {}
set short 0
foreach path [find_timing_paths -path_delay min -slack_max $macro_hold_target -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_full_name $pin] in $macro_hold_names} {
    incr short
  } else {
    lappend others $pin
  }
}
puts "macro hold: $short SRAM pins under $macro_hold_target ns, [llength $others] other ends left alone"
if {[llength $others]} { set_false_path -hold -to $others }
set hold_options [expr {[info exists hold_setup_margin] ? [list -setup_margin $hold_setup_margin] : {}}]
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $macro_hold_target {*}$hold_options
set inserted [expr {[llength [$block getInsts]] - $before}]
if {[llength $others]} { unset_path_exceptions -hold -to $others }

# what is left, and how far each cell stands from the pin that it drives
estimate_parasitics -placement
set worst Inf
foreach pin $macro_hold_pins {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
}
set farthest 0.0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![string match *dlygate* $master] && ![string match *buf* $master]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set cell [$inst getBBox]
  foreach load [[$output getNet] getITerms] {
    if {[$load getInst] eq $inst} continue
    set box [$load getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$cell xMin] - [$cell xMax]) / 2.0) +
      abs(([$box yMin] + [$box yMax] - [$cell yMin] - [$cell yMax]) / 2.0)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "macro hold: %d cells for %d pins, worst hold %.3f ns, farthest cell %.1f um from its load" \
  $inserted [llength $macro_hold_pins] $worst $farthest]
