# Budget view of the partition for the top's layout, at one corner

# The driving cell on the inputs would be counted into every arc, as in the partition's own views.
set constraints [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell\s}]
close $constraints
set corner_name $::env(CORNER)
set budget_dir [file dirname $::env(BUDGET_VIEW)]
set ::env(SDC) $budget_dir/vdec_channel_$corner_name.sdc
set constraints [open $::env(SDC) w]
puts $constraints [join $lines \n]
close $constraints

set stage_input 8_finish
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]

# parasitics of the hand-off, from the same extraction as sign-off
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# shares of the cycle
# The scan ports are left out and keep the model's own arcs. Their functional share only stands in
# for the shift mode's, and a chain end that runs straight to a top scan port would get 40% of the
# cycle at both levels.
source constraints/budget.tcl
set period [get_property [get_clocks vclk] period]
set setup_uncertainty 0.2
set hold_uncertainty 0.05
# The top's layout derates every cell arc by 5%, early and late. A budget is a fixed share of the
# cycle, so the arcs are written with the derate taken out again.
set late_derate 1.05
set early_derate 0.95
# load on the outputs in the partition's own constraints, in pF
set closing_load 0.020

# port registers: both ends of every path across the pix, cfg and bist ports
proc clock_pin {pin} {
  if {[get_property $pin is_register_clock]} { return $pin }
  return [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == true"] 0]
}

set late_arrivals [dict create]
set early_arrivals [dict create]
set ports [get_ports {pix_* cfg_* bist_*}]
foreach end [find_timing_paths -path_delay max -through $ports -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {[get_property $pin is_port] || [get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set clock [clock_pin $pin]
    if {$clock eq ""} continue
    dict set late_arrivals [get_full_name $clock] [get_property $clock arrival_max_rise]
    dict set early_arrivals [get_full_name $clock] [get_property $clock arrival_min_rise]
  }
}
if {![dict size $late_arrivals]} { error "budget: no port registers found" }
set late_mean [expr {[tcl::mathop::+ {*}[dict values $late_arrivals]] / [dict size $late_arrivals]}]
set early_mean [expr {[tcl::mathop::+ {*}[dict values $early_arrivals]] / [dict size $early_arrivals]}]
puts [format "budget: %d port registers, mean clock arrival %.4f ns late, %.4f ns early" \
  [dict size $late_arrivals] $late_mean $early_mean]

# mean over every vclk register of the partition, which the top's layout sees only through the view
set registers 0
set late_sum 0.0
set early_sum 0.0
foreach pin [all_registers -rise_clock [get_clocks vclk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  incr registers
  set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
  set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
}
if {!$registers} { error "budget: no vclk registers found" }
set file [open [file rootname $::env(BUDGET_VIEW)].registers w]
puts $file [list registers $registers late [expr {$late_sum / $registers}] early [expr {$early_sum / $registers}]]
close $file
puts [format "budget: %d vclk registers, mean clock arrival %.4f ns late, %.4f ns early" \
  $registers [expr {$late_sum / $registers}] [expr {$early_sum / $registers}]]

# Targets of every budgeted port bit at the closing slews and load, counted as the flat run counts
# the budget: from the mean clock arrival at the port registers, to the first cell pin inside for an
# input and from the last one for an output.
# input:  the latest arrival at the pin that the top may give, as a setup constraint, and the
#         earliest change, the mean early arrival, as a hold constraint
# output: the latest change at the pin, and the earliest, which is where the partition's own hold
#         check puts it, the mean late arrival and the hold uncertainty, as clock-to-output delays
set targets [dict create]
set report {}
foreach {port direction budget} $partition_budget {
  foreach pin [get_ports -quiet "${port}*"] {
    set name [get_full_name $pin]
    if {![regexp "^$port\(\\\[\[0-9\]+\\\]\)?\$" $name]} continue
    set path [lindex [find_timing_paths -path_delay max \
      {*}[expr {$direction eq "input" ? [list -from $pin] : [list -to $pin]}] -group_path_count 1] 0]
    if {$path eq ""} {
      lappend report [list $name $direction $budget none]
      continue
    }
    set points [get_property $path points]
    if {$direction eq "input"} {
      set wire [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
      set latest [expr {$late_mean + $budget - $wire}]
      dict set targets $name setup_rising [expr {$period - $setup_uncertainty - $latest}]
      dict set targets $name hold_rising [expr {$early_mean - $hold_uncertainty}]
    } else {
      set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
      set latest [expr {$late_mean + $period - $setup_uncertainty - $budget + $wire}]
      dict set targets $name late [expr {$latest / $late_derate}]
      dict set targets $name early [expr {($late_mean + $hold_uncertainty) / $early_derate}]
    }
    lappend report [list $name $direction $budget [format %.4f $wire] [format %.4f [get_property $path slack]]]
  }
}

# Liberty tables: templates, and the value of a table where its transitions are 0 and its load is
# that of the closing constraints
set view [open $::env(VIEW)]
set source [split [read $view] \n]
close $view

set templates [dict create]
set template ""
foreach line $source {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
  if {$template eq ""} continue
  if {[regexp {^\s*variable_(\d) : (\w+);} $line -> k variable]} { dict set templates $template variable_$k $variable }
  if {[regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> k values]} { dict set templates $template index_$k [split $values ,] }
  if {[regexp {^\s*\}} $line]} { set template "" }
}

proc interpolate {axis values at} {
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $axis $i+1] < $at} {incr i} {}
  if {$last == 0} { return [lindex $values 0] }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis $i+1]
  set share [expr {($at - $x0) / ($x1 - $x0)}]
  return [expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}]
}

