# Verilog netlist of a stage checkpoint, with estimated parasitics on request

set stage_input $::env(STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/load.tcl

write_verilog $::env(NETLIST_OUT)
puts "netlist: $level at $stage_input written to $::env(NETLIST_OUT)"

# Estimates stand in for extraction until a level is routed, so the file says so in a comment
# line behind its header.
if {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne ""} {
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT).tmp
  set source [open $::env(SPEF_OUT).tmp]
  set target [open $::env(SPEF_OUT) w]
  puts $target "// Estimated from the placement of $level at $stage_input, not extracted"
  fcopy $source $target
  close $source
  close $target
  file delete $::env(SPEF_OUT).tmp
  puts "parasitics: placement estimate of $level written to $::env(SPEF_OUT)"
}
