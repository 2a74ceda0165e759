# Metal fill of a routed level: the free space is found from the database's own shapes, the tiles
# are laid by flow/fill/tiles.py, and each tile becomes a fill object of the database.
#
# Settings, from flow/settings/LEVEL.tcl:
#   fill_layers     layers to fill
#   fill_tile       {Metal {W SIZE SPACE} TopMetal {...}}, least width, largest size and space of a
#                   fill piece, in um
#   fill_space      {Metal {CLASS VALUE...} TopMetal {...}}, least space from each class of shape
#   fill_edge       {Metal VALUE TopMetal VALUE}, space kept from the outline
#   Each of these three may name a layer too, which then goes before its family.
#   fill_beside     critical wires' footprint, grown by this, stays free on the layers beside them
#   fill_long_net   signal nets at least this long (half perimeter, um) count as critical; 0: none
#   fill_halo       space kept on every layer from the keep-out and the strap-end strips (top)
#   fill_exclude    further boxes (um) left empty on every layer

# a setting of the layer, or else of its family
proc fill_setting {table layer} {
  if {[dict exists $table $layer]} {
    return [dict get $table $layer]
  }
  return [dict get $table [expr {[string match TopMetal* $layer] ? "TopMetal" : "Metal"}]]
}

proc fill_box {out kind layer x1 y1 x2 y2} {
  puts $out "$kind $layer $x1 $y1 $x2 $y2"
}

# routing-layer boxes of a via, relative to its origin
proc fill_via_boxes {via} {
  global fill_via_cache
  if {![info exists fill_via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set fill_via_cache($via) $boxes
  }
  return $fill_via_cache($via)
}

# routing-layer boxes of a master's pins and obstructions, in its own frame
proc fill_master_boxes {master} {
  global fill_master_cache
  set name [$master getName]
  if {![info exists fill_master_cache($name)]} {
    set boxes {}
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend geometry {*}[$mpin getGeometry]
      }
    }
    foreach box $geometry {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set fill_master_cache($name) $boxes
  }
  return $fill_master_cache($name)
}

# nets that keep fill at a distance: clock nets, and long signal nets where the level asks
proc fill_critical_nets {block} {
  global fill_long_net
  set critical [dict create]
  set limit [expr {round($fill_long_net * [$block getDbUnitsPerMicron])}]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      dict set critical [$net getName] clock
      continue
    }
    if {$limit > 0} {
      set box [$wire getBBox]
      if {[$box dx] + [$box dy] >= $limit} {
        dict set critical [$net getName] long
      }
    }
  }
  return $critical
}

# Supply strips of the top: from each end of a strap on the supply layer to the edge it faces
proc fill_strap_strips {block layer} {
  set die [$block getDieArea]
  set strips {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
        set x1 [$sbox xMin]; set y1 [$sbox yMin]; set x2 [$sbox xMax]; set y2 [$sbox yMax]
        if {$x2 - $x1 >= $y2 - $y1} {
          lappend strips [list [$die xMin] $y1 $x1 $y2] [list $x2 $y1 [$die xMax] $y2]
        } else {
          lappend strips [list $x1 [$die yMin] $x2 $y1] [list $x1 $y2 $x2 [$die yMax]]
        }
      }
    }
  }
  return $strips
}

