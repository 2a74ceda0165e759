# A copy of a placed DEF with one signal pin moved two tracks along its edge

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[info exists ::env(PARTITION_LEF)] && [file exists $::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set bterm [$block findBTerm $::env(PIN)]
if {$bterm eq "NULL"} { error "no pin $::env(PIN) in $::env(DEF)" }
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step [expr {2 * round(0.48 * [$block getDbUnitsPerMicron])}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
if {[$layer getDirection] eq "VERTICAL"} {
  odb::dbBox_create $bpin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
} else {
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
}
$bpin setPlacementStatus PLACED
write_def $::env(BAD_DEF)
puts "move_pin: $::env(PIN) moved by [expr {$step / double([$block getDbUnitsPerMicron])}] um in $::env(BAD_DEF)"
