# Functional ECO, logic edits on the released partition: the new cones and registers in the place
# of row fill, the changed registers on their new cones, dead gates swept, new flops in the chains
set stage_input 0_start
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl
source $flow_dir/scan/cells.tcl
source $flow_dir/eco1/edit.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

eco_snapshot $results/0_start.snapshot
set links [eco_scan_links]
set chains_before [eco_chain_lengths $links]
puts "eco: scan chains before, flops by scan input: $chains_before"

# Names of the layout keep the brackets of a flattened name escaped, as the netlist reader left them.
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

# edits from the cone difference
set cells {}
set registers {}
set connections {}
set file [open $::env(EDITS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} continue
  switch [lindex $line 0] {
    cell { lappend cells [list [layout_name [lindex $line 1]] [lindex $line 2]] }
    register { lappend registers [list [layout_name [lindex $line 1]] [lindex $line 2]] }
    pin {
      lassign $line - name pin kind source
      set words [lrange $line 3 end]
      if {$kind in {net register like pin}} { lset words 1 [layout_name $source] }
      lappend connections [list [layout_name $name] $pin {*}$words]
    }
    default { error "eco: unknown edit '$line'" }
  }
}
close $file

# new cells; a new register is the scan twin of its synthesized flop
set added {}
foreach item [concat $registers $cells] {
  lassign $item name master
  if {[dict exists $scan_twin $master]} { set master [dict get $scan_twin $master] }
  if {[$block findInst $name] ne "NULL"} { error "eco: $name is already in the layout" }
  odb::dbInst_create $block [$db findMaster $master] $name
  lappend added $name
}
foreach item $registers {
  set name [lindex $item 0]
  set q [regsub {\$_DFF.*$} $name {}]
  if {[$block findNet $q] ne "NULL"} { set q ${q}_q }
  [[$block findInst $name] findITerm Q] connect [odb::dbNet_create $block $q]
}

# the layout net behind each source of an edit
proc source_net {words} {
  set block [ord::get_db_block]
  lassign $words kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    register { set net [[[$block findInst $name] findITerm Q] getNet] }
    port { set net [[$block findBTerm $name] getNet] }
    layout {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [layout_name $name]] }
    }
    pin - like { set net [[[$block findInst $name] findITerm $pin] getNet] }
    default { error "eco: no source of kind $kind" }
  }
  if {$net eq "NULL"} { error "eco: no net for $words" }
  return $net
}

# Places: each new cell where its neighbours are, the layout's cells held and the new ones
# averaged over a few rounds
set anchors [dict create]
set neighbours [dict create]
set is_new [dict create]
foreach name $added { dict set is_new $name 1 }
foreach item $connections {
  lassign $item name pin kind
  set words [lrange $item 2 end]
  if {$kind eq "net"} {
    if {[dict exists $is_new $name]} { dict lappend neighbours [lindex $words 1] $name }
  } elseif {$kind eq "register" && [dict exists $is_new [lindex $words 1]]} {
    dict lappend neighbours "q:[lindex $words 1]" $name
  } elseif {$pin ni {CLK RESET_B}} {
    dict lappend anchors $name [eco_net_place [source_net $words]]
  }
  if {![dict exists $is_new $name]} {
    dict lappend anchors $kind:[lindex $words 1] [eco_center [$block findInst $name]]
  }
}
foreach item $registers {
  dict lappend neighbours "q:[lindex $item 0]" [lindex $item 0]
}
# the cells that share a new net, and the anchors that a new net's far end gives its cells
set peers [dict create]
dict for {net members} $neighbours {
  foreach member $members {
    foreach other $members {
      if {$other ne $member} { dict lappend peers $member $other }
    }
    if {[dict exists $anchors net:$net]} {
      foreach place [dict get $anchors net:$net] { dict lappend anchors $member $place }
    }
  }
}
set places [dict create]
set all {}
dict for {name list} $anchors {
  if {[dict exists $is_new $name]} { lappend all {*}$list }
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap p $all {lindex $p 0}]] / [llength $all]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $all {lindex $p 1}]] / [llength $all]}]]
foreach name $added {
  dict set places $name $middle
}
for {set round 0} {$round < 50} {incr round} {
  foreach name $added {
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[dict exists $peers $name]} {
      foreach other [dict get $peers $name] { lappend points [dict get $places $other] }
    }
    if {![llength $points]} continue
    dict set places $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
}

