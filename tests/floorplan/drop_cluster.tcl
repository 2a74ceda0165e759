# A copy of a placed DEF without the spare cluster nearest the die's centre. The scan chain is
# joined round the cluster's flop, so that only the spare checks see the change.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[info exists ::env(PARTITION_LEF)] && [file exists $::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SPARE_\d+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
set chosen ""
set best Inf
dict for {cluster insts} $clusters {
  set box [[lindex $insts 0] getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
  if {$distance < $best} {
    set best $distance
    set chosen $cluster
  }
}
if {$chosen eq ""} { error "no spare cluster in $::env(DEF)" }

set nets {}
foreach inst [dict get $clusters $chosen] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL"} {
    set input [$scan_data getNet]
    set output [[$inst findITerm Q] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $input
    }
    if {[llength [$output getBTerms]]} { error "[$inst getName] drives a port" }
    lappend nets $output
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match SPARE_* [$net getName]]} { lappend nets $net }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
  odb::dbNet_destroy $net
}
write_def $::env(BAD_DEF)
puts "drop_cluster: $chosen taken out of $::env(DEF)"
