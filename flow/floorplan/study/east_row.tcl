# u_chan0 east of the keep-out, all four partitions on the south strip, FIFOs in one row at the
# north edge with their pins facing south

# u_chan0 stands 30 um east of the keep-out, so that vclk and vrst_n still enter beside the PLL.
# The column over the keep-out is then a pocket for the reset synchronizers.
set part_x {}
for {set k 0} {$k < 4} {incr k} {
  lappend part_x [expr {$keep_x1 + $south_strip + $k * ($part_width + $channel)}]
}
set part_y [lrepeat 4 $south_strip]
set width [snap_up [expr {[lindex $part_x end] + $part_width + $die_margin}] $site_width]
set region_y0 [expr {$south_strip + $part_height}]
set fifo_gap 40.0
set row_width [expr {4 * $bank_width + 3 * $fifo_gap}]
# rows added under the FIFO row for the buses that meet at the interleaver
if {![info exists region_extra]} {
  set region_extra 0.0
}
set least_top [expr {$region_y0 + $south_strip + $bank_height + 2 * $macro_halo + $north_band + $region_extra}]
set clock_pins [list $keep_x1 [expr {$keep_x1 + $clock_reset_span}]]
set reset_at [list [expr {$core_x_margin + 5}] [expr {$keep_y1 + 2 * $row_height}]]

proc fifo_places {height} {
  global width row_width bank_width bank_height fifo_gap core_y_margin north_band site_width
  set x [snap_down [expr {($width - $row_width) / 2}] $site_width]
  set y [expr {$height - $core_y_margin - $north_band - $bank_height}]
  set places {}
  for {set k 0} {$k < 4} {incr k} {
    lappend places [list [expr {$x + $k * ($bank_width + $fifo_gap)}] $y R0]
  }
  return $places
}

# pocket over the keep-out, south strip, channels and margin
set part_right [lmap x $part_x {expr {$x + $part_width}}]
set blocked [list \
  [list $keep_x1 0 $width $south_strip] \
  [list $keep_x1 $south_strip [lindex $part_x 0] $region_y0] \
  [list 0 $keep_y1 $keep_x1 $region_y0] \
  [list [lindex $part_right 0] $south_strip [lindex $part_x 1] $region_y0] \
  [list [lindex $part_right 1] $south_strip [lindex $part_x 2] $region_y0] \
  [list [lindex $part_right 2] $south_strip [lindex $part_x 3] $region_y0] \
  [list [lindex $part_right 3] $south_strip $width $region_y0]]
