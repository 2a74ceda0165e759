# SRAM read registers at the SRAM data pins
#
# Each A_DOUT bit lands in a register placed in the channel rows right in front of its pin, two
# rows deep, because the read leaves under 1.4 ns of the cycle for wire and setup.

set row_height 3.78
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set read_registers {}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} { return [lindex $loads 0] }
  return ""
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [[$macro getMaster] findMTerm {A_DOUT[0]}] eq "NULL"} continue
  set box [$macro getBBox]
  set facing_down [expr {[$macro getOrient] eq "R0"}]
  set targets {}
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set load [single_load [$iterm getNet]]
    if {$load eq "" || [[$load getMTerm] getName] ne "D"} continue
    lappend targets [list [$load getInst] [[$iterm getBBox] xCenter]]
  }

  # rows just outside the halo, nearest first
  set rows {}
  foreach depth {0 1} {
    if {$facing_down} {
      lappend rows [expr {[$box yMin] - round(($macro_halo + ($depth + 1) * $row_height) * $dbu)}]
    } else {
      lappend rows [expr {[$box yMax] + round(($macro_halo + $depth * $row_height) * $dbu)}]
    }
  }
  set ends [lmap row $rows {expr {[$box xMin]}}]
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target inst x
    set width [[$inst getMaster] getWidth]
    set pick [expr {[lindex $ends 0] <= [lindex $ends 1] ? 0 : 1}]
    set left [expr {max($x - $width / 2, [lindex $ends $pick])}]
    set left [expr {($left / $site) * $site}]
    if {$left < [lindex $ends $pick]} { incr left $site }
    set row_y [lindex $rows $pick]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$row_y >= [$row_box yMin] && $row_y < [$row_box yMax]} {
        set row_y [$row_box yMin]
        $inst setOrient [$row getOrient]
        break
      }
    }
    $inst setLocation [expr {$left + [[$row getBBox] xMin] % $site}] $row_y
    $inst setPlacementStatus FIRM
    lset ends $pick [expr {$left + $width}]
    lappend read_registers $inst
  }
}
puts "place: [llength $read_registers] SRAM read registers at their pins"
