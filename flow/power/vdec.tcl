# Top grid: TopMetal1 and TopMetal2, none over the keep-out

strap core TopMetal1 $strap_topmetal1
strap core TopMetal2 $strap_topmetal2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions bring their grid up as TopMetal1 pins, which the TopMetal2 straps pick up
define_pdn_grid -name partitions -macro -cells $partition_cell
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO SRAMs
# Each TopMetal2 strap drops a via stack onto every upright Metal4 supply pin of its net that it
# crosses. The stacks take TopMetal1 over the SRAMs, so the TopMetal1 straps stop at their halos.
# VDD! covers only the 38.8 um at the SRAM's pin edge and VDDARRAY! the rest past a 6.6-um gap,
# so the regular pitch can miss a strip, or graze it too little for a via (pdngen then warns,
# PDN-0110). A strip that no strap of its net crosses whole gets a strap of its own across the
# core, a quarter of the way from one regular strap to the next, clear of both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set strap_width [dict get $strap_topmetal2 width]
set strap_spacing [expr {[dict get $strap_topmetal2 pitch] / 2.0}]
set first_strap [expr {$core_bottom + [dict get $strap_topmetal2 offset]}]

# regular straps by centre, VSS first
set straps {}
set net VSS
for {set y $first_strap} {$y < $core_bottom + $core_height} {set y [expr {$y + $strap_spacing}]} {
  lappend straps [list $net $y]
  set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
}

proc crossed {net low high} {
  global straps strap_width
  foreach strap $straps {
    lassign $strap strap_net y
    if {$strap_net eq $net && $y - $strap_width / 2 >= $low && $y + $strap_width / 2 <= $high} {
      return 1
    }
  }
  return 0
}

proc supply_stripes {inst mterm} {
  set stripes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal4"} continue
      set rect [$shape getBox]
      [$inst getTransform] apply $rect
      lappend stripes $rect
    }
  }
  return $stripes
}

set fifos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend fifos $inst
  }
}
foreach inst $fifos {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue

    # the strip that every stripe of the pin covers
    set low -1e9
    set high 1e9
    foreach rect [supply_stripes $inst $mterm] {
      set low [expr {max($low, [$rect yMin] / double($dbu))}]
      set high [expr {min($high, [$rect yMax] / double($dbu))}]
    }
    set net [[$iterm getNet] getName]
    if {[crossed $net $low $high]} continue

    # the quarter place nearest the strip's middle
    set step [expr {$strap_spacing / 2}]
    set first [expr {$first_strap + $step / 2}]
    set y [expr {$first + round((($low + $high) / 2 - $first) / $step) * $step}]
    if {$y - $strap_width / 2 < $low} {
      set y [expr {$y + $step}]
    } elseif {$y + $strap_width / 2 > $high} {
      set y [expr {$y - $step}]
    }
    if {$y - $strap_width / 2 < $low || $y + $strap_width / 2 > $high} {
      error "no room for a TopMetal2 strap on [$mterm getName] of [$inst getName] ($low .. $high um)"
    }
    lappend straps [list $net $y]
    puts [format "power: TopMetal2 strap of %s at %.2f um for %s of %s" $net $y [$mterm getName] [$inst getName]]

    # A pitch of the core height draws one strap. -number_of_straps would do the same but also
    # drops the short straps that pdngen adds where blocks cut rails short.
    add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -nets $net \
      -offset [format %.3f [expr {$y - $core_bottom}]] -pitch $core_height
  }
}

define_pdn_grid -name fifos -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid fifos -layers {Metal4 TopMetal2}

pdngen

# Every Metal4 supply stripe of the FIFO SRAMs needs a whole stack (Via4, TopVia1 and TopVia2
# on one centre) to a strap. check_power_grid misses a loose VDD! stripe, because the SRAM's
# four full-height VDD! stripes join it to the rest inside the macro.
proc stacks {net} {
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend centres $centre [[$via getBottomLayer] getName]
    }
  }
  set points {}
  dict for {centre layers} $centres {
    if {"Metal4" in $layers && "Metal5" in $layers && "TopMetal1" in $layers} {
      lappend points [odb::Point {*}$centre]
    }
  }
  return $points
}

set points [dict create VDD [stacks [$block findNet VDD]] VSS [stacks [$block findNet VSS]]]
set loose 0
foreach inst $fifos {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set stripes [supply_stripes $inst $mterm]
    set stacked 0
    foreach rect $stripes {
      foreach point [dict get $points [[$iterm getNet] getName]] {
        if {[$rect intersects $point]} {
          incr stacked
          break
        }
      }
    }
    puts [format "power: %-24s %-10s %3d stripes, %3d stacked" [$inst getName] [$mterm getName] [llength $stripes] $stacked]
    incr loose [expr {[llength $stripes] - $stacked}]
  }
}
if {$loose} {
  error "$loose Metal4 supply stripes of the FIFO SRAMs have no stack to TopMetal2"
}
