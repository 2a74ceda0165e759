# Top grid: TopMetal1 and TopMetal2, none over the keep-out

strap core TopMetal1 $strap_topmetal1
strap core TopMetal2 $strap_topmetal2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions bring their grid up as TopMetal1 pins, which the TopMetal2 straps pick up
define_pdn_grid -name partitions -macro -cells $partition_cell
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO SRAMs: short Metal5 straps across their upright Metal4 supply pins, taken up at each
# TopMetal1 strap, because a stack from Metal4 straight to TopMetal2 left the pins unconnected
define_pdn_grid -name fifos -macro -cells $sram -grid_over_boundary
strap fifos Metal5 $fifo_strap_metal5
add_pdn_connect -grid fifos -layers {Metal4 Metal5}
add_pdn_connect -grid fifos -layers {Metal5 TopMetal1}

pdngen
