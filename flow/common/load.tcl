# Libraries, design and constraints for one stage

set level $::env(LEVEL)
set results $::env(RESULTS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/$level.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# one corner a session, the slow one unless named; stages from the clock tree on set stage_corners
# and time the slow and fast corners together
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corners [expr {[info exists stage_corners] ? $stage_corners : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  lassign [dict get $corner_libs $name] cell_lib sram_lib
  read_liberty {*}$scene $kit/sg13g2_stdcell/lib/$cell_lib.lib
  read_liberty {*}$scene $kit/sg13g2_sram/lib/${sram}_$sram_lib.lib
  if {$level eq "vdec"} {
    read_liberty {*}$scene [string map [list _slow.lib _$name.lib] $::env(PARTITION_LIB)]
  }
}
if {$level eq "vdec"} {
  read_lef $::env(PARTITION_LEF)
}

# The top's layout sees the partitions' registers only through their views, and its constraints count
# the port budgets from its own registers, which arrive up to 0.7 ns after the partitions' ones.
# Flat timing counts them from the mean over all registers. The ADC inputs end in the partitions, so
# once the wires are estimated or extracted, the flow takes the difference between its reference and
# each partition's registers (mean latency from the budget views' step) off their input delays.
proc count_adc_from_partitions {} {
  set late_file [file rootname $::env(PARTITION_LIB)].registers
  set early_file [string map {_slow.registers _fast.registers} $late_file]
  foreach file [list $late_file $early_file] key {late early} {
    if {![file readable $file]} { error "adc budgets: no partition registers in $file" }
    set channel [open $file]
    set $key [dict get [read $channel] $key]
    close $channel
  }
  set file [open $::env(SDC)]
  set text [read $file]
  close $file
  foreach side {max min} {
    if {![regexp "set_input_delay \\{\\*\\}\\\$video -$side (\\S+) \\\$adc" $text -> delay($side)]} {
      error "adc budgets: no -$side input delay of the ADC ports in $::env(SDC)"
    }
  }
  set reference [lindex [at_mean_arrival vclk] end]
  for {set index 0} {$index < 4} {incr index} {
    set pin [get_pins u_chan$index/vclk]
    set ahead_late [expr {[get_property $reference arrival_max_rise] - [get_property $pin arrival_max_rise] - $late}]
    set ahead_early [expr {[get_property $reference arrival_min_rise] - [get_property $pin arrival_min_rise] - $early}]
    set ports [get_ports adc${index}_data*]
    set_input_delay -clock vclk -reference_pin $reference -max [expr {$delay(max) - $ahead_late}] $ports
    set_input_delay -clock vclk -reference_pin $reference -min [expr {$delay(min) - $ahead_early}] $ports
    puts [format "adc budgets: adc%d counted from u_chan%d's registers, %.3f ns late and %.3f ns early before %s" \
      $index $index $ahead_late $ahead_early [get_full_name $reference]]
  }
}

if {[info exists stage_input]} {
  read_db $results/$stage_input.odb
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}
read_sdc $::env(SDC)
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers
}

# 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# wire figures of the kit's place-and-route set-up for Metal1 to Metal5
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
