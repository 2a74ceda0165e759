# Boxes in front of macro pin bands that stay free of fixed cells, in database units
#
# keep: master, pin patterns, margin along the edge and depth into the die (um). Each instance of
# the master gets one box over the span of its matching pins, on the side of the macro where they
# stand, starting at the macro's edge.
proc keep_clear_boxes {keep} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $keep master patterns margin depth
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set x0 Inf
    set x1 -Inf
    set pin_y {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set hit 1 }
      }
      if {!$hit} continue
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $pin_y]} { error "keep clear: no pins $patterns on [$inst getName]" }
    set macro [$inst getBBox]
    set centre [expr {([$macro yMin] + [$macro yMax]) / 2.0}]
    set grow [expr {round($margin * $dbu)}]
    set reach [expr {round($depth * $dbu)}]
    if {[lindex $pin_y 0] < $centre} {
      lappend boxes [list [expr {$x0 - $grow}] [expr {[$macro yMin] - $reach}] [expr {$x1 + $grow}] [$macro yMin]]
    } else {
      lappend boxes [list [expr {$x0 - $grow}] [$macro yMax] [expr {$x1 + $grow}] [expr {[$macro yMax] + $reach}]]
    }
  }
  return $boxes
}