proc reference {template rows load} {
  global templates
  if {$template eq "scalar"} { return [lindex $rows 0 0] }
  set where {}
  foreach k {1 2} {
    if {![dict exists $templates $template variable_$k]} break
    lappend where [expr {[dict get $templates $template variable_$k] eq "total_output_net_capacitance" ? $load : 0.0}]
  }
  if {[llength $where] == 1} {
    return [interpolate [dict get $templates $template index_1] [lindex $rows 0] [lindex $where 0]]
  }
  set column {}
  foreach row $rows {
    lappend column [interpolate [dict get $templates $template index_2] $row [lindex $where 1]]
  }
  return [interpolate [dict get $templates $template index_1] $column [lindex $where 0]]
}

# rewrite of the view: every delay and constraint table of a budgeted pin is shifted as a whole,
# so that it keeps the model's dependence on slew and load
set output {}
set pin ""
set kind ""
set moved [dict create]
set table ""
foreach line $source {
  if {$table ne ""} {
    append table_text $line
    if {![regexp {\);\s*$} $line]} continue
    regexp {values\((.*)\);} $table_text -> body
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $body] {
      lappend rows [split [string trim $row \"] ,]
    }
    set shift [expr {$target - [reference $table $rows $load]}]
    set lines {}
    foreach row $rows {
      lappend lines " \"[join [lmap value $row {format %.5f [expr {$value + $shift}]}] ,]\""
    }
    lappend output " values([string trimleft [join $lines ",\\\n"]]);"
    dict lappend moved $pin $shift
    set table ""
    continue
  }
  if {[regexp {^\s*library \((\w+)\)} $line -> library]} {
    set line [string map [list $library vdec_channel_budget_$corner] $line]
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set load $closing_load
    set kind ""
  }
  if {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance] && $kind eq ""} {
    set load [expr {$capacitance + $closing_load}]
  }
  if {[regexp {^\s*timing\(\)} $line]} { set kind late }
  if {[regexp {^\s*timing_type : (\w+);} $line -> type] && $type ne "rising_edge"} { set kind $type }
  # the view keeps the early arcs of an output in the groups that carry an sdf_cond
  if {[regexp {^\s*sdf_cond :} $line] && $kind eq "late"} { set kind early }
  if {[dict exists $targets $pin $kind] &&
      [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> group table]} {
    set target [dict get $targets $pin $kind]
    set table_text ""
  }
  lappend output $line
}

set budget_view [open $::env(BUDGET_VIEW) w]
puts -nonewline $budget_view [join $output \n]
close $budget_view

# read-out: the partition's slack on each port and how far its arcs moved
set missing {}
foreach entry $report {
  lassign $entry name direction budget wire slack
  if {$wire eq "none"} {
    lappend missing $name
    continue
  }
  set shifts [expr {[dict exists $moved $name] ? [dict get $moved $name] : {}}]
  if {![llength $shifts]} { error "budget: $name has a path but no arc in $::env(VIEW)" }
  puts [format "budget: %-14s %-6s %5.2f ns, wire %7.4f, partition slack %7.4f, arcs moved %7.4f .. %7.4f" \
    $name $direction $budget $wire $slack [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}
puts "budget: [llength $missing] port bits with no path inside the partition: $missing"
puts "budget: written $::env(BUDGET_VIEW)"
