# Channel partition vdec_channel, functional mode

# vclk
create_clock -name vclk -period 6.6138 [get_ports vclk]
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
    # functional mode holds test mode low
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
source constraints/budget.tcl
set outside [at_mean_arrival vclk]

foreach {port direction budget} $partition_budget {
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $budget [get_ports $port]
        set_input_delay {*}$outside -min 0.0 [get_ports $port]
    } else {
        set_output_delay {*}$outside -max $budget [get_ports $port]
        set_output_delay {*}$outside -min 0.0 [get_ports $port]
    }
}

# scan pins, 40% of the cycle as in shift
set scan_share [expr {0.4 * 6.6138}]
set_input_delay {*}$outside -max $scan_share [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# static test pins
set_input_delay {*}$outside 0.0 [get_ports {scan_en test_mode}]
