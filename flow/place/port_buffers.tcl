# Input buffers at their ports
#
# The placer sets an input port's buffer beside its loads, which left scan_in[13] driving 980 um
# of wire to its buffer, and the chip model of so long a port net read the pin 72 ps off the flat
# layout (design plan, section Chip views). The buffers of the ports named in port_buffer_ports go
# into the row nearest their pin and stay there through the timing-driven placement.
if {![info exists port_buffers]} { set port_buffers {} }
set placed_buffers 0
if {[info exists port_buffer_ports]} {
  set core [$block getCoreArea]
  set rows [$block getRows]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {![llength [lmap pattern $port_buffer_ports {expr {[string match $pattern [$bterm getName]] ? 1 : [continue]}}]]} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    # buffers only: the chains of the top's own registers start right at their ports
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax])}]
    # nearest row that spans the pin's x
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} continue
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $row] }
    }
    if {$best eq {}} continue
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    # the first free sites from the pin's x on, past the cells that stay where they are
    set fixed {}
    foreach other [$block getInsts] {
      if {![$other isFixed] || [[$other getMaster] isBlock]} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend fixed [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set moved 0} {$moved < 400} {incr moved} {
      set clear 1
      foreach span $fixed {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} { set clear 0; break }
      }
      if {$clear && $left + $width <= [$box xMax]} break
      set left [expr {$left + $site}]
    }
    if {$moved == 400} { error "place: no free sites for [$inst getName] in the row at its pin" }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    lappend port_buffers $inst
    incr placed_buffers
  }
  puts "place: $placed_buffers port buffers at their pins"
}
