# Floorplan, scan and spare cell check of a placed level, read from its DEF

set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/$level.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$level eq "vdec"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set results 0

# One line per result under a key of its own. tb/pending may list a failing key as
# check-floorplan-LEVEL/KEY, and the closing count tells a finished check from a crash.
proc result {key ok text} {
  global failures results
  incr results
  if {$ok} {
    puts "pass $key: $text"
  } else {
    puts "FAIL $key: $text"
    incr failures
  }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc overlaps {box x0 y0 x1 y1} {
  expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}
}

# utilization as planned: standard cells over the rows left to them, less blockages
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b yMin] >= [$box yMax] || [$b yMax] <= [$box yMin]} continue
    set left {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {[$b xMax] <= $x0 || [$b xMin] >= $x1} { lappend left $piece; continue }
      if {[$b xMin] > $x0} { lappend left [list $x0 [$b xMin]] }
      if {[$b xMax] < $x1} { lappend left [list [$b xMax] $x1] }
    }
    set pieces $left
  }
  foreach piece $pieces {
    set free [expr {$free + [um [expr {[lindex $piece 1] - [lindex $piece 0]}]] * [um [$box dy]]}]
  }
}
# The rows are planned for the routed cell area at 62%, so the floorplan starts at 62% less the
# growth through tree and repair, and placement may take the cells up to the routed figure but not
# past it. The top's rows are set by the column of u_chan0, so the top misses the lower bound.
set percent [expr {100.0 * $cell_area / $free}]
set planned [expr {100.0 * $utilization}]
set routed [expr {100.0 * $routed_utilization}]
set lowest [expr {$planned - 1.0}]
result utilization [expr {$percent >= $lowest && $percent <= $routed}] \
  [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows), planned %.1f%% at the floorplan for %.0f%% routed" \
    $percent $cell_area $free $planned $routed]

# pins by edge and span, in um
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc edge_of {name} {
  global die_width die_height
  lassign [pin_box $name] x0 y0 x1 y1
  if {$y0 <= 0.01} { return bottom }
  if {$y1 >= $die_height - 0.01} { return top }
  if {$x0 <= 0.01} { return left }
  if {$x1 >= $die_width - 0.01} { return right }
  return inside
}
proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}
proc pins_on {key patterns edge low high} {
  set names [pins_matching $patterns]
  set bad {}
  foreach name $names {
    lassign [pin_box $name] x0 y0 x1 y1
    set along [expr {$edge in {top bottom} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {[edge_of $name] ne $edge || $along < $low || $along > $high} { lappend bad $name }
  }
  result $key [expr {[llength $names] > 0 && [llength $bad] == 0}] \
    [format "%d pins %s on the %s edge within %.1f .. %.1f um%s" [llength $names] $patterns $edge $low $high \
      [expr {[llength $bad] ? ", not so: [lrange $bad 0 4]" : ""}]]
}

proc macros_of {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# top FIFO SRAMs: two facing pairs, R0 over MX with a channel between them, pins into the channel
proc facing_pairs {srams} {
  set by_y [lsort -decreasing -integer -index 1 [lmap inst $srams {list $inst [[$inst getBBox] yMin]}]]
  set good 1
  foreach {upper lower} [lmap item $by_y {lindex $item 0}] {
    set ub [$upper getBBox]
    set lb [$lower getBBox]
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX" || [$ub xMin] != [$lb xMin] || [$ub yMin] <= [$lb yMax]} {
      set good 0
    }
  }
  return $good
}

# partition banks: two pairs side by side, R90 west of MXR90, level, with a channel between them.
# The pin sides are read from the A_DOUT iterm boxes, not inferred from the names. Every bit of a
# pair must lie on the channel side of both banks at one height, which an R270 or MYR90 partner
# breaks by reversing the bit order.
proc turned_pairs {banks} {
  global macro_halo row_min_width
  set faults {}
  set channels {}
  set by_x [lsort -integer -index 1 [lmap inst $banks {list $inst [[$inst getBBox] xMin]}]]
  foreach {west east} [lmap item $by_x {lindex $item 0}] {
    set wb [$west getBBox]
    set eb [$east getBBox]
    set pair "[$west getName] [$west getOrient] and [$east getName] [$east getOrient]"
    if {[$west getOrient] ne "R90" || [$east getOrient] ne "MXR90"} {
      lappend faults "$pair, planned R90 and MXR90"
    }
    if {[$wb yMin] != [$eb yMin] || [$wb yMax] != [$eb yMax]} {
      lappend faults "$pair not level"
    }

    # The channel holds the read registers, so it needs a row past both halos.
    set channel [um [expr {[$eb xMin] - [$wb xMax]}]]
    lappend channels [format %.2f $channel]
    if {$channel < 2 * $macro_halo + $row_min_width} {
      lappend faults [format "%s %.2f um apart" $pair $channel]
    }

    set x0 [expr {[um [$wb xMax]] - 1.0}]
    set x1 [expr {[um [$eb xMin]] + 1.0}]
    set outside 0
    set shifted 0
    set bits 0
    foreach iterm [$west getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match {A_DOUT\[*\]} $name]} continue
      incr bits
      set wp [$iterm getBBox]
      set ep [[$east findITerm $name] getBBox]
      foreach pin [list $wp $ep] {
        if {[um [$pin xMin]] < $x0 || [um [$pin xMax]] > $x1} { incr outside }
      }
      if {[$wp yMin] + [$wp yMax] != [$ep yMin] + [$ep yMax]} { incr shifted }
    }
    if {$bits == 0 || $outside} { lappend faults "$pair, $outside of [expr {2 * $bits}] A_DOUT pins outside the channel" }
    if {$shifted} { lappend faults "$pair, $shifted of $bits A_DOUT bits at different heights" }
  }
  list $faults $channels
}

