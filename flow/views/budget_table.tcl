# Port budget table of the partition, held to the final functional constraint set

lassign $argv sdc table
source constraints/budget.tcl

# delays of every port bit in the constraint set
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set period ""
set delays [dict create]
set order {}
foreach line $lines {
  regexp {^create_clock -name vclk -period (\S+)} $line -> period
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (-min |-max )?.*\[get_ports \{(\w+)(\[\d+\])?\}\]$} \
      $line -> direction value clock side port bit]} continue
  set sides [expr {$side eq "" ? {min max} : [string trim $side -]}]
  if {![dict exists $delays $port]} {
    lappend order $port
    dict set delays $port [dict create direction $direction clock $clock bits {} min {} max {}]
  }
  dict with delays $port {
    if {$bit ni $bits} { lappend bits $bit }
    foreach one $sides { lappend $one $value }
  }
}
if {$period eq ""} { error "budget table: no vclk in $sdc" }

proc only {values port side} {
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} { error "budget table: $port has $side delays [join $values {, }] over its bits" }
  return [lindex $values 0]
}

# budget rows first, each one checked against the constraints, then the other ports with a share
set rows {}
set listed {}
foreach {port direction budget} $partition_budget {
  if {![dict exists $delays $port]} { error "budget table: $port of the budget is not constrained in $sdc" }
  set entry [dict get $delays $port]
  set max [only [dict get $entry max] $port max]
  if {[dict get $entry direction] ne $direction || abs($max - $budget) > 1e-4} {
    error "budget table: $port is $direction $budget ns in the budget, [dict get $entry direction] $max ns in $sdc"
  }
  lappend rows $port
  lappend listed $port
}
foreach port $order {
  if {$port in $listed || [only [dict get $delays $port max] $port max] == 0.0} continue
  lappend rows $port
}

set out [open $table.part w]
puts $out "port,direction,bits,clock,top_max_ns,top_min_ns,partition_ns"
foreach port $rows {
  set entry [dict get $delays $port]
  set max [only [dict get $entry max] $port max]
  set min [only [dict get $entry min] $port min]
  puts $out [join [list $port [dict get $entry direction] [llength [dict get $entry bits]] [dict get $entry clock] \
    [format %.4g $max] [format %.4g $min] [format %.4f [expr {$period - $max}]]] ,]
}
close $out
file rename -force $table.part $table
puts "views: $table, [llength $rows] ports against a vclk period of $period ns"
