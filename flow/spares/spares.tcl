# Spare cell clusters on a grid over the standard-cell rows, for metal-only changes
#
# Sourced by the place stage after the first global placement and before the scan stitch, which
# takes each spare flop into a chain of the level's clock by place. Every input is tied through a
# tie cell of its own cluster, so that a change cuts one connection, and every output stays open.

source $flow_dir/common/keep_clear.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_reach_dbu [expr {$spare_reach * $dbu}]

# rows free for the grid, less the blockages where the level keeps its spares out of them
set spare_blocked {}
if {$spare_outside_blockages} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blocked $spare_blocked {
    lassign $blocked bx0 by0 bx1 by1
    if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} continue
    set left {}
    foreach span $spans {
      lassign $span x0 x1
      if {$bx1 <= $x0 || $bx0 >= $x1} { lappend left $span; continue }
      if {$bx0 > $x0} { lappend left [list $x0 $bx0] }
      if {$bx1 < $x1} { lappend left [list $bx1 $x1] }
    }
    set spans $left
  }
  foreach span $spans {
    lappend spare_pieces [list {*}$span [$box yMin] [$box yMax] $row]
  }
}
if {![llength $spare_pieces]} { error "spares: no free rows" }

# rectangles: pieces of equal span in rows that abut
set open [dict create]
set rectangles {}
foreach piece [lsort -integer -index 2 $spare_pieces] {
  lassign $piece x0 x1 y0 y1
  set key "$x0 $x1"
  if {[dict exists $open $key] && [lindex [dict get $open $key] 3] == $y0} {
    dict set open $key [list $x0 $x1 [lindex [dict get $open $key] 2] $y1]
    continue
  }
  if {[dict exists $open $key]} { lappend rectangles [dict get $open $key] }
  dict set open $key [list $x0 $x1 $y0 $y1]
}
lappend rectangles {*}[dict values $open]

# Each rectangle is cut into the fewest equal cells whose diagonal is at most twice the reach, and
# a cluster stands at the centre of each cell, so no point of the rectangle lies further than the
# reach from it. A wide rectangle is cut into squares of about 141 um; a narrow one into a column
# of cells as tall as its width allows.
set diameter [expr {2.0 * $spare_reach_dbu}]
set points {}
set grid_count 0
foreach rectangle [lsort -command {apply {{a b} {
    expr {([lindex $b 1] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 2]) >
          ([lindex $a 1] - [lindex $a 0]) * ([lindex $a 3] - [lindex $a 2]) ? 1 : -1}}}} $rectangles] {
  lassign $rectangle x0 x1 y0 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set fewest ""
  set least_columns [expr {max(1, int(ceil($width / $diameter + 1e-9)))}]
  for {set columns $least_columns} {$columns < $least_columns + 6} {incr columns} {
    set column_width [expr {$width / $columns}]
    if {$column_width >= $diameter} continue
    set rows_of_cells [expr {max(1, int(ceil($height / sqrt($diameter ** 2 - $column_width ** 2) - 1e-9)))}]
    if {$fewest eq "" || $columns * $rows_of_cells < [lindex $fewest 0] * [lindex $fewest 1]} {
      set fewest [list $columns $rows_of_cells]
    }
  }
  lassign $fewest columns rows_of_cells
  incr grid_count [expr {$columns * $rows_of_cells}]
  for {set j 0} {$j < $rows_of_cells} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * $width / $columns}] [expr {$y0 + ($j + 0.5) * $height / $rows_of_cells}]]
    }
  }
  puts [format "spares: rows at %.1f .. %.1f x %.1f .. %.1f um, grid of %d x %d" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    $columns $rows_of_cells]
}

# Where rectangles meet, their grids overlap. A point is dropped, the last rectangles' first, where
# every sample of the rows within its reach is also within the reach of another point that stays.
set samples {}
set sample_step [expr {round($spare_sample * $dbu)}]
foreach piece $spare_pieces {
  lassign $piece x0 x1 y0 y1
  set y [expr {($y0 + $y1) / 2.0}]
  for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
    set near {}
    set k 0
    foreach point $points {
      if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $spare_reach_dbu} { lappend near $k }
      incr k
    }
    lappend samples $near
  }
}
set sample_of [dict create]
set s 0
foreach near $samples {
  foreach k $near { dict lappend sample_of $k $s }
  incr s
}
set covering [lmap near $samples {llength $near}]
set kept {}
for {set k [expr {[llength $points] - 1}]} {$k >= 0} {incr k -1} {
  set mine [expr {[dict exists $sample_of $k] ? [dict get $sample_of $k] : {}}]
  set needed 0
  foreach s $mine {
    if {[lindex $covering $s] < 2} { set needed 1; break }
  }
  if {$needed} {
    lappend kept [lindex $points $k]
  } else {
    foreach s $mine {
      lset covering $s [expr {[lindex $covering $s] - 1}]
    }
  }
}
set points [lreverse $kept]
puts [format "spares: %d clusters for a reach of %.0f um, %d grid points less %d that others cover, %d samples" \
  [llength $points] $spare_reach $grid_count [expr {$grid_count - [llength $points]}] [llength $samples]]

