# Top clock trunk: entry beside the PLL, trunk along the south strip to a centre node under the
# middle channel, one branch to each partition clock pin and one up that channel to the top region
#
# Every partition branch has the same number of buffers, so the four pins see vclk at the same
# time. The top's own registers hang from a tap above the channel, under which the tree builder
# grows the top region's tree. The partitions' channels have no rows, so the wire up the channel
# runs unbuffered between the strip and the tap.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $trunk_cell]
set leaf_master [$db findMaster $trunk_leaf_cell]

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a cell in the row nearest to y, on a site near x
proc place_near {inst x y} {
  set best ""
  set best_distance Inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[um $x] < [$box xMin] || [um $x] > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - [um $y])}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no row under ($x, $y) for [$inst getName]" }
  set box [$best getBBox]
  set site [$best getSpacing]
  set width [[$inst getMaster] getWidth]
  set left [expr {[um $x] - $width / 2}]
  set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
  set left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
}

set trunk_cells {}
set trunk_nets {}

# one buffer from a driving net onto a new net
proc stage {name master input x y} {
  global block trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_near $inst $x $y
  lappend trunk_cells $inst
  lappend trunk_nets $output
  return $output
}

# points at equal steps along a path of corners, the last at its end
proc steps_along {corners count} {
  set lengths {}
  set total 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$total * $k / $count}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] length $lengths {
      if {$along <= $length + 1e-6} {
        set share [expr {$length > 0 ? $along / $length : 0.0}]
        lappend points [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set along [expr {$along - $length}]
    }
  }
  return $points
}

# clock sinks by place: partitions, the pocket under the top region, the top region
set clock_net [[$block findBTerm vclk] getNet]
set partition_pins {}
set pocket_sinks {}
set region_sinks {}
set region_y0 Inf
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition_cell} {
    lappend partition_pins $iterm
    set region_y0 [expr {min($region_y0, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set partition_pins [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $partition_pins]
foreach iterm [$clock_net getITerms] {
  if {$iterm in $partition_pins} continue
  if {[lindex [center_of [[$iterm getInst] getBBox]] 1] < $region_y0} {
    lappend pocket_sinks $iterm
  } else {
    lappend region_sinks $iterm
  }
}
if {[llength $partition_pins] != 4} { error "trunk: expected four partition clock pins, found [llength $partition_pins]" }

# places: the strip's row, the partition pins, and the middle channel
set strip_y [expr {$south_strip / 2.0}]
set entry [center_of [[$block findBTerm vclk] getBBox]]
set pins {}
foreach iterm $partition_pins {
  lappend pins [center_of [$iterm getBBox]]
}
set boxes [lmap iterm $partition_pins {[$iterm getInst] getBBox}]
set middle_x [expr {([[lindex $boxes 1] xMax] + [[lindex $boxes 2] xMin]) / 2.0 / $dbu}]
set tap_y [expr {$region_y0 + $macro_halo + $tap_rise}]

# entry and trunk along the strip to the centre node
set net [stage clock_entry $trunk_master $clock_net [lindex $entry 0] $strip_y]
set points [steps_along [list [list [lindex $entry 0] $strip_y] [list $middle_x $strip_y]] [expr {$trunk_strip_stages + 1}]]
set k 0
foreach point $points {
  set net [stage [expr {$k < $trunk_strip_stages ? "clock_trunk_$k" : "clock_centre"}] $trunk_master $net {*}$point]
  incr k
}
set centre $net

# partition branches: along the strip to under the pin, and up to it
foreach iterm $partition_pins pin $pins {
  set name [[$iterm getInst] getName]
  set pin_y [expr {[lindex $pin 1] - $macro_halo / 2.0 - 1.0}]
  set path [list [list $middle_x $strip_y] [list [lindex $pin 0] $strip_y]]
  if {$pin_y > $strip_y + 1.0} {
    lappend path [list [lindex $pin 0] $pin_y]
  }
  set net $centre
  set k 0
  foreach point [steps_along $path $trunk_branch_stages] {
    set master [expr {$k == $trunk_branch_stages - 1 ? $leaf_master : $trunk_master}]
    set net [stage "clock_${name}_$k" $master $net {*}$point]
    incr k
  }
  $iterm disconnect
  $iterm connect $net
}

# pocket: the reset synchronizers, from the branch of the partition above the pocket, one stage
# before its pin. Their output register is a port register of every partition's rst_n, so delay
# cells there stand in for the partition's own tree and bring it near the other port registers.
if {[llength $pocket_sinks]} {
  set sink_x 0.0
  set sink_y 0.0
  foreach iterm $pocket_sinks {
    lassign [center_of [[$iterm getInst] getBBox]] x y
    set sink_x [expr {$sink_x + $x / [llength $pocket_sinks]}]
    set sink_y [expr {$sink_y + $y / [llength $pocket_sinks]}]
  }
  set net [[[$block findInst "clock_${pocket_branch}_[expr {$trunk_branch_stages - 2}]"] findITerm X] getNet]
  set k 0
  foreach cell $pocket_delay {
    set net [stage "clock_pocket_delay_$k" [$db findMaster $cell] $net [expr {$sink_x + 8.0 * ($k + 1)}] [expr {$sink_y + 4.0}]]
    incr k
  }
  set net [stage clock_pocket $leaf_master $net $sink_x [expr {$sink_y + 4.0}]]
  foreach iterm $pocket_sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# top region: up the middle channel, then along the region's lowest rows to the tap under the
# middle of the region's sinks. With the FIFO cluster off the die's centre, a tap at the channel
# left the tree builder a long detour round the cluster and four more levels (0.35 ns, R6).
set net $centre
for {set k 0} {$k < $trunk_top_stages - 1} {incr k} {
  set net [stage "clock_rise_$k" $trunk_master $net $middle_x $strip_y]
}
set sinks_x 0.0
foreach iterm $region_sinks {
  set sinks_x [expr {$sinks_x + [lindex [center_of [[$iterm getInst] getBBox]] 0] / [llength $region_sinks]}]
}
if {abs($sinks_x - $middle_x) > $cts_buffer_distance / 2} {
  set net [stage clock_rise_top $trunk_master $net $middle_x $tap_y]
}
set tap [stage clock_tap $trunk_master $net $sinks_x $tap_y]
foreach iterm $region_sinks {
  $iterm disconnect
  $iterm connect $tap
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
set_dont_touch [lmap net [lrange $trunk_nets 0 end-1] {get_nets [$net getName]}]
set tap_pin clock_tap/X
puts "trunk: [llength $trunk_cells] buffers, 4 partition pins, [llength $pocket_sinks] pocket sinks, [llength $region_sinks] sinks on the tap"
