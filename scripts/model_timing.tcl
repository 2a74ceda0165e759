# The top timed alone with the partition's timing view in place of its netlist (view), or flat with
# the partition's netlist (flat), at one corner and mode

set block $::env(MODEL_BLOCK)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set result $::env(MODEL_RESULT)
set instances {u_chan0 u_chan1 u_chan2 u_chan3}

proc stop {text} {
  puts "MODEL TIMING ERROR: $text"
  exit 2
}

set inputs [dict get {
  view {MODEL_NETLIST MODEL_SPEF MODEL_PARTITION_LIB MODEL_SDC}
  flat {MODEL_NETLIST MODEL_SPEF MODEL_PARTITION_NETLIST MODEL_PARTITION_SPEF MODEL_SDC MODEL_REFERENCE}
} $block]
foreach name $inputs {
  set file [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![file readable $file]} { stop "$name: no such file $file" }
}

# libraries of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/[lindex $corner_libs 0].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[lindex $corner_libs 1].lib

if {$block eq "view"} {
  read_liberty $::env(MODEL_PARTITION_LIB)
  if {[llength [get_lib_cells -quiet */vdec_channel]] != 1} { stop "$::env(MODEL_PARTITION_LIB) holds no cell vdec_channel" }
  read_verilog $::env(MODEL_NETLIST)
  if {![link_design vdec]} { stop "vdec does not link" }
} else {
  read_verilog $::env(MODEL_PARTITION_NETLIST)
  read_verilog $::env(MODEL_NETLIST)
  if {![link_design -no_black_boxes vdec]} { stop "vdec does not link from the two netlists" }
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "vdec_channel" ||
      !![get_property $cell is_hierarchical] != ($block eq "flat")} {
    stop "$instance is not the partition's [expr {$block eq "view" ? "timing view" : "netlist"}]"
  }
}

# The partitions' parasitics go in before the top's, or the nets that a partition drives out to
# the top are left without them.
proc read_parasitics {} {
  global block instances
  if {$block eq "flat"} {
    foreach instance $instances {
      if {[catch {read_spef -path $instance $::env(MODEL_PARTITION_SPEF)} message]} { stop "partition parasitics: $message" }
    }
  }
  if {[catch {read_spef $::env(MODEL_SPEF)} message]} { stop "parasitics: $message" }
}

# parasitics before the constraints, as sign-off reads them
read_parasitics

# The port budgets count from the register nearest the mean clock arrival. The view run can only
# pick it from the top's own registers, since the partitions' registers are inside their views,
# so the flat run takes the view run's register, and both runs count from the same clock edge.
# The register that the flat layout would pick itself is written beside it.
set references [dict create]
if {$block eq "flat"} {
  set source [open $::env(MODEL_REFERENCE)]
  foreach line [split [read $source] \n] {
    if {[lindex $line 0] eq "reference"} { dict set references [lindex $line 1] [lindex $line 2] }
  }
  close $source
  if {![dict size $references]} { stop "$::env(MODEL_REFERENCE) names no reference register" }
}

proc model_reference {clock} {
  global block references
  set own [at_mean_arrival $clock]
  if {[lindex $own end-1] ne "-reference_pin"} { stop "$clock has no register nearest its mean arrival" }
  if {$block eq "view"} {
    dict set references $clock [get_full_name [lindex $own end]]
    return $own
  }
  set ::own_reference($clock) [get_full_name [lindex $own end]]
  if {![dict exists $references $clock]} { stop "$::env(MODEL_REFERENCE) names no reference register of $clock" }
  set name [dict get $references $clock]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} { stop "reference register $name is not in the flat netlist" }
  return [list -clock $clock -reference_pin $pin]
}

set constraints [open $::env(MODEL_SDC)]
set text [read $constraints]
close $constraints
if {![regsub -all {\mat_mean_arrival\M} $text model_reference text]} {
  stop "$::env(MODEL_SDC) counts no port budget from the mean clock arrival"
}
set copy [regsub {(\.txt)?(\.part)?$} $result .sdc]
set constraints [open $copy w]
puts -nonewline $constraints $text
close $constraints

set ::clock_tree_built 1
if {[catch {read_sdc $copy} message]} { stop "constraints: $message" }
set_propagated_clock [all_clocks]

# Output loads set by the constraints are timed wrongly until the parasitics are read once more.
read_parasitics

set out [open $result w]
puts $out [list run block $block corner $corner mode $mode parasitics extracted clocks propagated \
  top_spef $::env(MODEL_SPEF) [expr {$block eq "view" ? "partition_lib" : "partition_spef"}] \
  [expr {$block eq "view" ? $::env(MODEL_PARTITION_LIB) : $::env(MODEL_PARTITION_SPEF)}]]

dict for {clock name} $references {
  if {$block eq "flat" && ![info exists ::own_reference($clock)]} { stop "the constraints took no reference register of $clock" }
  set pin [get_pins $name]
  puts $out [list reference $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  if {$block eq "flat"} {
    set own [get_pins $::own_reference($clock)]
    puts $out [list own $clock $::own_reference($clock) [get_property $own arrival_min_rise] [get_property $own arrival_max_rise]]
  }
}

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

# Paths into the view end at its input pins, so there each group takes the worst of the paths
# through and the paths to its pins. In the flat netlist the paths run through them.
proc group_worst {delay pins} {
  global block
  if {![llength $pins]} { return none }
  if {$block eq "flat"} { return [worst $delay -through $pins] }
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
puts "model timing: $block, $corner corner, $mode mode, written to $result"
