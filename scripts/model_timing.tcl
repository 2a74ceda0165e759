# The top timed alone, with the partition's timing view in place of its netlist, at one corner and mode

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set result $::env(MODEL_RESULT)
set instances {u_chan0 u_chan1 u_chan2 u_chan3}

proc stop {text} {
  puts "MODEL TIMING ERROR: $text"
  exit 2
}

foreach name {MODEL_NETLIST MODEL_SPEF MODEL_PARTITION_LIB MODEL_SDC} {
  if {![file readable $::env($name)]} { stop "$name: no such file $::env($name)" }
}

# libraries of the corner, the partition's among them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/[lindex $corner_libs 0].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[lindex $corner_libs 1].lib
read_liberty $::env(MODEL_PARTITION_LIB)
set model [get_lib_cells -quiet */vdec_channel]
if {[llength $model] != 1} { stop "$::env(MODEL_PARTITION_LIB) holds no cell vdec_channel" }

read_verilog $::env(MODEL_NETLIST)
if {![link_design vdec]} { stop "vdec does not link" }
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "vdec_channel" || [get_property $cell is_hierarchical]} {
    stop "$instance is not the partition's timing view"
  }
}

# parasitics before the constraints, as sign-off reads them
if {[catch {read_spef $::env(MODEL_SPEF)} message]} { stop "parasitics: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $::env(MODEL_SDC)} message]} { stop "constraints: $message" }
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(MODEL_SPEF)} message]} { stop "parasitics: $message" }

set out [open $result w]
puts $out [list run corner $corner mode $mode parasitics extracted clocks propagated \
  top_spef $::env(MODEL_SPEF) partition_lib $::env(MODEL_PARTITION_LIB)]

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation report"
}
puts $out [list annotation unannotated $unannotated loaded 0 partial $partial]

# worst slack of the paths that the arguments select, or "none" where no path is constrained
proc worst {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

proc lowest {args} {
  set found [lsearch -all -inline -not -exact $args none]
  return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}]
}

# Paths into the view end at its input pins, so each group takes the worst of the paths through
# and the paths to its pins.
proc group_worst {delay pins} {
  if {![llength $pins]} { return none }
  lowest [worst $delay -through $pins] [worst $delay -to $pins]
}

set checks [expr {$corner eq "fast" ? {min} : {max min}}]
foreach delay $checks {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach instance $instances {
    regexp {(\d+)$} $instance -> index
    puts $out [list slack $instance adc $check [worst $delay -from [get_ports "adc${index}_data*"]]]
    foreach group {pix cfg bist rst scan} {
      puts $out [list slack $instance $group $check [group_worst $delay [get_pins -quiet "$instance/${group}_*"]]]
    }
  }
  puts $out [list slack design all $check [worst $delay]]
}

close $out
puts "model timing: $corner corner, $mode mode, written to $result"
