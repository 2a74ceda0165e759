# Final constraint set of a routed level in one mode, written as sign-off reads it

set level $::env(LEVEL)
set mode $::env(MODE)
if {[info exists ::env(SDC_SCAN_FREE)]} {
  error "constraints: SDC_SCAN_FREE is set, which gives the layout's variant of the constraints"
}
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
if {$level eq "vdec"} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB)
}
read_db $::env(RESULTS)/8_finish.odb

# Sign-off reads the constraints after the parasitics, with the tree built, so the reference pins
# of the port budgets are the ones it picks.
read_spef $views/${level}_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

write_sdc $views/$level.$mode.sdc.part
file rename -force $views/$level.$mode.sdc.part $views/$level.$mode.sdc
puts "views: $views/$level.$mode.sdc"
