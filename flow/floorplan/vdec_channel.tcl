# Channel partition outline, turned bank stack and pins

set banks {}
foreach inst $macros {
  if {[string match $bank_pattern [$inst getName]]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  error "expected four banks matching $bank_pattern, found [llength $banks]"
}

# A turned bank stands on its long side: the master's height is its width here.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master getWidth] / double($dbu)}]

# bank columns from the west edge: two facing pairs, then the corridor beside the stack
set bank_x {}
set x $core_x_margin
foreach pair {0 1} {
  lappend bank_x $x
  lappend bank_x [expr {$x + $bank_width + $bank_channel}]
  set x [expr {$x + 2 * $bank_width + $bank_channel + $pair_gap}]
}
set stack_width [expr {$x - $pair_gap - $core_x_margin}]
set width [snap_up [expr {$stack_width + $corridor + 2 * $core_x_margin}] $site_width]
set core_width [expr {$width - 2 * $core_x_margin}]

# outline for a given core height: banks hung from the north band, rows cut round them
proc outline {core_height} {
  global width core_x_margin core_y_margin banks bank_x bank_height macro_halo row_min_width height north_band
  set height [expr {$core_height + 2 * $core_y_margin}]
  initialize_floorplan -die_area [list 0 0 $width $height] -site CoreSite \
    -core_area [list $core_x_margin $core_y_margin [expr {$width - $core_x_margin}] [expr {$height - $core_y_margin}]]
  foreach bank $banks {
    $bank setPlacementStatus UNPLACED
  }
  # R90 puts the pins on the east side and MXR90 on the west side with the same bit order, so each
  # pair faces its channel. R270 would reverse the bits between the two banks of a pair.
  set y [expr {$height - $core_y_margin - $north_band - $bank_height}]
  foreach bank $banks x $bank_x orient {R90 MXR90 R90 MXR90} {
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    $bank setPlacementStatus FIRM
  }
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
}

# The banks leave no vertical routing over them (no Metal2 or Metal4 track), so the nets between
# the north pins and the logic south of the stack pass it in the corridor along its east side. Its
# rows stay under a soft blockage, so that repair can buffer the long nets in it while global
# placement leaves it to the wires.
proc corridor_box {} {
  global height core_y_margin north_band bank_height macro_halo core_x_margin stack_width width
  set stack_bottom [expr {$height - $core_y_margin - $north_band - $bank_height - $macro_halo}]
  set corridor_x [expr {$core_x_margin + $stack_width + $macro_halo}]
  list $corridor_x $stack_bottom [expr {$width - $core_x_margin}] [expr {$height - $core_y_margin - $north_band}]
}

# grow the outline from the south until the rows left to cells hold the cells at the planned
# utilization, each round by the rows still missing
set core_height [snap_up [expr {$cell_area / $utilization / $core_width}] $row_height]
for {set attempt 0} {$attempt < 40} {incr attempt} {
  outline $core_height
  set free [free_row_area [list [corridor_box]]]
  if {$cell_area / $free <= $utilization} break
  set core_height [expr {$core_height + $row_height * max(1.0, floor(($cell_area / $utilization - $free) / ($core_width * $row_height)))}]
}

# The outline is fixed at RTL freeze. A netlist that is a little smaller or larger keeps it while
# the cells fill the frozen rows within 1.5 points of the planned utilization.
if {[info exists frozen_height]} {
  set needed_height $height
  outline [expr {$frozen_height - 2 * $core_y_margin}]
  set percent [expr {100.0 * $cell_area / [free_row_area [list [corridor_box]]]}]
  puts [format "floorplan: frozen outline %.2f x %.2f um, %.1f%% of the free rows at the floorplan, %.1f%% planned" \
    $width $frozen_height $percent [expr {100.0 * $utilization}]]
  if {abs($percent - 100.0 * $utilization) > 1.5} {
    puts "floorplan: ERROR the cells would need a height of $needed_height um, too far from the frozen $frozen_height um"
    exit 1
  }
}
make_layer_tracks
[odb::dbBlockage_create $block {*}[lmap value [corridor_box] {expr {round($value * $dbu)}}]] setSoft

# pins at their places in the level's pin table (design plan, section Pin contract): ADC and clock
# on the east half of the south edge, the rest on the east half of the north edge, over the pair
# channel and the corridor and not over the banks
place_table_pins $pin_table $signal_layers

buffer_ports