# Every shape that fill must keep its distance from, by class, written to PATH. AREAS limits the
# fill to those boxes (database units); empty: the whole outline.
proc fill_query {path {areas {}}} {
  global fill_halo keepout supply_pin_layers fill_exclude
  set block [ord::get_db_block]
  set out [open $path w]
  set counts [dict create]

  # wires of signal and clock nets
  set critical [fill_critical_nets $block]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[dict exists $critical [$net getName]] ? "critical" : "signal"}]
    dict incr counts $kind
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [fill_via_boxes $via] {
          lassign $box layer x1 y1 x2 y2
          fill_box $out $kind $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
      } else {
        fill_box $out $kind [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # supply wires and their vias
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach box [$sbox getViaBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            fill_box $out drawn [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        } else {
          fill_box $out drawn [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }

  # cells, macros and partitions; a partition's outline counts as drawn metal on each layer that
  # it obstructs
  global partition_cell
  set partition [expr {[info exists partition_cell] ? $partition_cell : ""}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set is_partition [expr {[$master getName] eq $partition}]
    set transform [$inst getTransform]
    set outline_layers {}
    foreach box [fill_master_boxes $master] {
      lassign $box layer x1 y1 x2 y2
      set rect [odb::Rect]
      $rect init $x1 $y1 $x2 $y2
      $transform apply $rect
      fill_box $out drawn $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      if {$is_partition} { lappend outline_layers $layer }
    }
    if {$is_partition} {
      set bbox [$inst getBBox]
      foreach layer [lsort -unique $outline_layers] {
        fill_box $out outline $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
      }
      dict incr counts partition
    }
  }

  # block pins, obstructions and fill in place
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        fill_box $out drawn [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    fill_box $out drawn [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    fill_box $out fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }

  # top: keep-out and strap-end strips, each with its halo, on every layer
  if {[info exists keepout]} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($fill_halo * $dbu)}]
    set excluded [list [lmap value $keepout {expr {round($value * $dbu)}}]]
    lappend excluded {*}[fill_strap_strips $block [lindex $supply_pin_layers end]]
    foreach box $excluded {
      lassign $box x1 y1 x2 y2
      fill_box $out exclude - [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]
    }
    dict set counts excluded [llength $excluded]
  }

  if {[info exists fill_exclude]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach box $fill_exclude {
      fill_box $out exclude - {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
  }

  # outline, and where fill may go
  set die [$block getDieArea]
  fill_box $out die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  foreach box $areas {
    fill_box $out area - {*}$box
  }
  close $out
  puts "fill: [dict get $counts signal] signal and [dict size $critical] critical nets\
    ([llength [lsearch -all [dict values $critical] clock]] clock),\
    [expr {[dict exists $counts partition] ? [dict get $counts partition] : 0}] partitions,\
    [expr {[dict exists $counts excluded] ? [dict get $counts excluded] : 0}] areas excluded"
}

proc fill_settings {path} {
  global fill_layers fill_tile fill_space fill_edge fill_beside
  set tech [ord::get_db_tech]
  set out [open $path w]
  puts $out "layers $fill_layers"
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
  }
  puts $out "neighbours $routing"
  foreach name $fill_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "fill: no layer $name" }
    puts $out "tile $name [fill_setting $fill_tile $name]"
    foreach {kind value} [fill_setting $fill_space $name] {
      puts $out "space $name $kind $value"
    }
    puts $out "edge $name [fill_setting $fill_edge $name]"
  }
  puts $out "beside $fill_beside"
  puts $out "grid [expr {[$tech getManufacturingGrid] / double([$tech getDbUnitsPerMicron])}]"
  puts $out "dbu [$tech getDbUnitsPerMicron]"
  close $out
}

# Fills the level, or only AREAS (boxes in database units), around what is there
proc fill_metal {work {areas {}}} {
  global flow_dir
  file mkdir $work
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  fill_query $work/shapes.txt $areas
  fill_settings $work/settings.txt
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  if {[catch {exec $python $flow_dir/fill/tiles.py $work/shapes.txt $work/settings.txt $work/tiles.txt 2>@1} message]} {
    error "fill: the tiler stopped: $message"
  }
  puts $message
  set file [open $work/tiles.txt]
  set counts [dict create]
  set area [dict create]
  while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    dict incr counts $name
    dict set area $name [expr {([dict exists $area $name] ? [dict get $area $name] : 0.0) + ($x2 - $x1) * double($y2 - $y1)}]
  }
  close $file
  set die [$block getDieArea]
  set total [expr {[$die dx] * double([$die dy])}]
  dict for {name count} $counts {
    puts [format "fill: %-9s %7d tiles, %5.1f%% of the outline" $name $count [expr {100.0 * [dict get $area $name] / $total}]]
  }
}

# Takes out the fill within DISTANCE (um) of BOXES (database units) on LAYERS, and returns the
# boxes to fill again
proc fill_clear {boxes distance layers} {
  set block [ord::get_db_block]
  set grow [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set grown [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
  }]

  # A piece is stored as the rectangles that make it up. Taking out only those in a box left
  # slivers of its neighbours under the least width (MxFil.a1), so the whole piece goes: every
  # rectangle that touches a taken one, edge or corner, on its layer.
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
    foreach area $grown {
      lassign $area x1 y1 x2 y2
      if {$fx2 > $x1 && $fx1 < $x2 && $fy2 > $y1 && $fy1 < $y2} {
        dict set taken $fill [list $layer {*}$box]
        break
      }
    }
  }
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
  puts "fill: [dict size $taken] tiles taken out around [llength $boxes] areas, whole pieces"
  return $refill
}
