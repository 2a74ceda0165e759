# Scan stage: every flop becomes its scan twin, stitched after the first placement
set stage_input 1_floorplan
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl
source $flow_dir/scan/cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} continue

  # the twin has two more pins, so the cell is made anew under the same name
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

save_stage 2_scan
