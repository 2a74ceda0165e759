# Picture of a routed level from its DEF: cells, signal wires on Metal2 to Metal5 and the clock nets
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$::env(LEVEL) eq "vdec"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal true} -display_option {Nets/Clock true} \
  -display_option [list {Instances/Physical/Fill cell} false]]
foreach layer {Metal1 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
