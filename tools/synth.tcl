# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR [NAME=VALUE ..] RTL_FILES..

set top [lindex $argv 0]
set out [lindex $argv 1]
set parameters {}
set sources {}
foreach word [lrange $argv 2 end] {
    if {[regexp {^[A-Za-z_]\w*=} $word]} {
        lappend parameters $word
    } else {
        lappend sources $word
    }
}
file mkdir $out
file mkdir $out/stages

# libraries, slow corner, SRAM last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# cells kept out of the netlist
# sg13g2_lgcp_1 has no test enable, and every clock gate is instantiated through clock_gate on
# sg13g2_slgcp_1. Scan flops come in later, when layout swaps the plain flops for them, and the
# delay cells are left to hold repair. The kit's I/O library is never read, so no pad can appear.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}
# The library bars sg13g2_slgcp_1 itself, but clock_gate instantiates it on purpose.
unset_dont_use sg13g2_slgcp_1

# design
# Bits of unpacked arrays are named over the whole array (q[31] rather than q[3][7]), as the
# sign-off command's reading of the RTL names them, so that registers pair by name.
set read_options [list -top $top -arrays bits]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach box $::env(SYNTH_BLACKBOX) {
        lappend read_options -blackbox $box
    }
}
read_rtl {*}$read_options $sources

# Registers stay as the RTL names them, so that sign-off can pair them with the RTL one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders, so that every cell carries its unit's instance path for the floorplan.
set units(vdec_channel) {
    adc_input cable_eq sync_sep line_lock resampler yc_sep chroma_demod line_assembly chan_regs bist_collar
}
set units(vdec) {reg_hub out_fifo out_interleaver bist_ctrl}
set kept {}
foreach unit $units($top) {
    if {[lsearch -glob $sources "*/$unit.sv"] >= 0} {
        lappend kept $unit
    }
}
if {[llength $kept]} {
    set_keep_hierarchy $kept
}

# constraints
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]
synthesize -effort $effort -stages $out/stages

# reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_wns > $out/synth_wns.txt
report_tns > $out/synth_tns.txt
report_estimate > $out/synth_estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_rules.txt

# cell counts: all, logic without buffers and ties, and the standard-cell area
set count 0
set logic 0
set area 0.0
set macros 0
set macro_area 0.0
set boxes 0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        incr boxes
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr count
    set area [expr {$area + $cell_area}]
    set name [get_property $cell ref_name]
    if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $name]} {
        incr logic
    }
}
set summary [format "%s: %d cells, %d logic cells without buffers and ties, standard-cell area %.0f um2, %d macros of %.0f um2, %d black boxes" \
    $top $count $logic $area $macros $macro_area $boxes]
puts $summary
set file [open $out/synth_counts.txt w]
puts $file $summary
close $file

# netlist, flat with each cell named by its instance path
write_netlist -flat -paths $out/synth.v
file copy -force constraints/$top.func.sdc $out/synth.sdc