eco_free_runs
set replaced {}
foreach name $added {
  lappend replaced {*}[eco_place_in_runs [$block findInst $name] [dict get $places $name]]
}

# connections, each to the net of its signal's tree nearest to the cell with room for the load
set touched {}
set released [dict create]
foreach item $connections {
  lassign $item name pin kind
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [source_net [lrange $item 2 end]]
  if {$kind ne "net" && ([$iterm isInputSignal] || $pin eq "CLK")} {
    set net [eco_pick_net $net [eco_center $inst] [expr {$pin eq "CLK"}]]
  }
  if {![dict exists $is_new $name]} {
    set old [$iterm getNet]
    $iterm disconnect
    lappend touched [$old getName]
    dict set released [$old getName] 1
  }
  $iterm connect $net
  lappend touched [$net getName]
  if {$pin in {CLK RESET_B}} {
    puts "eco: $name/$pin on [$net getName], [eco_loads $net] loads"
  }
}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [[$iterm getNet] getName] }
  }
}

# gates without loads once the changed registers read their new cones
set swept {}
set queue [dict keys $released]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [eco_loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver findITerm SCD] ne "NULL" || [$driver findITerm GCLK] ne "NULL"} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} { set live 1 }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
  }
  lappend swept "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
  lappend touched {*}$inputs
}
puts "eco: [llength $swept] cells swept: [lmap item $swept {lindex $item 0}]"

# new flops into the chain link that they lengthen least, scan enable from the neighbour's tree
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach item $registers {
  set name [lindex $item 0]
  set flop [$block findInst $name]
  set here [eco_center $flop]
  set best ""
  set best_cost Inf
  dict for {next link} $links {
    lassign [lindex $link 0] kind previous
    if {$kind ne "flop"} continue
    set a [eco_center [$block findInst $previous]]
    set b [eco_center [$block findInst $next]]
    set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $next
    }
  }
  set next [$block findInst $best]
  set link_net [[$next findITerm SCD] getNet]
  set previous [lindex [dict get $links $best] 0 1]
  [$next findITerm SCD] disconnect
  [$flop findITerm SCD] connect $link_net
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [eco_pick_net [[$next findITerm SCE] getNet] $here]
  puts "eco: $name/SCE on [[[$flop findITerm SCE] getNet] getName], [eco_loads [[$flop findITerm SCE] getNet]] loads"
  lappend touched [$link_net getName] [[[$flop findITerm Q] getNet] getName] [[[$flop findITerm SCE] getNet] getName]
  dict set links $name [list [list flop $previous] [$link_net getName]]
  dict set links $best [list [list flop $name] [[[$flop findITerm Q] getNet] getName]]
  puts [format "eco: %s between %s and %s, %.1f um more chain" $name $previous $best [expr {$best_cost / double($dbu)}]]
}
puts "eco: scan chains after, flops by scan input: [eco_chain_lengths $links]"

# placement held: only the new cells may move
set moved [eco_detailed_placement $added]
if {[llength $moved]} { error "eco: detailed placement moved cells of the layout: [lrange $moved 0 9]" }
global_connect

set masters [dict create]
foreach name $added { dict incr masters [[[$block findInst $name] getMaster] getName] }
puts "eco: [llength $added] cells added: $masters"
puts "eco: [llength $replaced] decaps and fillers replaced: [lsort $replaced]"

set file [open $results/1_patch.nets w]
puts $file [join [lsort -unique $touched] "\n"]
close $file
puts "eco: [llength [lsort -unique $touched]] nets touched"

save_stage 1_patch
