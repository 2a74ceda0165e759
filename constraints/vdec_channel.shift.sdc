# Channel partition vdec_channel, scan shift at 25 MHz

# vclk
create_clock -name vclk -period 40.0 [get_ports vclk]
set_clock_uncertainty -setup 0.2 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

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
# shift mode holds test mode high, which opens the clock gates and keeps the SRAMs idle
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]
set tester_share [expr {0.4 * 40.0}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $tester_share $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $tester_share [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