# sites taken by cells that stay where they are, by row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Sites in front of the pins that the level keeps clear take no cluster either.
if {[info exists spare_keep_clear]} {
  foreach box [keep_clear_boxes $spare_keep_clear] {
    lassign $box kx0 ky0 kx1 ky1
    foreach piece $spare_pieces {
      lassign $piece x0 x1 y0 y1
      if {$y1 > $ky0 && $y0 < $ky1 && $x1 > $kx0 && $x0 < $kx1} {
        dict lappend taken $y0 [list [expr {max($x0, $kx0)}] [expr {min($x1, $kx1)}]]
      }
    }
  }
}

# The nearest free run of sites to (x, y) for a group of the given width: the row and its left edge.
proc spare_site {x y width} {
  global spare_pieces taken
  set best ""
  foreach piece $spare_pieces {
    lassign $piece x0 x1 y0 y1 row
    set dy [expr {abs(($y0 + $y1) / 2.0 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 1]} continue
    set site [$row getSpacing]
    set origin [[$row getBBox] xMin]
    # free stretches of the piece between fixed cells
    set stretches [list [list $x0 $x1]]
    if {[dict exists $taken $y0]} {
      foreach used [dict get $taken $y0] {
        lassign $used ux0 ux1
        set left {}
        foreach stretch $stretches {
          lassign $stretch sx0 sx1
          if {$ux1 <= $sx0 || $ux0 >= $sx1} { lappend left $stretch; continue }
          if {$ux0 > $sx0} { lappend left [list $sx0 $ux0] }
          if {$ux1 < $sx1} { lappend left [list $ux1 $sx1] }
        }
        set stretches $left
      }
    }
    foreach stretch $stretches {
      lassign $stretch sx0 sx1
      set low [expr {$origin + int(ceil(double($sx0 - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double($sx1 - $width - $origin) / $site)) * $site}]
      if {$high < $low} continue
      set wanted [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
      set left [expr {min(max($wanted, $low), $high)}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $dy $distance $row $left]
      }
    }
  }
  if {$best eq ""} { error "spares: no free sites near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])" }
  lrange $best 2 3
}

# the cluster's cells, widest first, in groups of about equal width, one group a row
set cluster_masters {}
foreach {name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no cell $name" }
  for {set k 0} {$k < $count} {incr k} { lappend cluster_masters $master }
}
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set cluster 0
set created [dict create]
foreach point $points {
  set prefix [format "SPARE_%02d" $cluster]
  set cells {}
  set logic {}
  set low_pins {}
  set high_pins {}
  set numbers [dict create]
  foreach master $cluster_masters {
    regsub {_\d+$} [string map {sg13g2_ {}} [$master getName]] {} type
    dict incr numbers $type
    set inst [odb::dbInst_create $block $master "${prefix}_${type}_[expr {[dict get $numbers $type] - 1}]"]
    lappend cells $inst
    dict incr created [$master getName]
    if {[$master findMTerm SCD] ne "NULL"} {
      # The flop shifts like any other: data low, reset held off, clock on the tree. Scan data and
      # enable come from the stitch.
      lappend low_pins [$inst findITerm D]
      lappend high_pins [$inst findITerm RESET_B]
      [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm CLK] connect [[$block findBTerm $spare_clock] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { lappend low_pins $iterm }
    }
    lappend logic $inst
  }

  # tie cells, each within the fanout limit
  foreach {pins tie_master level} [list $low_pins $low_master low $high_pins $high_master high] {
    set k 0
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master "${prefix}_[string map {sg13g2_ {}} [$tie_master getName]]_$k"]
      set net [odb::dbNet_create $block "${prefix}_${level}_$k"]
      [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
      foreach pin [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $pin connect $net
      }
      lappend logic $tie
      lappend cells $tie
      dict incr created [$tie_master getName]
      incr k
    }
  }

  # The logic spares and their ties stay as they are through repair. The flop stays free, since
  # the tree builder refuses a dont_touch register.
  foreach inst $logic {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }

  # rows: about equal widths, widest cells first
  set groups [lrepeat $spare_rows {}]
  set widths [lrepeat $spare_rows 0]
  foreach inst [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells] {
    set narrowest [lsearch -exact $widths [lindex [lsort -integer $widths] 0]]
    lset groups $narrowest [concat [lindex $groups $narrowest] $inst]
    lset widths $narrowest [expr {[lindex $widths $narrowest] + [[$inst getMaster] getWidth]}]
  }
  foreach group $groups width $widths {
    if {![llength $group]} continue
    lassign [spare_site {*}$point $width] row left
    set y [[$row getBBox] yMin]
    foreach inst $group {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
    dict lappend taken $y [list [expr {$left - $width}] $left]
  }
  incr cluster
}

dict for {cell count} [lsort -stride 2 -index 0 $created] {
  puts "spares: $count $cell"
}
