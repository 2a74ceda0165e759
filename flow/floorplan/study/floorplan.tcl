# Floorplan of one outline study arrangement, on the top's netlist and the partition's abstract
source [file join [file dirname [info script]] .. .. common load.tcl]
source $flow_dir/common/save.tcl
source $flow_dir/scan/cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# standard-cell area with every flop counted as its scan twin
set cell_area 0.0
set partitions {}
set fifos {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $partition_cell} { lappend partitions $inst } else { lappend fifos $inst }
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set fifos [lsort -command $by_name $fifos]
set part_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set part_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $fifos 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $fifos 0] getMaster] getHeight] / double($dbu)}]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# The arrangement sets width, part_x, part_y, region_y0, least_top, blocked, clock_pins, reset_at
# and the proc fifo_places, which gives the FIFO SRAMs as {x y orient} for a die height.
source $flow_dir/floorplan/study/$::env(ARRANGEMENT).tcl

proc free_row_area {boxes} {
  set block [ord::get_db_block]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach b $boxes {
      lassign [lmap value $b {um $value}] bx0 by0 bx1 by1
      if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} continue
      set left {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$bx1 <= $x0 || $bx0 >= $x1} { lappend left $piece; continue }
        if {$bx0 > $x0} { lappend left [list $x0 $bx0] }
        if {$bx1 < $x1} { lappend left [list $bx1 $x1] }
      }
      set pieces $left
    }
    foreach piece $pieces {
      set area [expr {$area + ([lindex $piece 1] - [lindex $piece 0]) * double([$box dy]) / ([um 1] * [um 1])}]
    }
  }
  return $area
}

proc outline {height} {
  global width core_x_margin core_y_margin partitions part_x part_y partition_orient fifos
  global macro_halo row_min_width site_width keep_x1 keep_y1 block
  initialize_floorplan -die_area [list 0 0 $width $height] -site CoreSite \
    -core_area [list $core_x_margin $core_y_margin [expr {$width - $core_x_margin}] [expr {$height - $core_y_margin}]]
  foreach inst [concat $partitions $fifos] {
    $inst setPlacementStatus UNPLACED
  }
  foreach inst $partitions x $part_x y $part_y orient $partition_orient {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  foreach inst $fifos place [fifo_places $height] {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

  # no rows over the keep-out
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um $keep_y1] || [$box xMin] >= [um $keep_x1]} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set start [expr {int(ceil(($keep_x1 - $core_x_margin) / $site_width)) * [um $site_width] + [um $core_x_margin]}]
    set sites [expr {([$box xMax] - $start) / [um $site_width]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites [um $site_width]
    }
  }
}

# grow the outline a row at a time from the least height until the region holds the cells
set height [expr {[snap_up [expr {$least_top - $core_y_margin}] $row_height] + 2 * $core_y_margin}]
for {set attempt 0} {$attempt < 60} {incr attempt} {
  outline $height
  set free [free_row_area $blocked]
  if {$cell_area / $free <= $utilization + 0.002} break
  set height [expr {$height + $row_height * ceil(($cell_area / $utilization - $free) / ($width * $row_height))}]
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# keep-out: no cells or wires
odb::dbBlockage_create $block [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]
  }
}
foreach box $blocked {
  [odb::dbBlockage_create $block {*}[lmap value $box {um $value}]] setSoft
}

# pins as in the production floorplan: ADC under each partition's own ADC pins, clock and video
# reset beside the keep-out, register port east, output stream north over the FIFOs, scan west of it
proc pin_span {inst pattern} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low Inf
  set high -Inf
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  if {[$inst getOrient] eq "MY"} {
    lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high
  }
  set origin [lindex [$inst getLocation] 0]
  list [expr {($origin + $low) / double($dbu)}] [expr {($origin + $high) / double($dbu)}]
}

set all_pins [lmap bterm [$block getBTerms] {$bterm getName}]
proc matching {patterns} {
  global all_pins
  set names {}
  foreach name $all_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

lassign $clock_pins clock_low clock_high
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  lassign [pin_span $inst adc_data*] low high
  set low [expr {max($low - $adc_pin_margin, $clock_high)}]
  set high [expr {max($high + $adc_pin_margin, $low + 2 * $adc_pin_margin)}]
  set_io_pin_constraint -pin_names [matching "adc${index}_data*"] -region bottom:$low-$high
}
set_io_pin_constraint -pin_names [matching {vclk vrst_n}] -region bottom:$clock_low-$clock_high
set_io_pin_constraint -pin_names [matching {rclk rrst_n reg_*}] -region right:$region_y0-$height
set fifo_x [lmap place [fifo_places $height] {lindex $place 0}]
set center [expr {([tcl::mathfunc::min {*}$fifo_x] + [tcl::mathfunc::max {*}$fifo_x] + $bank_width) / 2}]
set out_low [expr {$center - $output_span / 2}]
set_io_pin_constraint -pin_names [matching out_*] -region top:$out_low-[expr {$center + $output_span / 2}]
set_io_pin_constraint -pin_names [matching {scan_* test_mode}] -region top:$keep_x1-[expr {$out_low - 10}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

buffer_ports

# ADC port buffers under their partition, video reset synchronizer in the pocket
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  error "no row at $y"
}

proc pack_row {insts x y} {
  set row [row_at [um $y]]
  set box [$row getBBox]
  set site [um 0.48]
  set next [um $x]
  foreach inst $insts {
    set left [expr {[$box xMin] + int(ceil(double($next - [$box xMin]) / $site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    if {[dict exists $::scan_twin [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twin [$master getName]]]
    }
    set next [expr {$left + [$master getWidth]}]
  }
}

proc port_loads {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lmap iterm [$net getITerms] {$iterm getInst}
}

foreach inst $partitions y $part_y {
  regexp {(\d+)$} [$inst getName] -> index
  set buffers {}
  foreach port [lsort -dictionary [matching "adc${index}_data*"]] {
    lappend buffers {*}[port_loads $port]
  }
  pack_row $buffers [lindex [pin_span $inst adc_data*] 0] [expr {$y - $macro_halo - 2 * $row_height}]
}

set reset_cells [port_loads vrst_n]
foreach buffer $reset_cells {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $buffer} { lappend reset_cells [$load getInst] }
      }
    }
  }
}
pack_row [lsort -unique $reset_cells] {*}$reset_at

set free [free_row_area $blocked]
puts [format "study %s: die %.2f x %.2f um, %.3f mm2, aspect ratio %.3f, top rows %.0f um2, cells %.0f um2, utilization %.1f%%" \
  $::env(ARRANGEMENT) $width $height [expr {$width * $height / 1e6}] [expr {$width / $height}] $free $cell_area \
  [expr {100.0 * $cell_area / $free}]]

save_stage 1_floorplan 1
