# Subsystem top settings

# floorplan
set utilization 0.62
set placed_growth 14.0
set partition_cell vdec_channel
set partition_pattern {u_chan*}
set partition_orient {R0 R0 MY MY}
set keepout {0 0 400 400}
set die_margin 10.0
set core_x_margin 0.96
set core_y_margin 3.78
set north_band 15.12
set channel 30.0
set chan0_lift 20.0
set fifo_channel 56.7
set fifo_column_gap 60.0
set macro_halo 7.56
set row_min_width 20.0
set clock_reset_span 40.0
set adc_pin_margin 15.0
set output_span 140.0
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# power
set supply_pin_layers TopMetal2
set rail_width 0.44
set strap_topmetal1 {width 3.2 pitch 75.6 offset 37.8}
set strap_topmetal2 {width 3.2 pitch 75.6 offset 18.9}
set fifo_strap_metal5 {width 1.6 pitch 18.9 offset 5.0}

# place
set place_density 0.68

# scan
set scan_chains {{vclk 16 17 18} {rclk 19}}
set sync_first_stage {*.stage1* */stage1*}