set srams [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {$level eq "vdec_channel"} {
  set half [expr {$die_width / 2}]
  pins_on south_pins {vclk rst_n adc_data*} bottom $half $die_width
  set north {pix_* cfg_* bist_* scan_* test_mode}
  pins_on north_pins $north top $half $die_width
  result pin_sides [expr {[llength [pins_matching *]] == [llength [pins_matching {vclk rst_n adc_data*}]] + [llength [pins_matching $north]]}] \
    "every pin is a south or a north pin"

  set faults [list "[llength $srams] banks"]
  set channels {}
  if {[llength $srams] == 4} {
    lassign [turned_pairs $srams] faults channels
    set lowest_top [lindex [lsort -real [lmap inst $srams {um [[$inst getBBox] yMax]}]] 0]
    if {$die_height - $lowest_top >= 0.05 * $die_height} {
      lappend faults [format "a bank top %.2f um below the north edge" [expr {$die_height - $lowest_top}]]
    }
  }
  result banks [expr {![llength $faults]}] \
    "four banks at the north edge as two pairs, R90 west of MXR90, channels [join $channels { and }] um, A_DOUT pins facing in one bit order[expr {[llength $faults] ? ", not so: [join [lrange $faults 0 3] {; }]" : ""}]"
} else {
  lassign $keepout kx0 ky0 kx1 ky1
  set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of $partition_cell]]
  set spans {}
  foreach inst $parts orient $partition_orient {
    set box [$inst getBBox]
    lappend spans [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
  lassign [lindex $spans 0] c0x0 c0y0 c0x1 c0y1 c0o
  lassign [lindex $spans 1] c1x0 c1y0 c1x1 c1y1 c1o
  lassign [lindex $spans 2] c2x0 c2y0 c2x1 c2y1 c2o
  lassign [lindex $spans 3] c3x0 c3y0 c3x1 c3y1 c3o
  result u_chan0_place [expr {[llength $parts] == 4 && $c0o eq "R0" && abs($c0x0 - 10.0) < 0.01 && $c0y0 >= $ky1 && $c0y0 <= $ky1 + 30.0}] \
    "u_chan0 R0 at x 10 directly above the keep-out"
  result partition_places [expr {$c1o eq "R0" && $c2o eq "MY" && $c3o eq "MY" && abs($c1y0 - 30.0) < 0.01 && abs($c2y0 - 30.0) < 0.01 \
    && abs($c3y0 - 30.0) < 0.01}] "u_chan1 R0, u_chan2 and u_chan3 MY, 30 um above the south edge"
  set gaps [list [expr {$c1x0 - $c0x1}] [expr {$c2x0 - $c1x1}] [expr {$c3x0 - $c2x1}]]
  result partition_channels [expr {[lindex [lsort -real $gaps] end] <= 30.0 + 1e-6 && [lindex [lsort -real $gaps] 0] > 0.0}] \
    [format "channels between the partitions %.2f, %.2f and %.2f um, 30 um at most" {*}$gaps]
  result die_area [expr {$die_width * $die_height <= 7.0e6}] [format "die %.2f x %.2f um, %.4f mm2, 7.0 mm2 at most" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

  # The die must be a landscape rectangle of about 3:2. We read "about" as within 10% of 1.5,
  # which admits the first planned outline of 3,320 x 2,100 um (1.58).
  set aspect [expr {$die_width / $die_height}]
  result aspect_ratio [expr {$aspect >= 1.35 && $aspect <= 1.65}] \
    [format "die aspect ratio %.3f, landscape 3:2 within 10%% (1.35 .. 1.65)" $aspect]

  result fifo_pairs [expr {[llength $srams] == 4 && [facing_pairs [lrange [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] 0 1]] \
    && [facing_pairs [lrange [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] 2 3]] \
    && [lindex [lsort -real [lmap inst $srams {um [[$inst getBBox] yMin]}]] 0] >= $c1y1}] \
    "FIFO SRAMs as a 2x2 cluster in the top region, R0 over MX, pins facing the shared channel"
  set cluster_x0 [lindex [lsort -real [lmap inst $srams {um [[$inst getBBox] xMin]}]] 0]
  set cluster_x1 [lindex [lsort -real [lmap inst $srams {um [[$inst getBBox] xMax]}]] end]
  result fifo_cluster [expr {[llength $srams] && $cluster_x0 >= $c1x0 && $cluster_x1 <= $c3x1}] \
    [format "FIFO cluster at x %.2f .. %.2f um, within u_chan1 .. u_chan3 at %.2f .. %.2f um, clear of u_chan0" \
      $cluster_x0 $cluster_x1 $c1x0 $c3x1]

  # keep-out: no cell, row, pin, strap or unblocked routing layer
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} { lappend intruders [$inst getName] }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} { lappend intruders [$row getName] }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} { lappend intruders [$bterm getName] }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire $kx0 $ky0 $kx1 $ky1]} { lappend intruders "[$net getName] strap" }
      }
    }
  }
  result keep_out_cells [expr {[llength $intruders] == 0}] "keep-out free of cells, rows, pins and straps[expr {[llength $intruders] ? ": [lrange [lsort -unique $intruders] 0 4]" : ""}]"
  set covered {}
  foreach obstruction [$block getObstructions] {
    if {[overlaps [$obstruction getBBox] $kx0 $ky0 $kx1 $ky1] && [um [[$obstruction getBBox] xMax]] >= $kx1 && [um [[$obstruction getBBox] yMax]] >= $ky1} {
      lappend covered [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set open {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} { lappend open [$layer getName] }
  }
  result keep_out_routing [expr {[llength $open] == 0}] "keep-out closed to routing on every layer[expr {[llength $open] ? ", open: $open" : ""}]"

  # pins
  foreach inst $parts span $spans {
    regexp {(\d+)$} [$inst getName] -> index
    pins_on adc${index}_pins "adc${index}_data*" bottom [expr {max([lindex $span 0], $kx1)}] [lindex $span 2]
  }
  pins_on clock_reset_pins {vclk vrst_n} bottom $kx1 [expr {$kx1 + 50.0}]
  pins_on register_pins {rclk rrst_n reg_*} right $c1y1 $die_height
  pins_on output_pins {out_*} top $cluster_x0 $cluster_x1
  set out_west [lindex [lsort -real [lmap name [pins_matching out_*] {lindex [pin_box $name] 0}]] 0]
  pins_on scan_pins {scan_* test_mode} top 0 $out_west
}

# pins against the level's pin table: same set of names, and each on its row's layer and rectangle
proc table_faults {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [dict create]
  set faults {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 7} {
      lappend faults "$path line $number unread"
      continue
    }
    lassign $line name edge layer x y width depth
    if {$edge in {bottom top}} {
      lassign [list $width $depth] w h
    } elseif {$edge in {left right}} {
      lassign [list $depth $width] w h
    } else {
      lappend faults "$name: edge $edge"
      continue
    }
    dict set rows $name [list $layer [expr {round(($x - $w / 2.0) * $dbu)}] [expr {round(($y - $h / 2.0) * $dbu)}] \
      [expr {round(($x + $w / 2.0) * $dbu)}] [expr {round(($y + $h / 2.0) * $dbu)}]]
  }
  close $file
  if {![dict size $rows]} { lappend faults "$path has no rows" }
  set seen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend seen $name
    if {![dict exists $rows $name]} {
      lappend faults "$name has no row"
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$shapes ne [list [dict get $rows $name]]} {
      lappend faults "$name at [lmap shape $shapes {lmap v $shape {expr {[string is integer $v] ? $v / double($dbu) : $v}}}]"
    }
  }
  foreach name [dict keys $rows] {
    if {$name ni $seen} { lappend faults "row $name has no pin" }
  }
  return $faults
}
set pin_table $root/constraints/pins/$level.pins
set faults [table_faults $pin_table]
result pin_table [expr {[llength $faults] == 0}] "pins as in the pin table[expr {[llength $faults] ? ", [llength $faults] not so: [join [lrange $faults 0 3] {; }]" : ""}]"

