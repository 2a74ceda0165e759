# Floorplan stage
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl
source $flow_dir/scan/cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# standard-cell area with every flop counted as its scan twin
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cells: %.0f um2 with scan flops, %d macros" $cell_area [llength $macros]]

# tracks on the cells' grid, once the outline is set
proc make_layer_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# utilization as planned: cells over the rows left to them, less blockages (extra boxes in um)
proc free_row_area {{extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocked [lmap box $extra {lmap value $box {expr {round($value * $dbu)}}}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach b $blocked {
      lassign $b bx0 by0 bx1 by1
      if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} continue
      set left {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$bx1 <= $x0 || $bx0 >= $x1} { lappend left $piece; continue }
        if {$bx0 > $x0} { lappend left [list $x0 $bx0] }
        if {$bx1 < $x1} { lappend left [list $bx1 $x1] }
      }
      set pieces $left
    }
    foreach piece $pieces {
      set area [expr {$area + ([lindex $piece 1] - [lindex $piece 0]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
    }
  }
  return $area
}

source $flow_dir/floorplan/pins.tcl
set pin_table [file normalize $flow_dir/../constraints/pins/$level.pins]
source $flow_dir/floorplan/$level.tcl
set_routing_layers -signal $signal_layers

set free [free_row_area]
set die [$block getDieArea]
puts [format "floorplan: die %.2f x %.2f um, rows free for cells %.0f um2, utilization %.1f%%" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $free [expr {100.0 * $cell_area / $free}]]

save_stage 1_floorplan 1
