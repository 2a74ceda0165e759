# Diodes at the partitions' pins
#
# The partition's abstract states no gate area on its pins, so the antenna check cannot see the
# gates inside that a top wire charges, nor their drivers' diffusion. Each partition input, and
# each top gate that a partition output drives, gets a diode of its own beside the pin before
# the wires are laid.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y name} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $partition_cell} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    # Clock trunk nets are kept as built, and their last buffer stands right under the pin.
    if {[$net isDoNotTouch]} continue
    set pin [$iterm getBBox]
    set tag "[$partition getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
    if {[$iterm isInputSignal]} {
      # just outside the edge that holds the pin
      set x [$pin xCenter]
      if {[$pin yCenter] < [$box yCenter]} {
        set y [expr {[$box yMin] - 2 * 3780}]
      } else {
        set y [expr {[$box yMax] + 3780}]
      }
      add_diode $net $x $y "antenna_in_$tag"
    } else {
      set k 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
        set cell [[$load getInst] getBBox]
        add_diode $net [$cell xMax] [$cell yMin] "antenna_out_${tag}_[incr k]"
      }
    }
  }
}
puts "antennas: $diodes diodes at the partitions' pins"

global_connect
detailed_placement
check_placement
