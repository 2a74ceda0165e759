# Channel partition settings

# floorplan
set utilization 0.62
set placed_growth 14.0
set stack_channel 55.68
set core_x_margin 0.96
set core_y_margin 3.78
set north_band 15.12
set bank_pattern {*u_bank*}
set bank_channel 56.7
set pair_gap 7.56
set macro_halo 7.56
set row_min_width 20.0
set south_pins {vclk rst_n adc_data*}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set signal_layers Metal2-Metal5

# power
set supply_pin_layers TopMetal1
set rail_width 0.44
set strap_topmetal1 {width 3.2 pitch 75.6 offset 37.8}
set bank_strap_metal5 {width 1.6 pitch 18.9 offset 5.0}

# place
set place_density 0.68

# scan
set scan_chains {{vclk 0 1 2 3}}
set sync_first_stage {*.stage1* */stage1*}
