# Scan chains by clock and by location, on the first global placement

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source [file join [file dirname [info script]] clock_port.tcl]

# a tied-off scan output is freed for its chain: the tie cell, or a buffer fed by one, is cut away
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_tie {inst} {
  string match {sg13g2_tie*} [[$inst getMaster] getName]
}

proc drop_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  odb::dbInst_destroy $inst
}

proc free_output {port} {
  set net [port_net $port]
  set driver [driver_of $net]
  if {$driver eq ""} { return $net }
  set inst [$driver getInst]
  set tie $inst
  if {![is_tie $inst]} {
    set input [$inst findITerm A]
    set source [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [driver_of [$input getNet]]}]
    if {$source eq "" || ![is_tie [$source getInst]]} {
      error "$port is already driven by [$inst getName]"
    }
    set tie [$source getInst]
    $input disconnect
  }
  $driver disconnect
  drop_if_unused $inst
  if {$tie ne $inst} { drop_if_unused $tie }
  return $net
}

# partition chains go straight to their own top ports
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] findMTerm {scan_in[0]}] eq "NULL"} continue
  regexp {(\d+)$} [$inst getName] -> index
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $index + $k}]
    set in_pin [$inst findITerm "scan_in\[$k\]"]
    if {[$in_pin getNet] eq "NULL"} { $in_pin connect [port_net "scan_in\[$chain\]"] }
    set out_pin [$inst findITerm "scan_out\[$k\]"]
    if {[$out_pin getNet] eq "NULL"} { $out_pin connect [free_output "scan_out\[$chain\]"] }
  }
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
  puts "scan: [llength $flops] flops on clock '$clock'"
}

set scan_enable [port_net scan_en]
set buffer_master [$db findMaster sg13g2_buf_1]
foreach spec $scan_chains {
  set clock [lindex $spec 0]
  set chains [lrange $spec 1 end]
  if {![dict exists $domains $clock]} { error "no scan flops on clock $clock" }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # vertical stripes of equal count, one chain each
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [center $inst] 0]}]]
  set count [llength $chains]
  set size [expr {([llength $by_x] + $count - 1) / $count}]
  foreach chain $chains {
    set members [lmap item [lrange $by_x 0 [expr {$size - 1}]] {lindex $item 0}]
    set by_x [lrange $by_x $size end]

    # nearest neighbour from the scan input pin
    set here [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
    set here [list $here [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
    set order {}
    set left [lmap inst $members {list $inst {*}[center $inst]}]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set i 0
      foreach item $left {
        set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
        if {$distance < $best_distance} { set best $i; set best_distance $distance }
        incr i
      }
      set item [lindex $left $best]
      lappend order [lindex $item 0]
      set here [lrange $item 1 2]
      set left [lreplace $left $best $best]
    }

    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      set first_stage 0
      foreach pattern $sync_first_stage {
        if {[string match $pattern [[lindex $order $i] getName]]} { set first_stage 1 }
      }
      if {!$first_stage} break
    }
    if {$i < 0} { error "chain $chain holds only synchronizer first stages" }
    if {$i != $last} {
      set order [linsert [lreplace $order $i $i] end [lindex $order $i]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    # Where the level buffers its scan inputs at their pins, a chain of its own registers starts
    # behind a buffer of its own too. Without it, repair buffered scan_in[17] next to its first
    # flop, 640 um from the pin, and the chip model read that port up to 41 ps off the flat layout.
    if {[info exists port_buffer_ports]} {
      set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
      [$input_buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$input_buffer findITerm X] connect $previous
      set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      $input_buffer setLocation [$pin xMin] [$pin yMin]
      $input_buffer setPlacementStatus PLACED
    }
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm Q] connect $previous
      }
    }
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm X] connect [free_output "scan_out\[$chain\]"]
    $port_buffer setLocation {*}[lmap value [center [lindex $order end]] {expr {int($value)}}]
    $port_buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
if {[dict size $domains]} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}
