# Steps that the stages of the functional ECO share

# Decaps and fillers whose sites new cells may take: the route stage's row fill and the ECO's own
# fillers
set eco_row_fill {ROWFILL_* ECO1_FILL_*}
set eco_fanout_limit 8
# Hold slack kept on the new scan links, on the ECO's extraction. Release 1.3 reads 0.12 ns at the
# fast corner on the same extraction and about 0.1 ns in sign-off, so a new link keeps as much.
set eco_link_hold_margin 0.1
set eco_setup_margin 0.0

proc eco_is_row_fill_name {name} {
  global eco_row_fill
  foreach pattern $eco_row_fill {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc eco_is_row_fill {inst} {
  eco_is_row_fill_name [$inst getName]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every instance with its master, place and orientation, and every net's wire, to compare the
# result against
proc eco_snapshot {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach inst [$block getInsts] {
    puts $out [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    puts $out [list net [$net getName] [eco_wire_key $net]]
  }
  close $out
}

proc eco_wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc eco_read_snapshot {path} {
  set cells [dict create]
  set nets [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  list $cells $nets
}

# Free row space: runs of row fill and empty sites in each row, keyed by the row's place. A run
# is {x1 x2 fillers}, with the fillers as {x1 x2 inst}.
proc eco_free_runs {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [list [$box yMin] [$box xMin]] [list [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box dy]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [expr {[eco_is_row_fill $inst] ? $inst : ""}]]
  }
  set runs [dict create]
  dict for {key row} $rows {
    lassign $key y row_x1
    set row_x2 [lindex $row 0]
    set pieces {}
    if {[dict exists $taken $y]} {
      foreach piece [dict get $taken $y] {
        if {[lindex $piece 1] > $row_x1 && [lindex $piece 0] < $row_x2} { lappend pieces $piece }
      }
    }
    set list {}
    set start $row_x1
    set fillers {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece x1 x2 inst
      if {$inst ne ""} {
        lappend fillers $piece
        continue
      }
      if {$x1 > $start} { lappend list [list $start $x1 $fillers] }
      set fillers {}
      set start [expr {max($start, $x2)}]
    }
    if {$row_x2 > $start} { lappend list [list $start $row_x2 $fillers] }
    dict set runs $key $list
  }
  set ::eco_rows $rows
  set ::eco_runs $runs
}

# Places INST in the free run nearest to TARGET (database units), taking out the row fill under
# it, and returns the names of the fillers taken out.
proc eco_place_in_runs {inst target} {
  global eco_rows eco_runs
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost Inf
  dict for {key row} $eco_rows {
    lassign $key y row_x1
    lassign $row row_x2 site orient row_height
    if {$row_height != $height} continue
    set dy [expr {abs($y + $height / 2 - $ty)}]
    if {$dy >= $best_cost} continue
    set index 0
    foreach run [dict get $eco_runs $key] {
      lassign $run x1 x2
      if {$x2 - $x1 >= $width} {
        set x [expr {min(max($tx - $width / 2, $x1), $x2 - $width)}]
        set x [expr {$row_x1 + (($x - $row_x1) / $site) * $site}]
        if {$x < $x1} { incr x $site }
        if {$x + $width <= $x2} {
          set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $key $index $x $orient]
          }
        }
      }
      incr index
    }
  }
  if {$best eq {}} { error "eco: no free row space for [$inst getName]" }
  lassign $best key index x orient
  set y [lindex $key 0]
  lassign [lindex [dict get $eco_runs $key] $index] x1 x2 fillers
  set removed {}
  set before {}
  set after {}
  foreach piece $fillers {
    lassign $piece fx1 fx2 filler
    if {$fx2 <= $x} {
      lappend before $piece
    } elseif {$fx1 >= $x + $width} {
      lappend after $piece
    } else {
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  set pieces [list [list $x1 $x $before] [list [expr {$x + $width}] $x2 $after]]
  set pieces [lmap piece $pieces {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}]
  dict set eco_runs $key [lreplace [dict get $eco_runs $key] $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $removed
}

# Detailed placement with every other cell locked, so that only NAMES can move; their status
# comes back as it was. Returns the cells that moved.
proc eco_detailed_placement {names} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $names { dict set free $name 1 }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} continue
    set state [$inst getPlacementStatus]
    if {$state in {PLACED FIRM}} {
      dict set status [$inst getName] [list $state [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved {}
  dict for {name state} $status {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $state 0]
    if {[$inst getLocation] ne [lindex $state 1]} { lappend moved $name }
  }
  check_placement
  return $moved
}

# Nets that carry the same signal as NET through buffers and inverter pairs, as {net parity}
# from the root of the tree; the parity of NET itself is returned first. Delay cells end a tree.
proc eco_signal_tree {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} break
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} break
    if {$kind eq "inv"} { set parity [expr {1 - $parity}] }
    set net [$input getNet]
  }
  set tree {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current level
    set queue [lrange $queue 1 end]
    lappend tree [list $current $level]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} continue
      set output [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {[$output getNet] eq "NULL"} continue
      lappend queue [list [$output getNet] [expr {$kind eq "inv" ? 1 - $level : $level}]]
    }
  }
  list $parity $tree
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc eco_net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [eco_center [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    return [eco_center [$iterm getInst]]
  }
  return {0 0}
}

# The net of NET's tree, of the same parity, nearest to PLACE that has room for one more load;
# with LEAF set, only nets that drive no buffer or inverter (clock-tree leaves)
proc eco_pick_net {net place {leaf 0}} {
  global eco_fanout_limit
  lassign [eco_signal_tree $net] parity tree
  lassign $place px py
  set best ""
  set best_distance Inf
  foreach item $tree {
    lassign $item candidate level
    if {$level != $parity || [eco_loads $candidate] >= $eco_fanout_limit} continue
    if {$leaf} {
      set inner 0
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { set inner 1 }
      }
      if {$inner} continue
    }
    lassign [eco_net_place $candidate] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no net with room for a load carries the signal of [$net getName]" }
  return $best
}

# Scan links: each scan flop with the flop or port that feeds its SCD, through buffers and delay
# cells, as a dict of flop name to {predecessor SCD-net}
proc eco_scan_links {} {
  set block [ord::get_db_block]
  set links [dict create]
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$inst findITerm SCE] eq "NULL" || [$scd getNet] eq "NULL"} continue
    set net [$scd getNet]
    set source ""
    for {set depth 0} {$depth < 16 && $source eq ""} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [list port [$bterm getName]] }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$source ne "" || $driver eq ""} break
      set from [$driver getInst]
      if {[$from findITerm SCD] ne "NULL"} {
        set source [list flop [$from getName]]
      } elseif {[$from findITerm A] ne "NULL" && [llength [$from getITerms]] <= 4} {
        set net [[$from findITerm A] getNet]
      } else {
        break
      }
    }
    if {$source eq ""} { error "eco: no scan source for [$inst getName]" }
    dict set links [$inst getName] [list $source [[$scd getNet] getName]]
  }
  return $links
}

