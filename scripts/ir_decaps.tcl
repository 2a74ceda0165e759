# Static IR drop of a routed DEF as sign-off's solver reads it, with its decap cells and without.
# Sign-off merges the cells' Metal1 supply pins into the rails. Where a decap's pin finger overlaps
# another cell's by a few nanometres, the solver forces the rail's current through that sliver,
# which the rail itself does not do (run record IR1).

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set work_folder $::env(IR_WORK)
set variant $::env(IR_VARIANT)
set volts 1.2
file mkdir $work_folder

# decaps out
if {$variant eq "without_decaps"} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  if {$count == 0} { error "ir_decaps: no decap cell in $::env(IR_DEF)" }
  puts "ir_decaps: $count decaps taken out"
}

# workload power per instance
set file [open $::env(IR_WORKLOAD)]
set header [split [gets $file] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} { error "ir_decaps: $::env(IR_WORKLOAD) has no instance and total_w columns" }
set watts [dict create]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields $power_column]]} {
    error "ir_decaps: unparsed line in $::env(IR_WORKLOAD): $line"
  }
  dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $file
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr matched
  }
}
if {$matched == 0} { error "ir_decaps: no instance of the DEF in the workload" }
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# each net fed over its pin shapes, which stay as straps
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes {}
  set straps [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_create $straps {*}$shape STRIPE
        lappend shapes $shape
      }
      odb::dbBPin_destroy $pin
    }
  }
  set feed [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach shape $shapes { odb::dbBox_create $feed {*}$shape }
  $feed setPlacementStatus FIRM
}

# worst cell pin of each net
set line [format "%-16s %8.3f mW" $variant [expr {$total * 1e3}]]
foreach name {VDD VSS} {
  set voltages $work_folder/${variant}_$name.csv
  file delete $voltages
  analyze_power_grid -net $name -voltage_file $voltages
  set file [open $voltages]
  gets $file
  set worst ""
  while {[gets $file row] >= 0} {
    lassign [split $row ,] inst terminal layer x y value
    if {![string is double -strict $value]} { error "ir_decaps: unparsed line in $voltages: $row" }
    set loss [expr {$name eq "VSS" ? $value : $volts - $value}]
    if {$worst eq "" || $loss > [lindex $worst 0]} { set worst [list $loss $inst $x $y] }
  }
  close $file
  if {$worst eq ""} { error "ir_decaps: $voltages lists no cell pin" }
  append line [format "  %s %.4f%% %.3f mV at %s (%s, %s)" $name [expr {100.0 * [lindex $worst 0] / $volts}] \
    [expr {[lindex $worst 0] * 1e3}] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
}
set file [open $work_folder/$variant.txt w]
puts $file $line
close $file
puts "ir_decaps: $line"
