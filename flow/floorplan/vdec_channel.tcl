# Channel partition outline, bank stack and pins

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
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# outline: the bank stack and a routing channel beside it set the width, the cell area at the
# planned utilization the height
set width [snap_up [expr {$bank_width + $stack_channel + 2 * $core_x_margin}] $site_width]
set core_width [expr {$width - 2 * $core_x_margin}]

# bank rows from the north edge down, as y offsets below the outline's top
set bank_spans {}
set depth $north_band
foreach pair {0 1} {
  lappend bank_spans [list $depth [expr {$depth + $bank_height}]]
  set depth [expr {$depth + 2 * $bank_height + $bank_channel}]
  lappend bank_spans [list [expr {$depth - $bank_height}] $depth]
  set depth [expr {$depth + $pair_gap}]
}

# outline for a given core height: banks hung from the north edge, rows cut round them
proc outline {core_height} {
  global width core_x_margin core_y_margin banks bank_spans bank_width macro_halo row_min_width height
  set height [expr {$core_height + 2 * $core_y_margin}]
  initialize_floorplan -die_area [list 0 0 $width $height] -site CoreSite \
    -core_area [list $core_x_margin $core_y_margin [expr {$width - $core_x_margin}] [expr {$height - $core_y_margin}]]
  foreach bank $banks {
    $bank setPlacementStatus UNPLACED
  }
  # two facing pairs at the north, R0 over MX with their pins into the channel between them,
  # under a band of rows that takes the north pins
  foreach bank $banks span $bank_spans orient {R0 MX R0 MX} {
    place_macro -macro_name [$bank getName] -location [list $core_x_margin [expr {$height - $core_y_margin - [lindex $span 1]}]] \
      -orientation $orient -exact
    $bank setPlacementStatus FIRM
  }
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
}

# The banks leave no vertical routing over them (global routing finds no Metal2 or Metal4 track
# there), so every net between the south logic, the bank channels and the north pins passes the
# stack in the channel kept free along its east side. Its rows stay under a soft blockage, so that
# repair can buffer the long nets in it while global placement leaves it to the wires.
proc stack_channel_box {} {
  global height core_y_margin bank_spans macro_halo core_x_margin bank_width width north_band
  set stack_bottom [expr {$height - $core_y_margin - [lindex $bank_spans end 1] - $macro_halo}]
  set channel_x [expr {$core_x_margin + $bank_width + $macro_halo}]
  list $channel_x $stack_bottom [expr {$width - $core_x_margin}] [expr {$height - $core_y_margin - $north_band}]
}

# grow the outline from the south until the rows left to cells hold the cells at the planned
# utilization, each round by the rows still missing
set core_height [snap_up [expr {$cell_area / $utilization / $core_width}] $row_height]
for {set attempt 0} {$attempt < 40} {incr attempt} {
  outline $core_height
  set free [free_row_area [list [stack_channel_box]]]
  if {$cell_area / $free <= $utilization} break
  set core_height [expr {$core_height + $row_height * max(1.0, floor(($cell_area / $utilization - $free) / ($core_width * $row_height)))}]
}

# The outline is fixed at RTL freeze. A later netlist that is a little smaller or larger keeps it
# while the cells fill the frozen rows within a point of the planned utilization, so that the top
# and its four placements stay as frozen.
if {[info exists frozen_height]} {
  set needed_height $height
  outline [expr {$frozen_height - 2 * $core_y_margin}]
  set percent [expr {100.0 * $cell_area / [free_row_area [list [stack_channel_box]]]}]
  puts [format "floorplan: frozen outline %.2f x %.2f um, %.1f%% of the free rows at the floorplan, %.1f%% planned" \
    $width $frozen_height $percent [expr {100.0 * $utilization}]]
  if {abs($percent - 100.0 * $utilization) > 1.0} {
    puts "floorplan: ERROR the cells would need a height of $needed_height um, too far from the frozen $frozen_height um"
    exit 1
  }
}
make_layer_tracks
[odb::dbBlockage_create $block {*}[lmap value [stack_channel_box] {expr {round($value * $dbu)}}]] setSoft

# pins: ADC and clock on the east half of the south edge, the rest on the east half of the north edge
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set on_south 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} { set on_south 1 }
  }
  if {$on_south} { lappend south $name } else { lappend north $name }
}
set half [expr {$width / 2}]
set_io_pin_constraint -pin_names $south -region bottom:$half-$width
set_io_pin_constraint -pin_names $north -region top:$half-$width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

buffer_ports
