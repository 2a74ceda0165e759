# Frozen outline: u_chan0 over the keep-out, the others on the south strip, FIFOs as a 2x2 cluster

set part_x {}
for {set k 0} {$k < 4} {incr k} {
  lappend part_x [expr {$die_margin + $k * ($part_width + $channel)}]
}
set part_y [list [expr {$keep_y1 + $chan0_lift}] $south_strip $south_strip $south_strip]
set width [snap_up [expr {2 * $die_margin + 4 * $part_width + 3 * $channel}] $site_width]
set region_y0 [expr {$south_strip + $part_height}]
set chan0_top [expr {[lindex $part_y 0] + $part_height}]
set region_x0 [lindex $part_x 1]
set cluster_width [expr {2 * $bank_width + $fifo_column_gap}]
set cluster_height [expr {$north_band + 2 * $bank_height + $fifo_channel}]
set least_top [expr {$region_y0 + max($chan0_top - $region_y0 + $south_strip, $cluster_height + $south_strip)}]
set clock_pins [list $keep_x1 [expr {$keep_x1 + $clock_reset_span}]]
set reset_at [list [expr {$keep_x1 + 5}] [expr {$south_strip + 2 * $row_height}]]

proc fifo_places {height} {
  global width cluster_width bank_width bank_height fifo_column_gap fifo_channel core_y_margin north_band site_width
  set x [snap_down [expr {($width - $cluster_width) / 2}] $site_width]
  set east [expr {$x + $bank_width + $fifo_column_gap}]
  set upper [expr {$height - $core_y_margin - $north_band - $bank_height}]
  set lower [expr {$upper - $fifo_channel - $bank_height}]
  list [list $x $upper R0] [list $x $lower MX] [list $east $upper R0] [list $east $lower MX]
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
