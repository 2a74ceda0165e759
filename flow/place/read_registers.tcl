# SRAM read registers at the SRAM data pins
#
# Each A_DOUT bit lands in a register placed right in front of its pin, because the read leaves
# under 1.4 ns of the cycle for wire and setup. Turned banks have their pins along an east or west
# edge, and each register takes the row at its own pin's height. Upright banks have them along the
# south or north edge, and the registers fill the two rows in front of them in pin order.

source [file join [file dirname [info script]] pin_distance.tcl]
set row_height 3.78
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set read_registers {}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} { return [lindex $loads 0] }
  return ""
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  error "no row at [expr {$y / 1000.0}]"
}

proc put {inst row left} {
  global site read_registers
  set row_box [$row getBBox]
  set left [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend read_registers $inst
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [[$macro getMaster] findMTerm {A_DOUT[0]}] eq "NULL"} continue
  set box [$macro getBBox]
  set targets {}
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set load [single_load [$iterm getNet]]
    if {$load eq "" || [[$load getMTerm] getName] ne "D"} continue
    set pin [$iterm getBBox]
    lappend targets [list [$load getInst] [$pin xCenter] [$pin yCenter]]
  }
  if {![llength $targets]} continue

  # the edge that the data pins are on
  lassign [lindex $targets 0] inst pin_x pin_y
  if {abs($pin_x - [$box xMax]) < $site} {
    set facing east
  } elseif {abs($pin_x - [$box xMin]) < $site} {
    set facing west
  } elseif {abs($pin_y - [$box yMin]) < $site} {
    set facing south
  } else {
    set facing north
  }

  if {$facing in {east west}} {
    # one register per pin, in the row at the pin's height, packed away from the halo
    set ends [dict create]
    foreach target [lsort -integer -index 2 $targets] {
      lassign $target inst pin_x pin_y
      set row [row_at $pin_y]
      set width [[$inst getMaster] getWidth]
      set key [$row getName]/[[$row getBBox] yMin]
      if {$facing eq "east"} {
        set left [expr {[dict exists $ends $key] ? [dict get $ends $key] : [$box xMax] + $halo + $site - 1}]
        put $inst $row $left
        dict set ends $key [expr {[lindex [$inst getLocation] 0] + $width}]
      } else {
        set right [expr {[dict exists $ends $key] ? [dict get $ends $key] : [$box xMin] - $halo}]
        put $inst $row [expr {$right - $width}]
        dict set ends $key [lindex [$inst getLocation] 0]
      }
    }
  } else {
    # two rows just outside the halo, nearest first, filled in pin order
    set rows {}
    foreach depth {0 1} {
      if {$facing eq "south"} {
        lappend rows [row_at [expr {[$box yMin] - $halo - ($depth + 1) * round($row_height * $dbu) + 1}]]
      } else {
        lappend rows [row_at [expr {[$box yMax] + $halo + $depth * round($row_height * $dbu)}]]
      }
    }
    set ends [list [$box xMin] [$box xMin]]
    foreach target [lsort -integer -index 1 $targets] {
      lassign $target inst pin_x pin_y
      set width [[$inst getMaster] getWidth]
      set pick [expr {[lindex $ends 0] <= [lindex $ends 1] ? 0 : 1}]
      set left [expr {max($pin_x - $width / 2, [lindex $ends $pick])}]
      put $inst [lindex $rows $pick] [expr {$left + $site - 1}]
      lset ends $pick [expr {[lindex [$inst getLocation] 0] + $width}]
    }
  }
}
report_read_registers place
