# Longest routed path between the hub and each partition's cfg pins
set stage_input 7_route
source [file join [file dirname [info script]] .. .. common load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} [[$inst getMaster] getName]
}

proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# back from a partition input through repair buffers to the register that drives it
proc length_to_driver {net} {
  set total 0.0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set total [expr {$total + [wire_length $net]}]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} break
    set net [[pin_of $driver 0] getNet]
  }
  return $total
}

# on from a partition output through repair buffers to the farthest register it reaches
proc length_to_loads {net {depth 0}} {
  set longest 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock] || ![is_repeater $inst] || $depth > 64} continue
    set longest [expr {max($longest, [length_to_loads [[pin_of $inst 1] getNet] [expr {$depth + 1}]])}]
  }
  expr {[wire_length $net] + $longest}
}

# The address, write data and write strobe are one bus to all four partitions, so their nets are
# counted whole and kept apart from each partition's own valid, acknowledge and read data.
set shared {cfg_addr* cfg_wdata* cfg_write}
set shared_worst 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set worst 0.0
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![string match cfg_* $name] || $net eq "NULL"} continue
    set length [expr {[$iterm isInputSignal] ? [length_to_driver $net] : [length_to_loads $net]}]
    set on_bus 0
    foreach pattern $shared {
      if {[string match $pattern $name]} { set on_bus 1 }
    }
    if {$on_bus} {
      set shared_worst [expr {max($shared_worst, $length)}]
    } elseif {$length > $worst} {
      set worst $length
      set worst_pin $name
    }
  }
  puts [format "cfg wire: %s %.0f um to %s" [$inst getName] $worst $worst_pin]
}
puts [format "cfg wire: shared bus %.0f um at most" $shared_worst]
