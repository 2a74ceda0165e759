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
# Flat timing counts them from the mean over all registers. Once the wires are estimated or
# extracted, the flow takes the difference between its reference and each partition's registers
# (their mean latency, from the budget views' step) off the input delays, and adds it to the output
# delays, of the ports whose paths end or start in that partition: the ADC inputs and the
# partitions' scan chains.
proc partition_of_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set step 0} {$step < 20} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::partition_cell} { return [$inst getName] }
      if {$input != [$iterm isInputSignal]} continue
      set signals [lmap other [$inst getITerms] {expr {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" ? $other : [continue]}}]
      if {[llength $signals] != 2} continue
      foreach other $signals {
        if {$other ne $iterm} { set next [$other getNet] }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

proc count_ports_from_partitions {} {
  set late_file [file rootname $::env(PARTITION_LIB)].registers
  set early_file [string map {_slow.registers _fast.registers} $late_file]
  foreach file [list $late_file $early_file] key {late early} {
    if {![file readable $file]} { error "port budgets: no partition registers in $file" }
    set channel [open $file]
    set $key [dict get [read $channel] $key]
    close $channel
  }
  set reference [at_mean_arrival vclk]
  set groups [list adc*_data* $::adc_late $::adc_early scan_in* $::video_share $::video_share_early \
    scan_out* $::video_share $::video_share_early]
  set counted [dict create]
  foreach {pattern share share_early} $groups {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set partition [partition_of_port $name]
      if {$partition eq ""} continue
      set pin [get_pins $partition/vclk]
      set ahead_late [expr {[get_property [lindex $reference end] arrival_max_rise] - [get_property $pin arrival_max_rise] - $late}]
      set ahead_early [expr {[get_property [lindex $reference end] arrival_min_rise] - [get_property $pin arrival_min_rise] - $early}]
      if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$reference -max [expr {$share - $ahead_late}] $port
        set_input_delay {*}$reference -min [expr {$share_early - $ahead_early}] $port
      } else {
        set_output_delay {*}$reference -max [expr {$share + $ahead_late}] $port
        set_output_delay {*}$reference -min [expr {$share_early + $ahead_early}] $port
      }
      dict lappend counted $partition [format "%s %.3f/%.3f" $name $ahead_late $ahead_early]
    }
  }
  dict for {partition ports} $counted {
    puts "port budgets: [llength $ports] ports of $partition counted from its registers, [lindex $ports 0] .. [lindex $ports end] ns ahead"
  }
  if {![dict size $counted]} { error "port budgets: no port found that ends in a partition" }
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