# sites in front of the pins that the level keeps clear: no spare or other fixed cell there
if {[info exists spare_keep_clear]} {
  source $root/flow/common/keep_clear.tcl
  set boxes [keep_clear_boxes $spare_keep_clear]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach clear $boxes {
      lassign $clear x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
      }
    }
  }
  result pin_keep_clear [expr {[llength $boxes] > 0 && [llength $intruders] == 0}] \
    "[llength $boxes] boxes in front of [lindex $spare_keep_clear 0] pins free of fixed cells[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
}

# signal routing and supply layers
set top_signal [lindex [split $signal_layers -] end]
set layers [[[ord::get_db] getTech] getLayers]
set top_signal_level [[[[ord::get_db] getTech] findLayer $top_signal] getRoutingLevel]
set supply_level [[[[ord::get_db] getTech] findLayer [lindex $supply_pin_layers end]] getRoutingLevel]
result signal_layers [expr {$top_signal eq "Metal5"}] "signal routing up to $top_signal, planned Metal5"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$pin_level != $supply_level} { lappend high_pins [$bterm getName] }
      } elseif {$pin_level > $top_signal_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] "signal pins at or under $top_signal, supply pins on [lindex $supply_pin_layers end]"
set high_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_level} { incr high_straps }
    }
  }
}
result supply_straps [expr {$high_straps == 0}] "no supply strap above [lindex $supply_pin_layers end]"

