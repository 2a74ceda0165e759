# Subsystem top outline, partitions, FIFO cluster, keep-out and pins

proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

set partitions {}
set fifos {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition_cell && [string match $partition_pattern [$inst getName]]} {
    lappend partitions $inst
  } elseif {$master_name eq $sram} {
    lappend fifos $inst
  }
}
set partitions [by_name $partitions]
set fifos [by_name $fifos]
if {[llength $partitions] != 4 || [llength $fifos] != 4} {
  error "expected four partitions and four FIFO SRAMs, found [llength $partitions] and [llength $fifos]"
}
set partition_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$partition_master getWidth] / double($dbu)}]
set part_height [expr {[$partition_master getHeight] / double($dbu)}]
set bank_master [[lindex $fifos 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# partitions side by side over the south strip, u_chan0 lifted over the keep-out
set part_x {}
for {set k 0} {$k < 4} {incr k} {
  lappend part_x [expr {$die_margin + $k * ($part_width + $channel)}]
}
set part_y [list [expr {$keep_y1 + $chan0_lift}] $south_strip $south_strip $south_strip]
set width [snap_up [expr {2 * $die_margin + 4 * $part_width + 3 * $channel}] $site_width]
set region_y0 [expr {$south_strip + $part_height}]
set chan0_top [expr {[lindex $part_y 0] + $part_height}]
set region_x0 [lindex $part_x 1]

# FIFO cluster: R0 over MX in two columns, pins into one shared channel, under the north band
set cluster_width [expr {2 * $bank_width + $fifo_column_gap}]
set cluster_height [expr {$north_band + 2 * $bank_height + $fifo_channel}]
set fifo_blocked [expr {($cluster_width + 2 * $macro_halo) * (2 * $bank_height + 4 * $macro_halo)}]

# top region height: the cells at the planned utilization over the region and the strip above u_chan0
set need [expr {$cell_area / $utilization + $fifo_blocked + $region_x0 * ($chan0_top - $region_y0)}]
set region_height [expr {$need / ($width - 2 * $core_x_margin)}]
set least [expr {max($chan0_top - $region_y0 + $south_strip, $cluster_height + $south_strip)}]
if {$region_height < $least} {
  puts [format "floorplan: top region held at %.1f um by u_chan0 and the FIFO cluster, cells need %.1f um" $least $region_height]
  set region_height $least
}
set height [expr {[snap_up [expr {$region_y0 + $region_height - $core_y_margin}] $row_height] + 2 * $core_y_margin}]

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# The FIFO cluster and the output pins over it are centred on u_chan1 .. u_chan3, since centred on
# the die the cluster would reach over u_chan0's column.
proc cluster_centre {} {
  global part_x part_width
  expr {([lindex $part_x 1] + [lindex $part_x 3] + $part_width) / 2}
}

# rows for an outline of the given height; the FIFO cluster hangs from its north edge
proc outline {height} {
  global width core_x_margin core_y_margin partitions part_x part_y partition_orient fifos north_band
  global bank_width bank_height fifo_channel fifo_column_gap macro_halo cluster_width site_width block
  global keep_x0 keep_y0 keep_x1 keep_y1 row_min_width
  initialize_floorplan -die_area [list 0 0 $width $height] -site CoreSite \
    -core_area [list $core_x_margin $core_y_margin [expr {$width - $core_x_margin}] [expr {$height - $core_y_margin}]]

  foreach inst [concat $partitions $fifos] {
    $inst setPlacementStatus UNPLACED
  }
  foreach inst $partitions x $part_x y $part_y orient $partition_orient {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  set cluster_x [snap_down [expr {[cluster_centre] - $cluster_width / 2}] $site_width]
  set east_x [expr {$cluster_x + $bank_width + $fifo_column_gap}]
  set upper_y [expr {$height - $core_y_margin - $north_band - $bank_height}]
  set lower_y [expr {$upper_y - $fifo_channel - $bank_height}]
  foreach inst $fifos x [list $cluster_x $cluster_x $east_x $east_x] y [list $upper_y $lower_y $upper_y $lower_y] orient {R0 MX R0 MX} {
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
    odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites [um $site_width]
  }
}

# pocket, south strip, channels and margins
set part_right [lmap x $part_x {expr {$x + $part_width}}]
set blocked [list \
  [list $keep_x1 0 $width $south_strip] \
  [list $keep_x1 $south_strip $region_x0 [lindex $part_y 0]] \
  [list 0 $keep_y1 $keep_x1 [lindex $part_y 0]] \
  [list 0 [lindex $part_y 0] [lindex $part_x 0] $chan0_top] \
  [list [lindex $part_right 0] [lindex $part_y 0] $region_x0 $chan0_top] \
  [list [lindex $part_right 1] $south_strip [lindex $part_x 2] $region_y0] \
  [list [lindex $part_right 2] $south_strip [lindex $part_x 3] $region_y0] \
  [list [lindex $part_right 3] $south_strip $width $region_y0]]

# grow the outline a row at a time until the top region holds the cells at the planned utilization
for {set attempt 0} {$attempt < 20} {incr attempt} {
  outline $height
  set free [free_row_area $blocked]
  if {$cell_area / $free <= $utilization + 0.002} break
  set height [expr {$height + $row_height * ceil(($cell_area / $utilization - $free) / ($width * $row_height))}]
}
make_layer_tracks
if {$width * $height > 7.0e6} {
  puts [format "floorplan: die %.3f mm2 is over the 7.0 mm2 cap" [expr {$width * $height / 1e6}]]
}

# keep-out: no cells, wires or straps
odb::dbBlockage_create $block [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]
  }
}
# The zones are soft, so that the fixed cells below may stand in them and clock and repair buffers
# may join them later, while global placement keeps every other cell out.
foreach box $blocked {
  [odb::dbBlockage_create $block {*}[lmap value $box {um $value}]] setSoft
}

# span of a partition's pins, for the ADC port buffers packed under it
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
  set width [$master getWidth]
  if {[$inst getOrient] eq "MY"} {
    lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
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

# pins at their places in the level's pin table (design plan, section Pin contract): ADC under each
# partition's own ADC pins, clock and video reset beside the keep-out, register port east, output
# stream north over the FIFO channel with scan west of it
place_table_pins $pin_table $signal_layers

buffer_ports

# cells that stay in the blocked zones: ADC port buffers under their partition, video reset
# synchronizer in the pocket beside its pin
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
    # room for the scan twin that the flop becomes in the next stage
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
pack_row [lsort -unique $reset_cells] [expr {$keep_x1 + 5}] [expr {$south_strip + 2 * $row_height}]
