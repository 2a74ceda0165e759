# Clock tree cells of a routed level: buffers and inverters on clock nets, leaves (those that drive a
# register's or a gate's clock pin) apart from the upper tree, and the clock gates
#
# Reads DEF with the kit's LEFs (and the partition's LEF at the top). Prints one line of counts and
# fails when the layout has no clock net or no clock tree cell.

foreach name {DEF LEF_FILES} {
  if {![info exists ::env($name)]} { puts "CLOCK TREE ERROR: $name is not set"; exit 2 }
}
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

proc is_tree_cell {master} {
  expr {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_inv_*} [$master getName]]}
}

set clock_nets 0
set leaves 0
set upper 0
set gates 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set master [[$iterm getInst] getMaster]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![is_tree_cell $master]} {
      incr sinks
    }
  }
  if {$driver eq ""} continue
  set master [$driver getMaster]
  if {[string match {sg13g2_*lgcp*} [$master getName]]} { incr gates; continue }
  if {![is_tree_cell $master]} continue
  if {$sinks > 0} { incr leaves } else { incr upper }
}
if {!$clock_nets || !($leaves + $upper)} { puts "CLOCK TREE ERROR: no clock net or no tree cell in $::env(DEF)"; exit 2 }
puts "clock tree of [$block getName]: [expr {$leaves + $upper}] buffers and inverters ($leaves leaf, $upper upper), $gates clock gates, $clock_nets clock nets"