# scan chains: port to port through scan flops, passing the buffers, inverter pairs and delay cells of repair
proc is_repeater {inst} {
  regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} [[$inst getMaster] getName]
}

proc loads_through_buffers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [lindex [lmap o [$inst getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0]
      set flip [string match {sg13g2_inv*} [[$inst getMaster] getName]]
      lappend found {*}[loads_through_buffers [$output getNet] [expr {$inverted ^ $flip}]]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm $inverted] }
  }
  return $found
}

source $root/flow/scan/clock_port.tcl

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend scan_flops $inst }
}
set seen [dict create]
set chain_count [expr {$level eq "vdec" ? 20 : 4}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  set error ""
  for {set step 0} {$step < 100000} {incr step} {
    set next {}
    foreach load [loads_through_buffers $net] {
      set item [lindex $load 0]
      if {[string match *dbBTerm* $item]} {
        if {[string match scan_out* [$item getName]]} { lappend next "port:[$item getName]" }
      } elseif {[[$item getMTerm] getName] eq "SCD" || ([[[$item getInst] getMaster] isBlock] && [string match scan_in* [[$item getMTerm] getName]])} {
        lappend next $item
      }
    }
    if {[llength $next] != 1} { set error "[llength $next] scan loads after [expr {$last eq "" ? "the scan input" : $last}]"; break }
    set next [lindex $next 0]
    if {[string match port:* $next]} {
      if {$next ne "port:scan_out\[$chain\]"} { set error "ends on $next" }
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$next getMTerm] getName] -> bit
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      set last "[$inst getName]/scan_out\[$bit\]"
      lappend clocks partition
      continue
    }
    if {[dict exists $seen [$inst getName]]} { set error "[$inst getName] in two chains"; break }
    dict set seen [$inst getName] $chain
    incr length
    set last [$inst getName]
    lappend clocks [clock_port [$inst findITerm CLK]]
    set net [[$inst findITerm Q] getNet]
  }
  foreach pattern $sync_first_stage {
    if {[string match $pattern $last]} { set error "ends on a synchronizer's first stage, $last" }
  }
  set expected partition
  foreach spec $scan_chains {
    if {$chain in [lrange $spec 1 end]} { set expected [lindex $spec 0] }
  }
  set clocks [lsort -unique $clocks]
  if {$error eq "" && $length > 0 && $clocks ne [list $expected]} { set error "clocks $clocks, planned $expected" }
  if {$error eq "" && $length == 0 && $clocks ne "partition"} { set error "no flops" }
  result scan_chain_$chain [expr {$error eq ""}] "scan chain $chain: [expr {$length ? "$length flops" : "through the partition"}][expr {$error ne "" ? ", $error" : ""}]"
}
result scan_flops [expr {[dict size $seen] == [llength $scan_flops]}] "[dict size $seen] of [llength $scan_flops] scan flops in chains"