# flops in each chain, by its scan input port
proc eco_chain_lengths {links} {
  set next [dict create]
  set starts {}
  dict for {flop link} $links {
    lassign [lindex $link 0] kind name
    if {$kind eq "port"} {
      lappend starts [list $name $flop]
    } else {
      dict set next $name $flop
    }
  }
  set lengths {}
  foreach start [lsort -dictionary -index 0 $starts] {
    lassign $start port flop
    set count 0
    while {$flop ne "" && $count <= [dict size $links]} {
      incr count
      set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
    }
    lappend lengths $port $count
  }
  return $lengths
}

# Where a net's new route may run: its old wire shape by shape, its pins, and for a pin that the
# old wire does not reach the box from the pin to the nearest shape. A net without a wire takes
# the box round its pins.
proc eco_net_reach {net} {
  set pins [lmap iterm [$net getITerms] {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {![llength $shapes]} {
    if {![llength $pins]} { return {} }
    return [list [list [tcl::mathfunc::min {*}[lmap b $pins {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $pins {lindex $b 1}]] \
      [tcl::mathfunc::max {*}[lmap b $pins {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $pins {lindex $b 3}]]]]
  }
  set reach $shapes
  foreach pin $pins {
    lassign $pin x1 y1 x2 y2
    set best {}
    set best_distance Inf
    foreach box $shapes {
      lassign $box bx1 by1 bx2 by2
      set distance [expr {max(0, $bx1 - $x2, $x1 - $bx2) + max(0, $by1 - $y2, $y1 - $by2)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $box
      }
    }
    if {$best_distance == 0} {
      lappend reach $pin
    } else {
      lassign $best bx1 by1 bx2 by2
      lappend reach [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
    }
  }
  return $reach
}

# Fill within DISTANCE (um) of BOXES on LAYERS taken out as whole pieces, as fill_clear does, with
# the boxes found through a grid: a net's reach is hundreds of shapes. Returns the boxes to fill
# again.
proc eco_fill_clear {boxes distance layers} {
  set block [ord::get_db_block]
  set grow [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set cell [expr {10 * [$block getDbUnitsPerMicron]}]
  set grid [dict create]
  set grown {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    lappend grown $box
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell} {incr i} {
      for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
        dict lappend grid "$i $j" $box
      }
    }
  }
  set edges [dict create]
  set taken [dict create]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {[lsearch -exact $layers $layer] < 0} continue
    set rect [$fill getRect]
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    lassign $box fx1 fy1 fx2 fy2
    foreach key [list "$layer x $fx1" "$layer x $fx2" "$layer y $fy1" "$layer y $fy2"] {
      dict lappend edges $key [list $fill {*}$box]
    }
    set hit 0
    for {set i [expr {$fx1 / $cell}]} {$i <= $fx2 / $cell && !$hit} {incr i} {
      for {set j [expr {$fy1 / $cell}]} {$j <= $fy2 / $cell && !$hit} {incr j} {
        if {![dict exists $grid "$i $j"]} continue
        foreach area [dict get $grid "$i $j"] {
          lassign $area x1 y1 x2 y2
          if {$fx2 > $x1 && $fx1 < $x2 && $fy2 > $y1 && $fy1 < $y2} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} { dict set taken $fill [list $layer {*}$box] }
  }
  # the rest of each piece: every rectangle that touches a taken one, edge or corner
  set queue [dict keys $taken]
  while {[llength $queue]} {
    set fill [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lassign [dict get $taken $fill] layer x1 y1 x2 y2
    foreach {axis value} [list x $x1 x $x2 y $y1 y $y2] {
      if {![dict exists $edges "$layer $axis $value"]} continue
      foreach other [dict get $edges "$layer $axis $value"] {
        lassign $other name ox1 oy1 ox2 oy2
        if {[dict exists $taken $name]} continue
        if {$ox2 >= $x1 && $ox1 <= $x2 && $oy2 >= $y1 && $oy1 <= $y2} {
          dict set taken $name [list $layer $ox1 $oy1 $ox2 $oy2]
          lappend queue $name
        }
      }
    }
  }
  set refill $grown
  dict for {fill box} $taken {
    lappend refill [lrange $box 1 end]
    odb::dbFill_destroy $fill
  }
  puts "fill: [dict size $taken] tiles taken out around [llength $boxes] shapes, whole pieces"
  return $refill
}

# Routes NETS again through fill taken out around them, and lays the fill again after
proc eco_route {nets tag} {
  global eco_fill_clearance results fill_layers
  set block [ord::get_db_block]
  global_route -start_incremental
  set reach {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend reach {*}[eco_net_reach $net]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set routing_layers [lrange [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}] 0 4]
  set cleared [eco_fill_clear $reach $eco_fill_clearance $routing_layers]
  global_route -end_incremental
  detailed_route -output_drc $results/${tag}.drc.rpt -verbose 1

  # The router keeps only the least metal space from fill, and a new route may leave the old
  # wire's reach, while the filler rules want 0.42 um (MxFil.c). Fill round the new wires goes out
  # as whole pieces too, before the fill is laid again.
  set routed {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend routed {*}[eco_net_reach $net]
  }
  lappend cleared {*}[eco_fill_clear $routed $eco_fill_clearance $routing_layers]
  set kept $fill_layers
  set fill_layers $routing_layers
  fill_metal $results/fill_$tag $cleared
  set fill_layers $kept
}

# extracted wires, fill included, with the capacitance spread of each corner
proc eco_extract {tag} {
  global extraction_rules results corners capacitance_spread
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/$tag.spef
  set spef [read [set file [open $results/$tag.spef]]]
  close $file
  foreach name $corners {
    set scaled $results/${tag}_$name.spef
    set file [open $scaled w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $name] PF"] $spef]
    close $file
    read_spef -corner $name $scaled
  }
  report_worst_slack -max
  report_worst_slack -min
}
