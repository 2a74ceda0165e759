# Wire capacitance of a level's filled database as the ECO extracts it, with its fill and without

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_db $::env(FILL_DB)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set block [ord::get_db_block]

set fills [$block getFills]
if {![llength $fills]} {
  puts "ECO FILL CAP ERROR: $::env(FILL_DB) holds no fill"
  exit 1
}
puts "eco fill cap: [llength $fills] fill shapes"
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT)/filled.spef

foreach fill $fills {
  odb::dbFill_destroy $fill
}
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT)/bare.spef