# scan enable: every scan flop, through a buffer tree of even polarity
set enabled 0
set inverted 0
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load item flip
  if {![string match *dbBTerm* $item] && [[$item getMTerm] getName] in {SCE scan_en}} {
    incr enabled
    incr inverted $flip
  }
}
set tree 0
set widest 0
proc count_tree {net} {
  global tree widest
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      incr tree
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal]} { count_tree [$o getNet] }
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
count_tree [[$block findBTerm scan_en] getNet]
result scan_enable [expr {$enabled >= [llength $scan_flops] && $inverted == 0 && $tree > 0 && $widest <= 8}] \
  "scan_en reaches $enabled scan enable pins ($inverted inverted) through a tree of $tree buffers and inverters, widest fanout $widest"

# spare clusters: the cells of each, its ties, and the reach from every logic cell
set clusters [dict create]
set spare_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(fill|decap)} $master]} continue
  if {[regexp {^(SPARE_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    incr spare_count
  } else {
    incr cell_count
  }
}
puts [format "cells: %d without the spares, %d spare cells in %d clusters beside them (%.1f%%)" \
  $cell_count $spare_count [dict size $clusters] [expr {100.0 * $spare_count / max(1, $cell_count)}]]

proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  return ""
}

set planned_cells [dict create]
foreach {cell count} $spare_cells {
  dict set planned_cells $cell $count
}
set faults {}
set by_type [dict create]
set centres [dict create]
dict for {cluster insts} $clusters {
  set found [dict create]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] / [llength $insts]}]
    set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] / [llength $insts]}]
    if {[string match {sg13g2_tie*} $master]} continue
    dict incr found $master
    set clock ""
    if {[$inst findITerm CLK] ne "NULL"} { set clock [clock_port [$inst findITerm CLK]] }
    dict incr by_type "$master[expr {$clock ne "" ? " on $clock" : ""}]"

    # inputs from a tie cell of the same cluster, outputs open; a flop's scan pins and clock excepted
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SCD SCE Q}} continue
      if {[$iterm isInputSignal]} {
        set tie [tie_of $iterm]
        set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        if {$tie eq "" || ![string match "${cluster}_*" [$tie getName]] || [[$tie getMaster] getName] ne $wanted} {
          lappend faults "[$inst getName]/$pin not on a $wanted of its cluster"
        }
      } elseif {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        lappend faults "[$inst getName]/$pin drives a load"
      }
    }
    if {[$inst findITerm CLK] ne "NULL" && $clock eq ""} { lappend faults "[$inst getName] has no clock" }
  }
  if {[lsort -stride 2 -index 0 $found] ne [lsort -stride 2 -index 0 $planned_cells]} {
    lappend faults "$cluster holds $found"
  }
  dict set centres $cluster [list $x $y]
}
dict for {type count} [lsort -stride 2 -index 0 $by_type] {
  puts "spares: $count $type"
}
result spare_clusters [expr {[dict size $clusters] > 0 && ![llength $faults]}] \
  "[dict size $clusters] spare clusters, each with its planned cells, inputs on its own tie cells, outputs open[expr {[llength $faults] ? ", not so: [join [lrange $faults 0 3] {; }]" : ""}]"

