# Spare flops near the registers of another clock move to that clock and into its chain
#
# The registers of the register port settle only once the cells are legalized: at the first global
# placement the crossing's registers stood up to 240 um east of where they end, and legalization
# moved some by 200 um more. So every spare flop is stitched on the level's clock first, and the
# flops of clusters within reach of the other clock's registers move over once those registers are
# on their sites. The second round of repair then sees the new links.

if {![info exists spare_near_clock]} return
source [file join [file dirname [info script]] .. scan clock_port.tcl]
lassign $spare_near_clock near_clock near_reach
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near_net [[$block findBTerm $near_clock] getNet]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# chained registers of the other clock, and the clusters' centres
set near_registers {}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SPARE_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  if {[clock_port $clock_pin] eq $near_clock} { lappend near_registers $inst }
}

set moved 0
dict for {cluster insts} $clusters {
  set x 0.0
  set y 0.0
  set flop ""
  foreach inst $insts {
    lassign [centre_of $inst] cx cy
    set x [expr {$x + $cx / [llength $insts]}]
    set y [expr {$y + $cy / [llength $insts]}]
    if {[$inst findITerm SCD] ne "NULL"} { set flop $inst }
  }
  set nearest ""
  set distance Inf
  foreach register $near_registers {
    lassign [centre_of $register] rx ry
    set d [expr {hypot($rx - $x, $ry - $y)}]
    if {$d < $distance} { set distance $d; set nearest $register }
  }
  if {$flop eq "" || $distance > $near_reach * $dbu} continue

  # out of its chain: what its output fed, only the link on to the next member or the chain's
  # port, now takes the net that fed its scan data
  set previous [[$flop findITerm SCD] getNet]
  set output [[$flop findITerm Q] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $flop} continue
    $load disconnect
    $load connect $previous
  }
  foreach port [$output getBTerms] {
    $port disconnect
    $port connect $previous
  }
  [$flop findITerm SCD] disconnect

  # into the other chain ahead of the nearest of its registers, so that no chain ends on it
  set link [[$nearest findITerm SCD] getNet]
  [$nearest findITerm SCD] disconnect
  [$nearest findITerm SCD] connect $output
  [$flop findITerm SCD] connect $link
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $near_net
  puts [format "spares: %s on %s ahead of %s, %.1f um from it" [$flop getName] $near_clock [$nearest getName] \
    [expr {$distance / $dbu}]]
  incr moved
}
puts "spares: $moved spare flops moved to $near_clock"
