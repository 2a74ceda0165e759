# Routed netlist of a level, with scan and without fill cells

set level $::env(LEVEL)
set views $::env(VIEWS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/$level.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$level eq "vdec"} {
  read_lef $::env(PARTITION_LEF)
}
read_db $::env(RESULTS)/8_finish.odb

write_verilog -remove_cells $fill_cells $views/$level.v.part
file rename -force $views/$level.v.part $views/$level.v
puts "views: $views/$level.v"
