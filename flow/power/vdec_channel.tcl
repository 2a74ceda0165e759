# Channel partition grid: Metal5 and TopMetal1, supply pins on TopMetal1

strap core TopMetal1 $strap_topmetal1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the banks' upright Metal4 supply pins
define_pdn_grid -name banks -macro -cells $sram -grid_over_boundary
strap banks Metal5 $bank_strap_metal5
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
