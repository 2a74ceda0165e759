# Signal pins from the level's pin table (design plan, section Pin contract)
#
# Every signal port of the netlist gets the rectangle that its row gives, and the pin placer runs on
# none. The stage stops on a port without a row, a row without a port, a row twice, a die that is not
# the table's, a place off its edge, a layer that is not a signal layer across that edge, a centre off
# the layer's track grid, or two pins on one layer that overlap. Supply pins are made by the grid.

proc pin_table_rows {path} {
  set rows [dict create]
  set die {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^#\s*die\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 7} {
      close $file
      error "pins: $path line $number: seven fields expected, read '$line'"
    }
    lassign $line name edge layer x y width depth
    foreach value [list $x $y $width $depth] {
      if {![string is double -strict $value]} {
        close $file
        error "pins: $path line $number: '$value' is not a number"
      }
    }
    if {[dict exists $rows $name]} {
      close $file
      error "pins: $path line $number: $name has a row already"
    }
    dict set rows $name [list $edge $layer $x $y $width $depth]
  }
  close $file
  if {$die eq {}} { error "pins: $path has no die line" }
  list $die $rows
}

# the pin's rectangle in database units
proc pin_table_box {edge x y width depth dbu} {
  if {$edge in {bottom top}} {
    lassign [list $width $depth] w h
  } else {
    lassign [list $depth $width] w h
  }
  list [expr {round(($x - $w / 2.0) * $dbu)}] [expr {round(($y - $h / 2.0) * $dbu)}] \
    [expr {round(($x + $w / 2.0) * $dbu)}] [expr {round(($y + $h / 2.0) * $dbu)}]
}

proc place_table_pins {path signal_layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_table_rows $path] die rows
  set faults {}

  set box [$block getDieArea]
  set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wanted [lmap value $die {expr {round($value * $dbu)}}]
  if {$actual ne $wanted} {
    error "pins: the die is [lmap v $actual {expr {$v / double($dbu)}}] um, the table's is $die"
  }
  lassign $actual dx0 dy0 dx1 dy1

  lassign [split $signal_layers -] low_name high_name
  set low [[$tech findLayer $low_name] getRoutingLevel]
  set high [[$tech findLayer $high_name] getRoutingLevel]

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
    if {![dict exists $rows [$bterm getName]]} { lappend faults "port [$bterm getName] has no row" }
  }
  foreach name [dict keys $rows] {
    if {$name ni $ports} { lappend faults "row $name has no port" }
  }

  set placed {}
  dict for {name row} $rows {
    if {$name ni $ports} continue
    lassign $row edge layer_name x y width depth
    if {$edge ni {bottom top left right}} {
      lappend faults "$name: edge '$edge'"
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      lappend faults "$name: $layer_name is no routing layer"
      continue
    }
    set level [$layer getRoutingLevel]
    set across [expr {$edge in {bottom top} ? "VERTICAL" : "HORIZONTAL"}]
    if {$level < $low || $level > $high || [$layer getDirection] ne $across} {
      lappend faults "$name: $layer_name is not a signal layer running across the $edge edge"
      continue
    }
    lassign [pin_table_box $edge $x $y $width $depth $dbu] x0 y0 x1 y1
    set outer [dict get {bottom 1 top 3 left 0 right 2} $edge]
    set on_edge [expr {[lindex [list $x0 $y0 $x1 $y1] $outer] == [lindex $actual $outer]}]
    if {!$on_edge || $x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} {
      lappend faults "$name: not on the $edge edge within the die"
      continue
    }
    set grid [$block findTrackGrid $layer]
    set centre [expr {$across eq "VERTICAL" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set tracks [expr {$grid eq "NULL" ? {} : ($across eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY])}]
    if {[lsearch -exact -integer $tracks $centre] < 0} {
      lappend faults "$name: centre [expr {$centre / double($dbu)}] um off the $layer_name tracks"
      continue
    }
    foreach other [dict get [dict merge [dict create $layer_name {}] $placed] $layer_name] {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other_name on $layer_name"
      }
    }
    dict lappend placed $layer_name [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "pins: ERROR $fault" }
    error "pins: [llength $faults] faults against $path"
  }

  set count 0
  dict for {layer_name boxes} $placed {
    set layer [$tech findLayer $layer_name]
    foreach entry $boxes {
      lassign $entry name x0 y0 x1 y1
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus PLACED
      incr count
    }
  }
  puts "pins: $count signal pins placed from $path"
}
