# Picture of a placed level from its DEF: cell density over the floorplan, wires and grid left out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$::env(LEVEL) eq "vdec"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set options [list -display_option [list "Heat Maps/Placement Density" true] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
