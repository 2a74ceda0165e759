# Decoder top vdec, scan shift at 25 MHz

# vclk
create_clock -name vclk -period 40.0 [get_ports vclk]
set_clock_uncertainty -setup 0.2 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

# rclk
create_clock -name rclk -period 40.0 [get_ports rclk]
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
# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# shift mode holds test mode high, which bypasses the reset synchronizers and opens the clock gates
set_case_analysis 1 [get_ports test_mode]
# The tester keeps both resets released while the chains shift; with test mode bypassing the
# synchronizers they would otherwise reach flops of the other clock directly.
set_case_analysis 1 [get_ports vrst_n]
set_case_analysis 1 [get_ports rrst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# crossing between rclk and vclk
# The chains never cross between the clocks, and the functional crossings keep their bound of one
# vclk period in place of a setup check, since the tester runs the two clocks apart too.
set_max_delay 6.6138 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks vclk]
# No edge of rclk is fixed against vclk, so the crossing has no hold check.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks vclk]
# The return path of the handshake is bounded alike.
set_max_delay 6.6138 -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks rclk]
# No edge of vclk is fixed against rclk, so the return path has no hold check.
set_false_path -hold -from [get_clocks vclk] -to [get_clocks rclk]

# every port at 40% of the shift period, on the clock of its own domain
source /opt/signoff/sdc.tcl
set video [at_mean_arrival vclk]
set register [at_mean_arrival rclk]
set tester_share [expr {0.4 * 40.0}]

set video_scan_in {}
set video_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend video_scan_in "scan_in\[$chain\]"
    lappend video_scan_out "scan_out\[$chain\]"
}

# vclk pins
set video_inputs [get_ports [concat {adc0_data adc1_data adc2_data adc3_data out_ready vrst_n scan_en test_mode} $video_scan_in]]
set_input_delay {*}$video -max $tester_share $video_inputs
set_input_delay {*}$video -min 0.0 $video_inputs
set video_outputs [get_ports [concat {out_data out_valid out_chan out_sol out_eol out_sof} $video_scan_out]]
set_output_delay {*}$video -max $tester_share $video_outputs
set_output_delay {*}$video -min 0.0 $video_outputs

# rclk pins
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata rrst_n scan_in[19]}]
set_input_delay {*}$register -max $tester_share $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata scan_out[19]}]
set_output_delay {*}$register -max $tester_share $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs
