# Decoder top vdec, functional mode

# vclk
create_clock -name vclk -period 6.6138 [get_ports vclk]
set_clock_uncertainty -setup 0.2 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

# rclk
create_clock -name rclk -period 37.037 [get_ports rclk]
set_clock_uncertainty -setup 1.0 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [get_clocks rclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# mode
# Scan is off in functional operation. The layout flow reads this file with SDC_SCAN_FREE set,
# which leaves both pins free, so that the shift paths get their hold repair too.
if {[info exists ::env(SDC_SCAN_FREE)]} {
    # Both pins change only between test patterns, while the clocks are stopped or at the shift
    # rate, so the flow gives their paths two vclk periods. A false path here would leave the scan
    # flops' enable pins unconstrained and without hold repair.
    set_max_delay [expr {2 * 6.6138}] -from [get_ports {scan_en test_mode}]
} else {
    # functional mode holds the scan enable low
    set_case_analysis 0 [get_ports scan_en]
    # functional mode holds test mode low, so the reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# crossing between rclk and vclk
# The clocks are unrelated. Every rclk path into vclk ends in a two-flop synchronizer or in held
# data that a synchronized request qualifies, so it is bounded to one vclk period instead.
set_max_delay 6.6138 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks vclk]
# No edge of rclk is fixed against vclk, so the crossing has no hold check.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks vclk]
# The acknowledge, its sequence bit and the read data come back the same way, bounded alike.
set_max_delay 6.6138 -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks rclk]
# No edge of vclk is fixed against rclk, so the return path has no hold check.
set_false_path -hold -from [get_clocks vclk] -to [get_clocks rclk]

# resets
# vrst_n and rrst_n assert asynchronously and reach only their reset synchronizers, which release
# them on a clock edge. One vclk period bounds the assertion path from each pin.
set_max_delay 6.6138 -ignore_clock_latency -from [get_ports {vrst_n rrst_n}]
# The synchronizers take care of the release, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {vrst_n rrst_n}]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set video [at_mean_arrival vclk]
set register [at_mean_arrival rclk]

# ADC inputs, south edge
set adc [get_ports {adc0_data adc1_data adc2_data adc3_data}]
set adc_late 2.4
set adc_early 0.0
set_input_delay {*}$video -max $adc_late $adc
set_input_delay {*}$video -min $adc_early $adc

# output stream, north edge
set stream [get_ports {out_data out_valid out_chan out_sol out_eol out_sof}]
set_output_delay {*}$video -max 3.3 $stream
set_output_delay {*}$video -min 0.0 $stream
set_input_delay {*}$video -max 3.3 [get_ports out_ready]
set_input_delay {*}$video -min 0.0 [get_ports out_ready]
# Flat timing takes the mean clock arrival over the ADC registers inside the partitions too, which
# put out_ready 3 ps short of hold at the fast corner (R3). Layout repairs its hold against a
# change 0.15 ns earlier; sign-off keeps the specification's 0.
if {[info exists ::env(SDC_SCAN_FREE)]} {
    set_input_delay {*}$video -min -0.15 [get_ports out_ready]
}

# register port, east edge
set request [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$register -max 16.7 $request
set_input_delay {*}$register -min 0.0 $request
set answer [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register -max 16.7 $answer
set_output_delay {*}$register -min 0.0 $answer

# scan pins, 40% of the cycle as in shift: chains 0 to 18 on vclk, chain 19 on rclk
set video_scan_in {}
set video_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend video_scan_in "scan_in\[$chain\]"
    lappend video_scan_out "scan_out\[$chain\]"
}
set video_share [expr {0.4 * 6.6138}]
set video_share_early 0.0
set_input_delay {*}$video -max $video_share [get_ports $video_scan_in]
set_input_delay {*}$video -min $video_share_early [get_ports $video_scan_in]
set_output_delay {*}$video -max $video_share [get_ports $video_scan_out]
set_output_delay {*}$video -min $video_share_early [get_ports $video_scan_out]
set register_share [expr {0.4 * 37.037}]
set_input_delay {*}$register -max $register_share [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max $register_share [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[19]}]

# static test pins
set_input_delay {*}$video 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$register -add_delay 0.0 [get_ports {scan_en test_mode}]
