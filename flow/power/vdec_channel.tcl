# Channel partition grid: Metal1 rails and TopMetal1 straps, supply pins on TopMetal1
#
# The turned banks carry their Metal4 supply strips east-west, VDD! only in the 38.8 um next to the
# pin edge and VDDARRAY! in the 73 um beyond it, so straps at one pitch would miss some banks'
# strips. Each bank gets its own straps over its strips, and every channel between banks its own
# pair, so that the short rows there reach both supplies.

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[string match $bank_pattern [$inst getName]]} { lappend banks $inst }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc span_of {box} { list [um [$box xMin]] [um [$box xMax]] }

# east-west span that every strip of a bank's supply pin covers
proc strip_span {bank pin} {
  set transform [$bank getTransform]
  set x0 -Inf
  set x1 Inf
  foreach mpin [[[$bank getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [$shape getBox]
      $transform apply $box
      set x0 [expr {max($x0, [um [$box xMin]])}]
      set x1 [expr {min($x1, [um [$box xMax]])}]
    }
  }
  list $x0 $x1
}

# strap centres, in um, with their nets
set straps {}
set taken {}
foreach bank $banks {
  lassign [span_of [$bank getBBox]] bank_x0 bank_x1
  lappend taken [list $bank_x0 $bank_x1]
  lassign [strip_span $bank VDD!] vdd_x0 vdd_x1
  lassign [strip_span $bank VDDARRAY!] array_x0 array_x1
  set gap_centre [expr {$vdd_x1 < $array_x0 ? ($vdd_x1 + $array_x0) / 2 : ($array_x1 + $vdd_x0) / 2}]
  set far_centre [expr {$vdd_x1 < $array_x0 ? ($array_x0 + 3 * $array_x1) / 4 : (3 * $array_x0 + $array_x1) / 4}]
  lappend straps [list [expr {($vdd_x0 + $vdd_x1) / 2}] VDD] [list $gap_centre VSS] \
    [list [expr {($array_x0 + $array_x1) / 2}] VDD] [list $far_centre VSS]
}

# the rows between and beside the banks: a VSS and a VDD strap in every free span
set core [$block getCoreArea]
set edge [um [$core xMin]]
foreach span [concat [lsort -real -index 0 $taken] [list [list [um [$core xMax]] Inf]]] {
  lassign $span x0 x1
  set free [expr {$x0 - $edge}]
  set count [expr {int(floor($free / $strap_spacing))}]
  if {$free > 2 * $strap_clearance + 10.0} {
    set count [expr {max(2, $count)}]
    set step [expr {$free / $count}]
    for {set k 0} {$k < $count} {incr k} {
      lappend straps [list [expr {$edge + ($k + 0.5) * $step}] [expr {$k % 2 ? "VDD" : "VSS"}]]
    }
  }
  set edge [expr {max($edge, $x1)}]
}

set width [dict get $strap_topmetal1 width]
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap centre net
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch [um [$core dx]] -number_of_straps 1 \
    -offset [format %.2f [expr {$centre - [um [$core xMin]]}]] -nets $net
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the straps cross the banks' strips and reach them through stacked vias
define_pdn_grid -name banks -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

pdngen

# every supply strip of every bank must carry a via up to a strap of its net
proc via_name {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  $via getName
}

set unconnected 0
foreach bank $banks {
  set transform [$bank getTransform]
  set counts {}
  foreach pin {VDD! VDDARRAY! VSS!} {
    set net [[$bank findITerm $pin] getNet]
    set cuts {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] && [string match via4_5* [via_name $shape]]} {
          lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set strips 0
    set reached 0
    foreach mpin [[[$bank getMaster] findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        set box [$shape getBox]
        $transform apply $box
        incr strips
        foreach cut $cuts {
          lassign $cut x0 y0 x1 y1
          if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            incr reached
            break
          }
        }
      }
    }
    lappend counts "$pin $reached/$strips"
    incr unconnected [expr {$strips - $reached}]
  }
  puts "power: [$bank getName] [$bank getOrient] strips reached [join $counts {, }]"
}
if {$unconnected} {
  puts "power: ERROR $unconnected bank supply strips without a via to the grid"
  exit 1
}
