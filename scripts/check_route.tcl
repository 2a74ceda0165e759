# Routed-layout check of one level: timing ends, constraints, macros, supplies, routes and slack

set level $::env(LEVEL)
set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# Every object query of the constraints must match something. The queries are counted while the
# constraints are read, and an empty answer is kept with its pattern.
set ::empty_queries {}
set ::reading_constraints 0
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::check_route_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::check_route_QUERY {*}$args]
    if {$::reading_constraints && ![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY [lindex $args end]"
    }
    return $found
  }]
}
rename ::read_sdc ::check_route_read_sdc
proc ::read_sdc {args} {
  set ::reading_constraints 1
  set status [catch {::check_route_read_sdc {*}$args} message]
  set ::reading_constraints 0
  if {$status} { error $message }
}

set stage_input 8_finish
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common load.tcl]

result [expr {![llength $::empty_queries]}] \
  "constraints: [llength $::empty_queries] queries match nothing [lrange $::empty_queries 0 9]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros: placed and fixed, on the manufacturing grid, inside the core, upright or turned banks, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
set bad_macros {}
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
  if {$x % $grid || $y % $grid} { lappend faults "off grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  set orients {R0 MX MY R180}
  if {[info exists bank_pattern] && [string match $bank_pattern [$inst getName]]} {
    lappend orients R90 MXR90
    if {[$inst getOrient] in {R90 MXR90}} { lappend turned [list $inst [$box yMin] [$box xMin]] }
  }
  if {[$inst getOrient] ni $orients} { lappend faults "orientation [$inst getOrient]" }
  if {[llength $faults]} { lappend bad_macros "[$inst getName] ([join $faults {, }])" }
}

# Turned banks go in pairs, an R90 bank with an MXR90 bank east of it at the same height, so that
# both face the channel between them with the same bit order.
set turned [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $turned]] {lindex $item 0}]
for {set i 0} {$i < [llength $turned]} {incr i} {
  set west [lindex $turned $i]
  set east [lindex $turned [expr {$i + 1}]]
  if {$east ne "" && [$west getOrient] eq "R90" && [$east getOrient] eq "MXR90" && [[$west getBBox] yMin] == [[$east getBBox] yMin]
      && [[$west getBBox] yMax] == [[$east getBBox] yMax] && [[$east getBBox] xMin] > [[$west getBBox] xMax]} {
    incr i
    continue
  }
  lappend bad_macros "[$west getName] ([$west getOrient] without [expr {[$west getOrient] eq "R90" ? "an MXR90 bank east" : "an R90 bank west"}] of it)"
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad_macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result [expr {[llength $macros] && ![llength $bad_macros]}] \
  "macros: [llength $macros] placed, [llength $bad_macros] illegal [lrange $bad_macros 0 9]"

# supplies: every supply pin on a supply net, and each supply net one connected grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $loose]}] "supplies: [llength $loose] supply pins not on their supply net [lrange $loose 0 9]"
foreach supply {VDD VSS} {
  set status [catch {check_power_grid -net $supply -error_file $::env(RESULTS)/check_route.$supply.rpt} message]
  result [expr {!$status}] "supplies: grid of $supply connected"
}

# routes: every signal net with two or more pins has wires, and the router left no violation
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
result [expr {![llength $unrouted]}] "routes: [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"

set router_report $::env(RESULTS)/7_route.drc.rpt
if {![file exists $router_report]} {
  result 0 "routes: no router report $router_report"
} else {
  set file [open $router_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  result [expr {$markers == 0}] "routes: $markers router violations in [file tail $router_report]"
}

# timing ends: check_setup's own report of untimed ends
set endpoints_report $::env(RESULTS)/check_route.endpoints.rpt
check_setup -verbose -unconstrained_endpoints > $endpoints_report
set file [open $endpoints_report]
set text [read $file]
close $file
# The timer lists input ports that drive nothing (the unread cfg_wdata bits) among the untimed
# ends, so those are counted apart.
set untimed {}
set unread {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
    lappend unread $name
  } else {
    lappend untimed $name
  }
}
set counted 0
foreach {match count} [regexp -all -inline {(\d+) unconstrained endpoint} $text] { incr counted $count }
result [expr {![llength $untimed] && $counted == [llength $unread] && ![regexp -nocase {error} $text]}] \
  "timing ends: [llength $untimed] unconstrained endpoints [lrange $untimed 0 9], [llength $unread] unread inputs, $counted counted by the timer"

# slack on extracted wires at each corner, unless tb/pending lists the level's slack
set pending [open tb/pending]
set listed [regexp -line "^$level:slack\\s" [read $pending]]
close $pending
extract_parasitics -ext_model_file $extraction_rules
set spef $::env(RESULTS)/check_route.spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
foreach name $corners {
  set scaled $::env(RESULTS)/check_route_$name.spef
  set file [open $scaled w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $name] PF"] $text]
  close $file
  read_spef -corner $name $scaled
}
foreach {side corner} {max slow min slow min fast} {
  with_output_to_variable report [list report_checks -path_delay $side -scenes $corner -format slack_only]
  set worst Inf
  foreach {line slack} [regexp -all -inline -line {^\S.*?\s+(-?[0-9]+\.[0-9]+)\s*$} $report] {
    set worst [expr {min($worst, $slack)}]
  }
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq "Inf"} {
    result 0 "slack: no $kind paths at $corner"
  } elseif {$worst < 0 && $listed} {
    puts "listed: $kind slack [format %.3f $worst] ns at $corner, under $level:slack in tb/pending"
  } else {
    result [expr {$worst >= 0}] "slack: $kind [format %.3f $worst] ns at $corner"
  }
}

if {$failures} {
  puts "check-route $level: $failures failed"
  exit 1
}
puts "check-route $level: all passed"