# Every logic cell of the grid's area must have a cluster's centre within reach. Where the level
# keeps spares out of its blockages, the cells in them are counted apart.
proc is_clock_tree {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set blocked {}
if {$spare_outside_blockages} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set limit [expr {$spare_reach + $spare_tolerance}]
set largest 0.0
set farthest ""
set held 0
set apart 0
set beyond 0
set centre_list [dict values $centres]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(fill|decap|tie|antenna)} $master]} continue
  if {[string match SPARE_* [$inst getName]] || [is_clock_tree $inst]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set inside 1
  foreach b $blocked {
    lassign $b bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set inside 0; break }
  }
  if {!$inside} { incr apart; continue }
  incr held
  set nearest Inf
  foreach centre $centre_list {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest > $limit} { incr beyond }
  if {$nearest > $largest} {
    set largest $nearest
    set farthest [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
  }
}
result spare_reach [expr {$held > 0 && [llength $centre_list] > 0 && $beyond == 0}] \
  [format "spare reach: a cluster within %.1f um of every one of %d logic cells (largest, %s), limit %.0f + %.0f um%s%s" \
    $largest $held $farthest $spare_reach $spare_tolerance [expr {$beyond ? ", $beyond cells beyond it" : ""}] \
    [expr {$apart ? ", $apart cells in the blocked zones left out" : ""}]]

# A cluster within reach of another clock's registers carries its flop on that clock. The clock is
# chosen at the first global placement, and registers and clusters move a little after it, so within
# the tolerance of the reach either clock is accepted.
if {[info exists spare_near_clock]} {
  lassign $spare_near_clock near_clock near_reach
  set registers {}
  foreach inst $scan_flops {
    if {[string match SPARE_* [$inst getName]] || [clock_port [$inst findITerm CLK]] ne $near_clock} continue
    set box [$inst getBBox]
    lappend registers [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  }
  set wrong {}
  set near_count 0
  dict for {cluster insts} $clusters {
    lassign [dict get $centres $cluster] x y
    set nearest Inf
    foreach register $registers {
      set nearest [expr {min($nearest, hypot($x - [lindex $register 0], $y - [lindex $register 1]))}]
    }
    foreach inst $insts {
      if {[$inst findITerm CLK] eq "NULL"} continue
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock eq $near_clock} { incr near_count }
      if {($nearest <= $near_reach - $spare_tolerance && $clock ne $near_clock) ||
          ($nearest > $near_reach + $spare_tolerance && $clock ne $spare_clock)} {
        lappend wrong [format "%s on %s %.1f um from a register on %s" [$inst getName] $clock $nearest $near_clock]
      }
    }
  }
  result spare_flops [expr {[llength $registers] > 0 && ![llength $wrong]}] \
    [format "spare flops: %d on %s, in the clusters within %.0f um (+/- %.0f) of its %d registers, the others on %s%s" \
      $near_count $near_clock $near_reach $spare_tolerance [llength $registers] $spare_clock \
      [expr {[llength $wrong] ? ", not so: [join [lrange $wrong 0 3] {; }]" : ""}]]
}

puts "floorplan check of $level: $failures of $results results failed"
exit [expr {$failures ? 1 : 0}]
